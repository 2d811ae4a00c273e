#!/usr/bin/env python3
# ============================================================================
# antenna_strict.py
# Antenna check with diodes counted by layer
# ============================================================================
#
# The kit's antenna deck marks a net as protected when a diode joins it by
# any layer, and then holds every layer's ratio to the limit with a diode.
# A gate that a partition's pin drives through Metal2 while the diode joins
# only on Metal4 is then counted as protected on Metal2, where the charge
# collected before Metal4 is drawn has no path. This script writes a
# variant of the kit's deck into the build folder:
#
#   * the diode is evaluated together with each layer's ratio, with the
#     connections made up to that layer, and a gate that a diode of more
#     than 0.16 um2 joins at that point counts a ratio of zero there;
#   * the net-wide diode flag is zero, so every other ratio is held to the
#     limit without a diode (Ant.b, Ant.d).
#
# Each edit must match the kit's deck exactly once; otherwise the script
# stops, so a changed deck cannot pass unedited. The variant is run on the
# given GDS, and the check passes on no marker. Ratios are cumulative, so
# a layer that breaks the rule is marked again on every layer above it.
#
# usage: antenna_strict.py GDS TOPCELL OUTDIR [--threads N]
# exit status: 0 pass, 1 markers, 2 the check could not run
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

EDITS = [
    # net-wide diode flag off: every ratio is held to the no-diode limit
    (r"put\('has_diode', area\(d\) > 0\.16 \? 1 : 0\)",
     "put('has_diode', 0)"),
    # the diode is an input of each layer's evaluation
    (r"\{ var => eval\(layer\.to_s\) \}",
     "{ 'd' => diode, var => eval(layer.to_s) }"),
    # a ratio counts zero where a diode joins by the layers connected so far
    (r"\"put\('#\{ratio_name\}', area\(#\{var\}\) / area\)\"",
     "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
]


def fail(msg, code=2):
    print(f"antenna_strict: {msg}", file=sys.stderr)
    sys.exit(code)


def write_deck(kit_deck, out_deck):
    text = open(kit_deck).read()
    for pattern, repl in EDITS:
        hits = len(re.findall(pattern, text))
        if hits != 1:
            fail(f"edit '{pattern}' matched {hits} times in {kit_deck}")
        text = re.sub(pattern, lambda _m: repl, text)
    # The deck finds its rule values next to itself.
    kit_dir = os.path.dirname(os.path.abspath(kit_deck))
    pattern = r"script_dir = File\.expand_path\(File\.dirname\(__FILE__\)\)"
    if len(re.findall(pattern, text)) != 1:
        fail("the deck's rule folder line was not found")
    text = re.sub(pattern, lambda _m: f"script_dir = '{kit_dir}'", text)
    with open(out_deck, "w") as f:
        f.write(text)


def read_markers(report):
    if not os.path.exists(report):
        fail(f"no report {report}")
    try:
        root = ET.parse(report).getroot()
    except ET.ParseError as err:
        fail(f"report {report} unreadable: {err}")
    cats = root.find("categories")
    items = root.find("items")
    if cats is None or items is None:
        fail(f"report {report} has no categories or items section")
    names = [c.findtext("name") for c in cats.findall("category")]
    markers = []
    for item in items.findall("item"):
        cat = (item.findtext("category") or "").strip("'")
        values = [v.text or "" for v in item.findall("values/value")]
        markers.append((cat, values))
    return names, markers


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("gds")
    ap.add_argument("topcell")
    ap.add_argument("outdir")
    ap.add_argument("--threads", type=int, default=4)
    args = ap.parse_args()

    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    kit_deck = os.path.join(pdk, "ihp-sg13g2/libs.tech/klayout/tech/drc/"
                            "rule_decks/antenna.drc")
    if not os.path.exists(kit_deck):
        fail(f"no kit deck {kit_deck}")
    if not os.path.exists(args.gds):
        fail(f"no GDS {args.gds}")
    os.makedirs(args.outdir, exist_ok=True)
    deck = os.path.join(args.outdir, "antenna_strict.drc")
    report = os.path.join(args.outdir, "antenna_strict.lyrdb")
    log = os.path.join(args.outdir, "antenna_strict.log")
    for path in (report, log):
        if os.path.exists(path):
            os.remove(path)
    write_deck(kit_deck, deck)

    cmd = ["klayout", "-b", "-r", deck,
           "-rd", f"input={os.path.abspath(args.gds)}",
           "-rd", f"topcell={args.topcell}",
           "-rd", f"report={os.path.abspath(report)}",
           "-rd", f"log={os.path.abspath(log)}",
           "-rd", f"threads={args.threads}"]
    res = subprocess.run(cmd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                         text=True)
    with open(os.path.join(args.outdir, "klayout.out"), "w") as f:
        f.write(res.stdout)
    if res.returncode != 0:
        fail(f"the deck stopped with status {res.returncode} "
             f"(see {args.outdir}/klayout.out)")
    if "Evaluating diode presence" not in res.stdout:
        fail("the deck's log lacks its diode step; the run is incomplete")

    # An empty or unmerged GDS has no gates and would pass.
    counts = {}
    for layer in ("gatpoly_drw", "recog_diode"):
        found = re.findall(rf"{layer} has (\d+) polygons", open(log).read())
        if not found:
            fail(f"the deck's log gives no count of {layer}")
        counts[layer] = int(found[-1])
    if counts["gatpoly_drw"] == 0:
        fail(f"{args.gds} holds no GatPoly, so no gate was checked")

    names, markers = read_markers(report)
    if not any(n.startswith("Ant.b_") for n in names):
        fail("the report lists no metal rule; the deck did not run its rules")
    rules = {}
    for cat, _values in markers:
        rules[cat] = rules.get(cat, 0) + 1
    print(f"antenna_strict: {args.gds} ({args.topcell}): "
          f"{counts['gatpoly_drw']} GatPoly shapes, {counts['recog_diode']} diode "
          f"shapes, {len(markers)} markers in {len(names)} rules")
    for cat in sorted(rules):
        print(f"  {cat}: {rules[cat]}")
    sys.exit(1 if markers else 0)


if __name__ == "__main__":
    main()
