#!/usr/bin/env python3
# ============================================================================
# bench_runs.py
# RTL bench runs on patched copies of the sources
# ============================================================================

import argparse
import concurrent.futures
import os
import re
import shlex
import shutil
import subprocess
import sys


# ----------------------------------------------------------------------------
# Benches and patches
# ----------------------------------------------------------------------------

class Bench:
    # NAME:TOP:FILE[,FILE...][:PLUSARG[,PLUSARG...]]
    def __init__(self, text):
        fields = text.split(":")
        if len(fields) not in (3, 4) or not all(fields[:3]):
            raise ValueError(f"bench '{text}' is not NAME:TOP:FILES[:PLUSARGS]")
        self.name, self.top = fields[0], fields[1]
        self.files = fields[2].split(",")
        self.plusargs = fields[3].split(",") if len(fields) == 4 and fields[3] else []


class Patch:
    def __init__(self, path):
        self.path = path
        self.name = os.path.splitext(os.path.basename(path))[0]
        with open(path) as text:
            lines = text.read().splitlines()
        self.description = lines[0] if lines else ""
        self.targets = sorted({line[6:].split("\t")[0] for line in lines if line.startswith("+++ b/")})
        if not self.description or self.description.startswith(("---", "+++", "@@")) or not self.targets:
            raise ValueError(f"{path}: no description line or no file changed")


# ----------------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------------

def run_bench(args, bench, sources, folder):
    os.makedirs(folder, exist_ok=True)
    files = os.path.join(folder, "files.f")
    with open(files, "w") as listing:
        for path in sources + args.models + [os.path.join(args.root, file) for file in bench.files]:
            listing.write(path + "\n")

    command = args.command.replace("{files}", shlex.quote(files)).replace("{top}", bench.top)
    command = command.replace("{plusargs}", " ".join(shlex.quote(word) for word in bench.plusargs))
    log = os.path.join(folder, "run.log")
    with open(os.path.join(folder, "run.cmd"), "w") as record:
        record.write(f"cd {shlex.quote(args.root)} && {command}\n")

    # Benches read their cases relative to the project root.
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, shell=True, cwd=args.root, stdout=output,
                                    stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        return "error", f"no end after {args.timeout} s"

    with open(log, errors="replace") as output:
        lines = output.read().splitlines()
    not_built = [line for line in lines if re.search(args.not_built, line)]
    failed = [line for line in lines if re.search(args.failed, line)]
    verdicts = [line.strip() for line in lines if re.match(r"^BENCH (PASS|FAIL)", line)]

    if not_built:
        return "error", not_built[0]
    if status == 0 and verdicts and verdicts[-1] == "BENCH PASS" and not failed:
        return "pass", "BENCH PASS"
    if failed or (verdicts and verdicts[-1].startswith("BENCH FAIL")):
        own = [line for line in lines if line.startswith("ERROR")]
        return "fail", (failed or own or verdicts)[0]
    return "error", f"exit {status} without a bench verdict"


def copy_sources(args, patch, folder):
    tree = os.path.join(folder, "src")
    shutil.rmtree(tree, ignore_errors=True)
    copies = []
    for path in args.sources:
        relative = os.path.relpath(path, args.root)
        copy = os.path.join(tree, relative)
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        shutil.copyfile(path, copy)
        copies.append(copy)
    with open(patch.path) as text:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", tree], stdin=text,
                                capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"{patch.path} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
    return copies


# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------

def try_mutant(args, benches, patch):
    folder = os.path.join(args.out, patch.name)
    sources = copy_sources(args, patch, folder)
    rows = []
    killed = False
    for bench in benches:
        if killed:
            rows.append((bench.name, "not run", "killed by an earlier bench"))
            continue
        result, line = run_bench(args, bench, sources, os.path.join(folder, bench.name))
        if result == "error":
            rows.append((bench.name, "error", line))
            return "error", rows
        rows.append((bench.name, "fails" if result == "fail" else "passes", line))
        killed = result == "fail"
    return ("killed" if killed else "survived"), rows


