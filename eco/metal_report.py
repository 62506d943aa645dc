#!/usr/bin/env python3
# ============================================================================
# metal_report.py
# Spares, rerouted nets and changed masks of the metal revision
# ============================================================================
"""Report the spares that the metal revision uses and leaves, the nets that
it routes again and the GDS layers whose shapes differ from the base.

Every cell instance of the two GDS files must match in name, cell and
placement, so that only the wiring of the top cell and its vias can differ.
Those are compared layer by layer as polygons.
"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db

TOP = "pcs_top"
LAYER_NAMES = {(18, 0): "V0", (19, 0): "M1", (21, 0): "V1", (20, 0): "M2", (25, 0): "V2", (30, 0): "M3",
               (35, 0): "V3", (40, 0): "M4", (45, 0): "V4", (50, 0): "M5", (55, 0): "V5", (60, 0): "M6",
               (65, 0): "V6", (70, 0): "M7", (75, 0): "V7", (80, 0): "M8", (85, 0): "V8", (90, 0): "M9"}


def instances(layout):
    found = Counter()
    for inst in layout.cell(TOP).each_inst():
        name = layout.cell(inst.cell_index).name
        if name.startswith("VIA"):
            continue
        found[(name, str(inst.trans))] += 1
    return found


def wiring(layout, layer):
    """Shapes of the top cell and its vias on one layer, cells left out."""
    iterator = layout.cell(TOP).begin_shapes_rec(layer)
    iterator.unselect_all_cells()
    iterator.select_cells(TOP)
    iterator.select_cells("VIA*")
    return db.Region(iterator)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--map-report", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--log", required=True, help="log of the metal layout stage")
    parser.add_argument("--base-gds", required=True)
    parser.add_argument("--metal-gds", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    spares = []
    for line in Path(args.map_report).read_text().splitlines():
        if line.startswith("spare "):
            spares.append(line)
    if not spares:
        sys.exit("metal report: the map report lists no spares")
    # Spares taken by the layout stage's slew and hold repair
    repair = Counter()
    totals = {}
    for line in Path(args.log).read_text().splitlines():
        match = re.match(r"^metal (hold|slew): \S+.* (?:behind|driven by) (\S+) \((\S+)\)$", line)
        if match:
            repair[match.group(3)] += 1
            totals[match.group(1) + " named"] = totals.get(match.group(1) + " named", 0) + 1
        match = re.match(r"^metal (hold|slew): (\d+) spares taken$", line)
        if match:
            totals[match.group(1)] = int(match.group(2))
    for kind in ("slew", "hold"):
        if kind not in totals:
            sys.exit(f"metal report: the layout log has no {kind} summary")
        if totals[kind] != totals.get(kind + " named", 0):
            sys.exit(f"metal report: the log names {totals.get(kind + ' named', 0)} {kind} spares of {totals[kind]}")
    hold = repair

    lines.append(f"Spares by master, mapping with slew ({totals['slew']}) and hold ({totals['hold']}) repair:")
    for line in spares:
        words = line.split()
        master, used, left = words[1], int(words[3]), int(words[5])
        lines.append(f"  {master:<24} used {used + hold[master]:4d} left {left - hold[master]:4d}")

    touched = [line for line in Path(args.changes).read_text().splitlines() if line.startswith("touched ")]
    lines.append(f"Nets routed again: {len(touched)} from the mapping, {2 * sum(hold.values())} around the spares of slew and hold repair")

    base = db.Layout()
    base.read(args.base_gds)
    metal = db.Layout()
    metal.read(args.metal_gds)
    if base.cell(TOP) is None or metal.cell(TOP) is None:
        sys.exit(f"metal report: a GDS has no cell {TOP}")
    if base.dbu != metal.dbu:
        sys.exit("metal report: the GDS files have different database units")
    cells_base = instances(base)
    cells_metal = instances(metal)
    differing = sum(((cells_base - cells_metal) + (cells_metal - cells_base)).values())
    lines.append(f"Cell instances that differ from the base: {differing} of {sum(cells_base.values())}")

    changed = []
    keys = set()
    for layout in (base, metal):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    for key in sorted(keys):
        regions = []
        for layout in (base, metal):
            index = layout.find_layer(*key)
            regions.append(wiring(layout, index) if index is not None else db.Region())
        difference = regions[0] ^ regions[1]
        if not difference.is_empty():
            name = LAYER_NAMES.get(key, f"{key[0]}/{key[1]}")
            changed.append(f"{name} ({key[0]}/{key[1]}, {difference.area() * base.dbu ** 2:.2f} um2 differ)")
    lines.append(f"Layers whose wiring differs from the base: {len(changed)}")
    lines += [f"  {entry}" for entry in changed]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if differing:
        sys.exit("metal report: cell instances differ from the base, so base layers change")


if __name__ == "__main__":
    main()
