#!/usr/bin/env python3
"""Moves release 2.4's signal pins to the compact floorplan, on the same sides and in the same order."""

import argparse
import re
import sys

SRAMS = {
    "lattice_a": r"u_lattice\.u_lat_sram_a\.u_macro",
    "lattice_b": r"u_lattice\.u_lat_sram_b\.u_macro",
    "lane0": r"u_lane\\\[0\\\]\.u_sram\.u_macro",
    "lane1": r"u_lane\\\[1\\\]\.u_sram\.u_macro",
    "lane2": r"u_lane\\\[2\\\]\.u_sram\.u_macro",
}
SRAM_MASTER = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Track pitch across each side's pins, in DEF units, and the tracks kept
# between two pins on one layer (2.4 keeps two)
PITCH = {"north": 480, "south": 480, "west": 420, "east": 420}
SAME_LAYER_TRACKS = 2


class PinError(Exception):
    pass


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise PinError(f"{path}: no units or die area")
    return text, int(units.group(1)), tuple(int(value) for value in die.groups())


def sram_boxes(text, path, units):
    """Boxes of the five SRAMs, from their places and orientation (the macro is 784.48 x 64.36 um)."""
    width, height = round(784.48 * units), round(64.36 * units)
    boxes = {}
    for role, pattern in SRAMS.items():
        match = re.search(r"- %s %s \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)" % (pattern, SRAM_MASTER), text)
        if not match:
            raise PinError(f"{path}: no SRAM {role}")
        x, y = int(match.group(1)), int(match.group(2))
        if match.group(3) not in ("N", "FS", "S", "FN"):
            raise PinError(f"{path}: SRAM {role} turned {match.group(3)}")
        boxes[role] = (x, y, x + width, y + height)
    return boxes


def windows(boxes):
    """Each side's span between the SRAM ends that frame its pins."""
    return {
        "west": (boxes["lattice_a"][3], boxes["lattice_b"][1]),
        "east": (boxes["lane1"][3], boxes["lane0"][1]),
        "north": (boxes["lattice_b"][2], boxes["lane0"][0]),
        "south": (boxes["lattice_a"][2], boxes["lane2"][0]),
    }


def read_pins(text, path, die):
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise PinError(f"{path}: no PINS section")
    pins = []
    for entry in section.group(1).split(";\n"):
        if "USE POWER" in entry or "USE GROUND" in entry or not entry.strip():
            continue
        name = re.search(r"^\s*- (\S+)", entry)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not name or len(shapes) != 1 or not place or place.group(3) != "N":
            raise PinError(f"{path}: cannot read the pin entry {entry.strip()[:80]}")
        layer, x0, y0, x1, y1 = shapes[0]
        x, y = int(place.group(1)), int(place.group(2))
        box = (x + int(x0), y + int(y0), x + int(x1), y + int(y1))
        if box[3] == die[3]:
            side, centre = "north", (box[0] + box[2]) // 2
        elif box[1] == die[1]:
            side, centre = "south", (box[0] + box[2]) // 2
        elif box[0] == die[0]:
            side, centre = "west", (box[1] + box[3]) // 2
        elif box[2] == die[2]:
            side, centre = "east", (box[1] + box[3]) // 2
        else:
            raise PinError(f"{path}: pin {name.group(1)} is on no edge")
        pins.append({"name": name.group(1), "layer": layer, "side": side, "centre": centre,
                     "size": (box[2] - box[0], box[3] - box[1])})
    return pins


def move_side(pins, side, before, after):
    """New centres: the old place mapped from the old window to the new, then on tracks with 2.4's spacing."""
    pitch = PITCH[side]
    (old0, old1), (new0, new1) = before, after
    scale = (new1 - new0) / (old1 - old0)
    groups = {}
    for pin in pins:
        groups.setdefault(pin["centre"], []).append(pin)
    centres = sorted(groups)
    layers = [{pin["layer"] for pin in groups[centre]} for centre in centres]

    # Latest track for each group that still leaves room for the pins after
    # it, within the window
    latest = [0] * len(centres)
    next_track = {}
    following = None
    for index in range(len(centres) - 1, -1, -1):
        bound = (new1 - 1) // pitch
        if following is not None:
            bound = min(bound, following - 1)
        for layer in layers[index]:
            if layer in next_track:
                bound = min(bound, next_track[layer] - SAME_LAYER_TRACKS)
        latest[index] = bound
        following = bound
        for layer in layers[index]:
            next_track[layer] = bound

    # Each group at its mapped place, or as near as the spacing allows
    moved = {}
    last_track = {}
    track = None
    for index, centre in enumerate(centres):
        wanted = round((new0 + (centre - old0) * scale) / pitch)
        if track is not None:
            wanted = max(wanted, track + 1)
        for layer in layers[index]:
            if layer in last_track:
                wanted = max(wanted, last_track[layer] + SAME_LAYER_TRACKS)
        track = min(wanted, latest[index])
        if (track * pitch <= new0 or (index and track <= previous)
                or any(layer in last_track and track - last_track[layer] < SAME_LAYER_TRACKS for layer in layers[index])):
            raise PinError(f"{side}: {len(pins)} pins do not fit the window {new0}-{new1} with their spacing")
        previous = track
        for layer in layers[index]:
            last_track[layer] = track
        for pin in groups[centre]:
            moved[pin["name"]] = track * pitch
    return moved


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="release 2.4's final DEF")
    parser.add_argument("--floorplan", required=True, help="the compact floorplan's DEF")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    old_text, old_units, old_die = read_def(arguments.before)
    new_text, new_units, new_die = read_def(arguments.floorplan)
    if old_units != new_units:
        raise PinError("the two DEFs have different units")
    old_windows = windows(sram_boxes(old_text, arguments.before, old_units))
    new_windows = windows(sram_boxes(new_text, arguments.floorplan, new_units))
    pins = read_pins(old_text, arguments.before, old_die)

    lines = []
    for side in ("north", "south", "west", "east"):
        on_side = [pin for pin in pins if pin["side"] == side]
        if not on_side:
            raise PinError(f"no pins on the {side} side")
        moved = move_side(on_side, side, old_windows[side], new_windows[side])
        for pin in on_side:
            centre = moved[pin["name"]]
            width, height = pin["size"]
            if side in ("north", "south"):
                y0 = new_die[3] - height if side == "north" else new_die[1]
                box = (centre - width // 2, y0, centre + width // 2, y0 + height)
            else:
                x0 = new_die[0] if side == "west" else new_die[2] - width
                box = (x0, centre - height // 2, x0 + width, centre + height // 2)
            lines.append("%s %s %d %d %d %d" % (pin["name"], pin["layer"], *box))
        print("pins: %-5s %3d pins, window %.2f-%.2f um moved to %.2f-%.2f um" % (
            side, len(on_side), *(value / old_units for value in old_windows[side]),
            *(value / new_units for value in new_windows[side])))

    with open(arguments.out, "w") as out:
        out.write(f"# Signal pins of {len(lines)} ports: name, layer, box in DEF units "
                  f"(written by compact/pins.py from release 2.4's pins and the compact floorplan)\n")
        out.write("\n".join(sorted(lines)) + "\n")
    print(f"pins: {len(lines)} signal pins to {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except PinError as error:
        sys.exit(f"pins: {error}")