def write_table(path, clean, mutants, other):
    rows = [("Mutant", "Bench", "Result", "Line")]
    for bench, result, line in clean:
        rows.append(("(none)", bench, result, line))
    for patch, verdict, runs in mutants:
        for bench, result, line in runs:
            rows.append((patch.name, bench, f"{verdict}, bench {result}", line[:90]))
    for patch in other:
        rows.append((patch.name, "-", "left out", "changes " + " ".join(patch.targets) + ", not a source of this build"))
    widths = [max(len(row[column]) for row in rows) for column in range(3)]
    with open(path, "w") as table:
        for number, row in enumerate(rows):
            table.write("  ".join(cell.ljust(width) for cell, width in zip(row[:3], widths)) + "  " + row[3] + "\n")
            if number == 0:
                table.write("  ".join("-" * width for width in widths) + "  " + "-" * 4 + "\n")


def main():
    parser = argparse.ArgumentParser(description="bench runs on mutated copies of the RTL")
    parser.add_argument("--root", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--sources", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--bench", action="append", required=True)
    parser.add_argument("--patches", nargs="*", default=[])
    parser.add_argument("--shared", nargs="*", default=[],
                        help="patches of another build, tried where they change only this build's sources")
    parser.add_argument("--command", required=True, help="run command with {files}, {top} and {plusargs}")
    parser.add_argument("--not-built", required=True, help="pattern of a line that stops a run before time 0")
    parser.add_argument("--failed", required=True, help="pattern of a line of a failed run")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    args.root = os.path.abspath(args.root)
    args.out = os.path.abspath(args.out)
    args.sources = [os.path.abspath(path) for path in args.sources]
    relative_sources = {os.path.relpath(path, args.root) for path in args.sources}
    try:
        benches = [Bench(text) for text in args.bench]
        patches = [Patch(path) for path in args.patches]
        shared = [Patch(path) for path in args.shared]
    except (OSError, ValueError) as error:
        print(f"mutants: {error}")
        return 1

    missing = [patch.path for patch in patches if not set(patch.targets) <= relative_sources]
    if missing:
        print(f"mutants: patches that change files outside this build's sources: {' '.join(missing)}")
        return 1
    other = [patch for patch in shared if not set(patch.targets) <= relative_sources]
    patches += [patch for patch in shared if patch not in other]
    if not patches:
        print("mutants: no patch to try")
        return 1
    os.makedirs(args.out, exist_ok=True)

    # Runs without a mutant, which must all pass
    clean = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_bench, args, bench, args.sources, os.path.join(args.out, "clean", bench.name))
                   for bench in benches]
        for bench, future in zip(benches, futures):
            result, line = future.result()
            clean.append((bench.name, result, line))
            print(f"mutants: no mutant, {bench.name}: {result}: {line}")

    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {patch: pool.submit(try_mutant, args, benches, patch) for patch in patches}
        for patch in patches:
            try:
                verdict, runs = futures[patch].result()
            except RuntimeError as error:
                verdict, runs = "error", [("-", "error", str(error))]
            results.append((patch, verdict, runs))
            killer = next((bench for bench, result, _ in runs if result == "fails"), "none")
            print(f"mutants: {patch.name}: {verdict} (bench {killer}): {patch.description}")

    table = os.path.join(args.out, "kills.txt")
    write_table(table, clean, results, other)
    for patch in other:
        print(f"mutants: {patch.name} left out: it changes {' '.join(patch.targets)}, not a source of this build")

    bad_clean = [bench for bench, result, _ in clean if result != "pass"]
    survivors = [patch.name for patch, verdict, _ in results if verdict == "survived"]
    errors = [patch.name for patch, verdict, _ in results if verdict == "error"]
    killed = sum(verdict == "killed" for _, verdict, _ in results)
    print(f"mutants: {killed} of {len(results)} killed, table in {table}")
    if bad_clean:
        print(f"mutants: FAIL: runs without a mutant did not pass: {' '.join(bad_clean)}")
    if survivors:
        print(f"mutants: FAIL: survived: {' '.join(survivors)}")
    if errors:
        print(f"mutants: FAIL: could not be run: {' '.join(errors)}")
    return 1 if bad_clean or survivors or errors else 0


if __name__ == "__main__":
    sys.exit(main())
