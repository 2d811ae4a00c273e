#!/usr/bin/env python3
# ============================================================================
# compare_options.py
# Sign-off figures of both memory options side by side
# ============================================================================

import argparse
import json
import sys

LEVELS = ("tone_chan", "deneb_bfa")
MODES = ("hr", "lr", "shift")
CORNERS = (("slow", "slow_1p08V_125C"), ("typ", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C"))
LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")

GENERAL = (
    ("die area (um2)", "die_area_um2", "{:,.0f}"),
    ("die width (um)", "die_width_um", "{:,.2f}"),
    ("die height (um)", "die_height_um", "{:,.2f}"),
    ("macro area (um2)", "macro_area_um2", "{:,.0f}"),
    ("cell area (um2)", "cell_area_um2", "{:,.0f}"),
    ("placed cells", "placed_cells", "{:,.0f}"),
    ("logic cells", "logic_cells", "{:,.0f}"),
    ("registers", "registers", "{:,.0f}"),
    ("power (mW)", "power_mw", "{:.2f}"),
    ("SRAM and partition power (mW)", "macro_power_mw", "{:.2f}"),
    ("clock power (mW)", "clock_power_mw", "{:.2f}"),
    ("sequential power (mW)", "sequential_power_mw", "{:.2f}"),
    ("combinational power (mW)", "combinational_power_mw", "{:.2f}"),
    ("leakage (mW)", "leakage_power_mw", "{:.3f}"),
    ("clock latency (ns)", "clock_latency_ns", "{:.3f}"),
    ("clock skew (ns)", "clock_skew_ns", "{:.3f}"),
    ("port skew (ns)", "port_skew_ns", "{:.3f}"),
    ("static drop (%)", "ir_drop_pct", "{:.3f}"),
    ("wire (um)", "wire_length_um", "{:,.0f}"),
)


class Failure(Exception):
    pass


def figures(run):
    try:
        report = json.load(open(f"{run}/report.json"))
    except (OSError, json.JSONDecodeError) as error:
        raise Failure(f"{run}: {error}")
    if not isinstance(report.get("figures"), dict):
        raise Failure(f"{run}/report.json: no figures")
    return report["figures"]


def value(figures_of, key, form, run):
    if key not in figures_of:
        raise Failure(f"{run}/report.json: no figure {key}")
    return form.format(figures_of[key])


def table(title, rows, names):
    widths = [max(len(row[column]) for row in rows + [names]) for column in range(len(names))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(name.ljust(width) for name, width in zip(names, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Sign-off figures of both memory options side by side")
    parser.add_argument("--default", required=True, help="sign-off folder of the 512x32 build")
    parser.add_argument("--option", required=True, help="sign-off folder of the 1024x32 option")
    arguments = parser.parse_args()

    try:
        runs = {(level, build): f"{root}/{level}" for level in LEVELS
                for build, root in (("512x32", arguments.default), ("1024x32", arguments.option))}
        data = {key: figures(run) for key, run in runs.items()}
        names = ["Figure", "part. 512x32", "part. 1024x32", "block 512x32", "block 1024x32"]
        order = [(level, build) for level in LEVELS for build in ("512x32", "1024x32")]

        rows = [[label] + [value(data[key], figure, form, runs[key]) for key in order]
                for label, figure, form in GENERAL]
        lines = table("The table gives the sign-off figures of both levels of both options.", rows, names)

        rows = []
        for mode in MODES:
            for corner, suffix in CORNERS:
                rows.append([f"{mode} {corner}"] + [
                    value(data[key], f"setup_slack_{mode}_{suffix}_ns", "{:+.3f}", runs[key]) + " / " +
                    value(data[key], f"hold_slack_{mode}_{suffix}_ns", "{:+.3f}", runs[key])
                    for key in order])
        lines += table("The table gives setup and hold slack in ns of every mode and corner.",
                       rows, ["Mode, corner"] + names[1:])

        rows = [[layer] + [value(data[key], f"wire_length_{layer}_um", "{:,.0f}", runs[key])
                           if f"wire_length_{layer}_um" in data[key] else "." for key in order]
                for layer in LAYERS]
        lines += table("The table gives the routed wire in um by layer.", rows, ["Layer"] + names[1:])
    except Failure as error:
        print(f"compare_options: {error}", file=sys.stderr)
        return 1

    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
