#!/usr/bin/env python3
"""Utilization, cell count and SLVT share of a placed or routed rxf_unit database."""

import argparse
import os
import re
import subprocess
import sys

try:
    import odb
except ImportError:
    # Plain Python has no database reader, so the script runs itself again inside OpenROAD
    command = ["openroad", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
    sys.exit(subprocess.call(command))

SETTINGS = "flow/settings.tcl"
TAP_TYPES = {"CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
# The kit's fill and decap cells are both CORE SPACER, and neither counts as cell area
SPACER_TYPES = {"CORE_SPACER"}
SLVT_MARK = "_SL"


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def union_area(boxes):
    """Area covered by a few rectangles (x0, y0, x1, y1) in database units"""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    total = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database", help="placed or routed database")
    parser.add_argument("--settings", default=SETTINGS)
    parser.add_argument("--slvt-max", type=float, help="largest SLVT share of the cells (default: slvt_share_max)")
    parser.add_argument("--report", help="report file (default: reports/utilization.txt beside the database)")
    arguments = parser.parse_args()

    misses = []
    if not os.path.exists(arguments.database):
        print(f"FAIL: {arguments.database} does not exist")
        return 1
    settings = read_settings(arguments.settings)
    try:
        halo_um = float(settings["macro_halo"])
        slvt_max = arguments.slvt_max if arguments.slvt_max is not None else float(settings["slvt_share_max"])
    except (KeyError, ValueError) as error:
        print(f"FAIL: {arguments.settings} gives no usable {error}")
        return 1

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        print(f"FAIL: {arguments.database} holds no design")
        return 1
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_box = (core.xMin(), core.yMin(), core.xMax(), core.yMax())
    core_area = core.dx() * core.dy()
    if core_area <= 0:
        print(f"FAIL: {arguments.database} has no core area")
        return 1

    # Cells by kind
    halo = round(halo_um * dbu)
    macro_area = 0
    keep_out = []
    cell_area = 0
    tap_area = 0
    cells = 0
    slvt = 0
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macro_area += area
            box = inst.getBBox()
            keep_out.append((max(box.xMin() - halo, core_box[0]), max(box.yMin() - halo, core_box[1]),
                             min(box.xMax() + halo, core_box[2]), min(box.yMax() + halo, core_box[3])))
            continue
        if not inst.isPlaced():
            unplaced += 1
        kind = master.getType()
        if kind in SPACER_TYPES:
            continue
        if kind in TAP_TYPES:
            tap_area += area
            continue
        cell_area += area
        cells += 1
        if SLVT_MARK in master.getName():
            slvt += 1

    if cells == 0:
        print(f"FAIL: {arguments.database} holds no logic cells")
        return 1
    if unplaced:
        misses.append(f"{unplaced} cells are not placed")

    # Figures
    free_area = core_area - union_area(keep_out)
    standard_area = cell_area + tap_area
    utilization = standard_area / free_area
    core_fraction = standard_area / core_area
    with_macros = (standard_area + macro_area) / core_area
    share = slvt / cells
    um2 = dbu * dbu
    lines = [
        f"database {arguments.database}",
        f"core area {core_area / um2:.1f} um2, macros {macro_area / um2:.1f} um2, "
        f"macros with {halo_um:g} um halos {(core_area - free_area) / um2:.1f} um2",
        f"cell area {cell_area / um2:.1f} um2, taps and end caps {tap_area / um2:.1f} um2",
        f"utilization of the core less macros and halos {100 * utilization:.1f} %",
        f"cells over the core {100 * core_fraction:.1f} %, with macros {100 * with_macros:.1f} %",
        f"cells {cells} (taps, end caps, fill and decap left out)",
        f"SLVT cells {slvt}, share {100 * share:.2f} % (limit {100 * slvt_max:g} %)",
        f"slvt_share {share:.4f}",
    ]
    # Starting utilization of the fixed outline: the current netlist's, from the floorplan
    # stage's size report beside the database, and the frozen netlist's, from the settings
    size_report = os.path.join(os.path.dirname(os.path.abspath(arguments.database)), "reports", "2_floorplan_size.txt")
    starting = None
    if os.path.exists(size_report):
        with open(size_report) as handle:
            for line in handle:
                match = re.match(r"^utilization\s+([0-9.]+)\s*$", line)
                if match:
                    starting = float(match.group(1))
    if starting is None or "frozen_utilization" not in settings:
        misses.append(f"no starting utilization in {size_report} or no frozen_utilization in the settings")
    else:
        lines.append(f"starting utilization of the fixed outline {100 * starting:.1f} % "
                     f"(frozen netlist of run 7: {100 * float(settings['frozen_utilization']):.1f} %)")
    if share > slvt_max:
        misses.append(f"SLVT share {100 * share:.2f} % is over {100 * slvt_max:.2f} %")

    report = arguments.report or os.path.join(os.path.dirname(os.path.abspath(arguments.database)),
                                              "reports", "utilization.txt")
    os.makedirs(os.path.dirname(report), exist_ok=True)
    verdict = "utilization and SLVT share: " + ("FAIL" if misses else "PASS")
    with open(report, "w") as handle:
        for line in lines + [f"FAIL: {miss}" for miss in misses] + [verdict]:
            handle.write(line + "\n")
    for line in lines:
        print(line)
    for miss in misses:
        print(f"FAIL: {miss}")
    print(verdict)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
