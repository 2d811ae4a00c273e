#!/usr/bin/env python3
# ============================================================================
# settle_sweep.py
# Clock switch runs with late-settling first stages
# ============================================================================

import argparse
import concurrent.futures
import re
import subprocess
import sys
import time
from pathlib import Path

RESULT = re.compile(r"^SWITCH offset (-?\d+) ps: shortest high ([0-9.]+) ns, shortest low ([0-9.]+) ns, "
                    r"longest switch ([0-9.]+) ns")
FAILURE = re.compile(r"^SWITCH (?!offset|PASS|hr->lr at|lr->hr at|reset lr->hr at)|"
                     r"^SWITCH .* at [0-9.]+ ns: done in .*TOO LONG")
HIT = re.compile(r"^SETTLE hit at ([0-9.]+) ns, D (\S) to (\S) (-?[0-9.]+) ns before the edge: "
                 r"(old|new|late) (?:(\S) after ([0-9.]+) ns )?in (.*\S)\s*$")
PHASE = re.compile(r"^SETTLE phase ([0-9.]+) of ([0-9.]+) ns in (.*\S)\s*$")
OUTCOMES = ("old", "new", "late")


class Run:
    def __init__(self, corner, offset, seed, log):
        self.corner = corner
        self.offset = offset
        self.seed = seed
        self.log = log
        self.status = None
        self.seconds = 0.0
        self.result = None
        self.passed = False
        self.problems = []
        self.hits = []
        self.phases = []

    def read(self, stages):
        try:
            lines = self.log.read_text(errors="replace").splitlines()
        except OSError as error:
            self.problems.append(f"no log: {error}")
            return
        for line in lines:
            match = RESULT.match(line)
            if match:
                self.result = match
            elif line.startswith("SWITCH PASS"):
                self.passed = True
            elif FAILURE.match(line):
                self.problems.append(line.strip())
            match = HIT.match(line)
            if match:
                self.hits.append((stage_of(match.group(8), stages), match.group(5), line.strip()))
            elif line.startswith("SETTLE hit"):
                raise SystemExit(f"settle_sweep: {self.log}: line not understood: {line.strip()}")
            match = PHASE.match(line)
            if match:
                self.phases.append((stage_of(match.group(3), stages), float(match.group(1)), float(match.group(2))))
            elif line.startswith("SETTLE phase"):
                raise SystemExit(f"settle_sweep: {self.log}: line not understood: {line.strip()}")
            if line.startswith("SETTLE") and not line.startswith(("SETTLE hit", "SETTLE phase")):
                self.problems.append(line.strip())
        if self.result is None:
            self.problems.append("no result line")
        if self.status != 0:
            self.problems.append(f"exit status {self.status}")
        if not self.passed:
            self.problems.append("no pass line")

    @property
    def verdict(self):
        return "PASS" if self.passed and self.status == 0 and self.result and not self.problems else "FAIL"


def stage_of(instance, stages):
    for stage in stages:
        if instance.endswith("." + stage) or instance.endswith("." + stage + " "):
            return stage
    raise SystemExit(f"settle_sweep: settling instance {instance} is not in the stage list")


def offsets_of(text):
    start, step, stop = (int(value) for value in text.split(":"))
    if step <= 0 or stop <= start:
        raise SystemExit(f"settle_sweep: offsets {text} are not START:STEP:STOP")
    return list(range(start, stop, step))


