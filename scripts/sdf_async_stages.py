#!/usr/bin/env python3
# ============================================================================
# sdf_async_stages.py
# SDF without data checks at synchronizer first stages
# ============================================================================

import argparse
import re
import sys

# The first stage of every synchronizer samples a signal of another clock,
# and that of a reset synchronizer a reset release, so their setup and hold
# checks, and the recovery and removal checks of the reset synchronizers,
# fail by design. In simulation a failed check turns the flop's output
# unknown, which real silicon resolves within the stage's cycle. Width
# checks and every other flop's checks stay.
FIRST_STAGE = re.compile(r"(^|[/.])u_sync[^/]*/stage\[0\]")
RESET_STAGE = re.compile(r"rst")
DATA_CHECK = re.compile(r"^\s*\((SETUP|HOLD|SETUPHOLD)\s")
RESET_CHECK = re.compile(r"^\s*\((RECOVERY|REMOVAL|RECREM)\s")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--min", type=int, default=1, help="first stages that must be found")
    arguments = parser.parse_args()

    stages = set()
    dropped = 0
    instance = ""
    lines = []
    with open(arguments.source) as source:
        for line in source:
            match = re.match(r"\s*\(INSTANCE\s+(.*)\)\s*$", line)
            if match:
                instance = match.group(1).replace("\\", "")
            elif re.match(r"\s*\(CELL\b", line):
                instance = ""
            if instance and FIRST_STAGE.search(instance) and (
                    DATA_CHECK.match(line) or (RESET_STAGE.search(instance) and RESET_CHECK.match(line))):
                stages.add(instance)
                dropped += 1
                continue
            lines.append(line)

    if len(stages) < arguments.min:
        print(f"sdf_async_stages: {len(stages)} synchronizer first stages found, at least "
              f"{arguments.min} expected", file=sys.stderr)
        return 1
    with open(arguments.target, "w") as target:
        target.writelines(lines)
    print(f"sdf_async_stages: {dropped} checks dropped at {len(stages)} synchronizer first stages")
    return 0


if __name__ == "__main__":
    sys.exit(main())
