#!/usr/bin/env python3
"""Antenna check of a GDS in the kit's deck, read strictly.

The kit's antenna deck takes any diffusion on a net as its protection
diode, so a driver that only a higher metal joins shields the lower
layers' metal too, and a long wire into a macro input passes. Here each
layer's metal counts until diffusion is joined at or below that layer,
and the diode flag is never set, so the lower limits of Ant.b and Ant.d
hold everywhere.
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

DECK = "libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
RULES = "libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json"

# Each edit must match exactly once, or the kit's deck has changed under us.
EDITS = [
    ("diode flag never set",
     r"put\('has_diode', area\(d\) > 0\.16 \? 1 : 0\)",
     "put('has_diode', 0)"),
    ("diffusion joins each layer's evaluation",
     r"\{ var => eval\(layer\.to_s\) \}",
     "{ 'd' => diode, var => eval(layer.to_s) }"),
    ("metal counts only while no diffusion is joined",
     r"area\(#\{var\}\) / area",
     "(area(d) > 0.16 ? 0 : area(#{var})) / area"),
]


def strict_deck(kit_deck, out_deck):
    with open(kit_deck) as handle:
        text = handle.read()
    for label, pattern, replacement in EDITS:
        text, count = re.subn(pattern, lambda match: replacement, text)
        if count != 1:
            sys.exit(f"strict antenna: edit '{label}' matched {count} times in {kit_deck}")
    with open(out_deck, "w") as handle:
        handle.write(text)


def count_markers(report):
    tree = ElementTree.parse(report)
    root = tree.getroot()
    counts = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name:
            counts.setdefault(name, 0)
    for item in root.iter("item"):
        name = (item.findtext("category") or "").strip("'")
        counts[name] = counts.get(name, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="folder for the deck, log and report")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
    # KLayout resolves a relative report path against the layout's folder.
    args.out = os.path.abspath(args.out)
    args.gds = os.path.abspath(args.gds)
    os.makedirs(args.out, exist_ok=True)
    deck = os.path.join(args.out, "antenna_strict.drc")
    report = os.path.join(args.out, "antenna_strict.lyrdb")
    log = os.path.join(args.out, "antenna_strict.log")
    strict_deck(os.path.join(kit, DECK), deck)
    if os.path.exists(report):
        os.remove(report)

    rules = os.path.join(kit, RULES)
    command = ["klayout", "-b", "-r", deck,
               "-rd", f"input={args.gds}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}", "-rd", f"log={log}.deck",
               "-rd", f"threads={args.threads}", "-rd", "run_mode=deep",
               "-rd", f"drc_json_default={rules}", "-rd", f"drc_json={rules}"]
    with open(log, "w") as handle:
        status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT)
    if status != 0 or not os.path.exists(report):
        sys.exit(f"strict antenna: KLayout exit {status}, no report; see {log}")

    counts = count_markers(report)
    if not counts:
        sys.exit(f"strict antenna: no rule categories in {report}")
    total = sum(counts.values())
    for name in sorted(counts):
        if counts[name]:
            print(f"{name:20s} {counts[name]}")
    print(f"{'PASS' if total == 0 else 'FAIL'} strict antenna: {total} markers in "
          f"{len(counts)} rules, report {report}")
    return 0 if total == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