def execute(run, command, timeout):
    started = time.monotonic()
    text = command.replace("{offset}", str(run.offset)).replace("{seed}", str(run.seed))
    with open(run.log, "w") as log:
        try:
            run.status = subprocess.run(["bash", "-c", text], stdout=log, stderr=subprocess.STDOUT,
                                        timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            run.status = "time-out"
    run.seconds = time.monotonic() - started
    return run


def largest_gap(phases, period):
    """Widest stretch of a clock period that no sampled phase falls in."""
    points = sorted({round(phase % period, 3) for phase in phases})
    if not points:
        return period
    gaps = [after - before for before, after in zip(points, points[1:])]
    gaps.append(period - points[-1] + points[0])
    return max(gaps)


def main():
    parser = argparse.ArgumentParser(description="Clock switch runs with late-settling first stages")
    parser.add_argument("--run", nargs=2, action="append", required=True, metavar=("CORNER", "COMMAND"),
                        help="command of one run at a corner, with {offset} and {seed}")
    parser.add_argument("--offsets", required=True, help="clk_lr offsets START:STEP:STOP in ps")
    parser.add_argument("--seeds", type=int, required=True, help="seeds of each offset that hits a window")
    parser.add_argument("--stages", required=True, help="list of the settling stages")
    parser.add_argument("--jobs", type=int, required=True)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for one run")
    parser.add_argument("--work", required=True, help="folder of the logs")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    stages = [line.split()[0] for line in open(args.stages) if line.strip() and not line.startswith("#")]
    if not stages:
        raise SystemExit(f"settle_sweep: no stage in {args.stages}")
    commands = dict(args.run)
    offsets = offsets_of(args.offsets)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for stale in work.glob("*.log"):
        stale.unlink()
    started = time.monotonic()

    # Every offset with the first seed, then the offsets that hit a window
    # again with the other seeds
    runs = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        first = [Run(corner, offset, 1, work / f"{corner}_{offset}_1.log")
                 for corner in commands for offset in offsets]
        for run in pool.map(lambda run: execute(run, commands[run.corner], args.timeout), first):
            run.read(stages)
            runs.append(run)
        again = [Run(run.corner, run.offset, seed, work / f"{run.corner}_{run.offset}_{seed}.log")
                 for run in first if run.hits for seed in range(2, args.seeds + 1)]
        for run in pool.map(lambda run: execute(run, commands[run.corner], args.timeout), again):
            run.read(stages)
            runs.append(run)
    elapsed = time.monotonic() - started

    # Report
    lines = [f"{'corner':<6} {'offset':>7} {'seed':>4}  {'verdict':<7} {'hits':>4}  result"]
    for run in runs:
        result = run.result.group(0) if run.result else "no result line"
        lines.append(f"{run.corner:<6} {run.offset:>7} {run.seed:>4}  {run.verdict:<7} {len(run.hits):>4}  {result}")
    lines.append("")

    failed = False
    lines.append(f"{'corner':<6} {'runs':>5} {'failed':>6} {'high':>7} {'low':>7} {'switch':>8}  "
                 f"{'stage':<40} {'hits':>5} {'old':>4} {'new':>4} {'late':>4} {'runs hit':>8} {'gap':>6}")
    for corner in commands:
        chosen = [run for run in runs if run.corner == corner]
        results = [run.result for run in chosen if run.result]
        fails = [run for run in chosen if run.verdict == "FAIL"]
        high = min((float(result.group(2)) for result in results), default=float("nan"))
        low = min((float(result.group(3)) for result in results), default=float("nan"))
        switch = max((float(result.group(4)) for result in results), default=float("nan"))
        for position, stage in enumerate(stages):
            hits = [outcome for run in chosen for name, outcome, _ in run.hits if name == stage]
            runs_hit = sum(1 for run in chosen if any(name == stage for name, _, _ in run.hits))
            periods = {period for run in chosen for name, _, period in run.phases if name == stage}
            phases = [phase for run in chosen for name, phase, _ in run.phases if name == stage]
            gap = largest_gap(phases, max(periods)) if periods else float("nan")
            head = (f"{corner:<6} {len(chosen):>5} {len(fails):>6} {high:>7.3f} {low:>7.3f} {switch:>8.3f}"
                    if position == 0 else " " * 43)
            lines.append(f"{head}  {stage:<40} {len(hits):>5} " + " ".join(f"{hits.count(outcome):>4}"
                         for outcome in OUTCOMES) + f" {runs_hit:>8} {gap:>6.3f}")
            if not hits:
                lines.append(f"FAIL {corner}: no run hit the window of {stage}")
                failed = True
        for run in fails:
            lines.append(f"FAIL {corner} offset {run.offset} ps seed {run.seed}: " + "; ".join(run.problems[:4]))
            failed = True
    lines.append("")
    lines.append(f"{len(runs)} runs on {args.jobs} jobs in {elapsed / 60:.1f} min")
    lines.append("clock-switch-settle: " + ("FAIL" if failed else "PASS"))

    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(line for line in lines[len(runs) + 2:]))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
