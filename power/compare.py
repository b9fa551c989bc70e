#!/usr/bin/env python3
"""Side-by-side tables of two power breakdowns (breakdown.json), for the layout records."""

import argparse
import json


def table(header, rows):
    cells = [header] + rows
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join((c.ljust(w) if i == 0 else c.rjust(w)) for i, (c, w) in enumerate(zip(row, widths))).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def mw(value):
    return "%.2f" % (1e3 * value)


def change(old, new):
    return "%+.2f" % (1e3 * (new - old))


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("before")
parser.add_argument("after")
arguments = parser.parse_args()
before = json.load(open(arguments.before))
after = json.load(open(arguments.after))
names = (before["title"].replace("Release ", ""), after["title"].replace("Release ", ""))

rows = [[group, mw(before["groups_w"][group]), mw(after["groups_w"][group]),
         change(before["groups_w"][group], after["groups_w"][group])] for group in before["groups_w"]]
rows.append(["total", mw(before["total_w"]), mw(after["total_w"]), change(before["total_w"], after["total_w"])])
print(table(["Group", names[0] + " (mW)", names[1] + " (mW)", "Change"], rows))
print()

rows = [[unit, mw(before["units"][unit]["total"]), mw(after["units"][unit]["total"]),
         change(before["units"][unit]["total"], after["units"][unit]["total"])]
        for unit in before["unit_order"] if unit in after["units"] and before["units"][unit]["total"] > 0]
print(table(["Unit", names[0] + " (mW)", names[1] + " (mW)", "Change"], rows))
print()

rows = []
for unit, old in before["gating"]["units"].items():
    new = after["gating"]["units"][unit]
    rows.append([unit, "{:,}".format(old["clocked"]), "%.1f" % (100 * old["changed"] / old["clocked"]),
                 "{:,}".format(new["clocked"]), "%.1f" % (100 * new["changed"] / new["clocked"])])
old, new = before["gating"]["total"], after["gating"]["total"]
rows.append(["total", "{:,}".format(old["clocked"]), "%.1f" % (100 * old["changed"] / old["clocked"]),
             "{:,}".format(new["clocked"]), "%.1f" % (100 * new["changed"] / new["clocked"])])
print(table(["Unit", names[0] + " clocked", "changed %", names[1] + " clocked", "changed %"], rows))
print()

rows = []
for old, new in zip(before["sram"]["srams"], after["sram"]["srams"]):
    rows.append([old["instance"], "%.2f" % old["enabled_per_period"], "%.2f" % old["reads_per_period"],
                 "%.2f" % old["writes_per_period"], "%.2f" % new["enabled_per_period"]])
print(table(["SRAM", "enabled", "reads", "writes", names[1] + " enabled"], rows))
print()

rows = []
for old, new in zip(before["rtl"]["groups"], after["rtl"]["groups"]):
    rows.append([old["name"], "{:,}".format(old["taken_cycles"]), "%.1f" % (100 * old["idle"] / max(old["toggles"], 1)),
                 "%.1f" % (100 * new["idle"] / max(new["toggles"], 1))])
print(table(["Operands", "cycles taken", names[0] + " untaken toggles %", names[1] + " untaken toggles %"], rows))
print()

rows = []
for old, new in zip(before["rtl"]["reads"], after["rtl"]["reads"]):
    rows.append([old["name"], "{:,}".format(old["reads"]), "{:,}".format(old["used"]), "{:,}".format(new["used"])])
print(table(["SRAM reads", "reads", names[0] + " used", names[1] + " used"], rows))
