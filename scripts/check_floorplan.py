#!/usr/bin/env python3
"""Holds a placed rxf_unit database and the flow settings to the floorplan and scan targets."""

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
OUTLINE_TOLERANCE_UM = 0.001
ASPECT_TOLERANCE = 0.02
ALLOWED_ORIENTATIONS = {"R0", "MY", "MX", "R180"}
# Orientation of each macro with its pins facing its logic, north lane then south lane
FACING = {
    "u_pos_a": ("MY", "R180"),
    "u_pos_b": ("MY", "R180"),
    "u_table": ("MY", "R180"),
    "u_frc_a": ("MY", "R180"),
    "u_frc_b": ("R0", "MX"),
}
SIGNAL_LAYER_LIMIT = "M7"
SUPPLY_PIN_LAYER = "M9"
MACRO_NAME = re.compile(r"^pipe\\?\[(\d+)\\?\]\.u_pipe\.(\w+)\.u_macro$")


def read_settings(path):
    """Plain 'set name value' lines of the Tcl settings file"""
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set\s+(\w+)\s+(.*?)\s*$", line)
            if match:
                value = match.group(2)
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1].split()
                settings[match.group(1)] = value
    return settings


def layer_number(name):
    return int(name[1:]) if re.match(r"^M\d+$", name) else 0


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def area(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


def is_physical(master):
    return master.getType() in ("CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")


class Checker:
    def __init__(self):
        self.misses = []
        self.notes = []

    def miss(self, text):
        self.misses.append(text)

    def note(self, text):
        self.notes.append(text)


def check_utilization(check, block, settings):
    """The fixed outline of the settings, under the outline goal; utilization of the current
    netlist beside the frozen netlist's"""
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    die_area = die.dx() * die.dy() / dbu / dbu
    margin = float(settings["core_margin"])
    for name, size, want in (("core width", core.dx() / dbu, float(settings["core_width"])),
                             ("core height", core.dy() / dbu, float(settings["core_height"])),
                             ("die width", die.dx() / dbu, float(settings["core_width"]) + 2 * margin),
                             ("die height", die.dy() / dbu, float(settings["core_height"]) + 2 * margin)):
        if abs(size - want) > OUTLINE_TOLERANCE_UM:
            check.miss(f"{name} {size:.3f} um is not the fixed outline's {want:.3f} um")
    check.note(f"die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um, {die_area:.1f} um2 "
               f"(goal at most {float(settings['die_area_max']):.1f} um2)")
    if die_area > float(settings["die_area_max"]):
        check.miss(f"die area {die_area:.1f} um2 is over {float(settings['die_area_max']):.1f} um2")
    used = sum(area(inst.getMaster(), dbu) for inst in block.getInsts() if not is_physical(inst.getMaster()))
    utilization = used / core_area
    frozen = float(settings["frozen_utilization"])
    check.note(f"floorplan utilization {100 * utilization:.1f}% of the fixed core "
               f"(frozen netlist of run 7: {100 * frozen:.1f}%)")
    aspect = core.dx() / core.dy()
    if abs(aspect - float(settings["aspect_ratio"])) > ASPECT_TOLERANCE:
        check.miss(f"core aspect ratio {aspect:.3f} is not {settings['aspect_ratio']}")


def check_macros(check, block, settings):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    center_y = (core.yMin() + core.yMax()) / 2
    halo = round(float(settings["macro_halo"]) * dbu)
    edge_gap = float(settings["macro_edge_gap"]) * dbu
    row_height = block.getRows()[0].getSite().getHeight()
    wrappers = dict(zip(settings["macro_wrappers"][0::2], settings["macro_wrappers"][1::2]))
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if len(macros) != 2 * len(wrappers):
        check.miss(f"{len(macros)} macros, expected {2 * len(wrappers)}")
    seen = []
    for inst in macros:
        name = inst.getName()
        box = inst.getBBox()
        orient = inst.getOrient()
        match = MACRO_NAME.match(name)
        if not match or match.group(2) not in wrappers:
            check.miss(f"macro {name} belongs to no pipeline wrapper")
            continue
        pipe, wrapper = int(match.group(1)), match.group(2)
        if inst.getMaster().getName() != wrappers[wrapper]:
            check.miss(f"macro {name} is a {inst.getMaster().getName()}")
        if orient not in ALLOWED_ORIENTATIONS:
            check.miss(f"macro {name} has orientation {orient}")
        elif orient != FACING[wrapper][pipe]:
            check.miss(f"macro {name} is {orient}, its pins face away from its logic ({FACING[wrapper][pipe]})")
        north = (box.yMin() + box.yMax()) / 2 > center_y
        if north != (pipe == 0):
            check.miss(f"macro {name} lies in the wrong lane")
        if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            check.miss(f"macro {name} lies outside the core")
        for edge, distance in (("west", box.xMin() - core.xMin()), ("east", core.xMax() - box.xMax()),
                               ("south", box.yMin() - core.yMin()), ("north", core.yMax() - box.yMax())):
            if row_height <= distance < edge_gap:
                check.miss(f"macro {name} is {distance / dbu:.2f} um from the {edge} core edge")
        for other, other_box in seen:
            if box.xMin() < other_box.xMax() and other_box.xMin() < box.xMax() and \
               box.yMin() < other_box.yMax() and other_box.yMin() < box.yMax():
                check.miss(f"macros {name} and {other} overlap")
        seen.append((name, box))

    # Keep-outs: no row and no legalized cell within a macro's halo, and a placement
    # blockage over it. Cells of a global placement are judged once they are legalized.
    halos = [(name, box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo) for name, box in seen]

    def inside(rect, area):
        return rect.xMin() < area[3] and area[1] < rect.xMax() and rect.yMin() < area[4] and area[2] < rect.yMax()

    for row in block.getRows():
        for area in halos:
            if inside(row.getBBox(), area):
                check.miss(f"row {row.getName()} runs into the halo of {area[0]}")
    for area in halos:
        covered = any(b.getBBox().xMin() <= max(area[1], core.xMin()) and b.getBBox().yMin() <= max(area[2], core.yMin()) and
                      b.getBBox().xMax() >= min(area[3], core.xMax()) and b.getBBox().yMax() >= min(area[4], core.yMax())
                      for b in block.getBlockages())
        if not covered:
            check.miss(f"no placement blockage covers the halo of {area[0]}")
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
    if not legalized(block, cells):
        check.note("cells are not legalized yet, so keep-outs are judged by rows and blockages")
        return
    intruders = {}
    for inst in cells:
        for area in halos:
            if inside(inst.getBBox(), area):
                intruders.setdefault(area[0], []).append(inst.getName())
    for name, names in intruders.items():
        check.miss(f"{len(names)} cells lie in the halo of {name}, {names[0]} first")


def legalized(block, cells):
    """Whether every cell stands on a row site, as after detailed placement"""
    rows = block.getRows()
    site_width = rows[0].getSite().getWidth()
    row_origins = {row.getOrigin()[1] for row in rows}
    x_origin = rows[0].getOrigin()[0]
    for inst in cells:
        x, y = inst.getLocation()
        if y not in row_origins or (x - x_origin) % site_width:
            return False
    return True


def pin_place(block, bterm):
    """Edge of the die that a port's pin touches, and its position along that edge in um"""
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            if box.xMin() <= die.xMin():
                return "west", (box.yMin() + box.yMax()) / 2 / dbu, box.getTechLayer().getName()
            if box.xMax() >= die.xMax():
                return "east", (box.yMin() + box.yMax()) / 2 / dbu, box.getTechLayer().getName()
            if box.yMin() <= die.yMin():
                return "south", (box.xMin() + box.xMax()) / 2 / dbu, box.getTechLayer().getName()
            if box.yMax() >= die.yMax():
                return "north", (box.xMin() + box.xMax()) / 2 / dbu, box.getTechLayer().getName()
            return "inside", 0.0, box.getTechLayer().getName()
    return None, 0.0, ""


def check_pins(check, block):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = die.dx() / dbu
    height = die.dy() / dbu
    # Edge and the share of that edge (from its west or south end) where each port group belongs
    rules = [
        (r"^clk$", "south", 0.0, 0.25),
        (r"^(rst_n|ctl_rst_n)$", "south", 0.0, 0.5),
        (r"^pos_", "west", 0.25, 0.75),
        (r"^frc_", "east", 0.25, 0.75),
        (r"^(s_axi_|ctl_irq$|ctl_phase$)", "south", 0.0, 1.0),
        (r"^(scan_en|test_mode|scan_in|scan_out)", "north", 0.0, 1.0),
    ]
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    if box.getTechLayer().getName() != SUPPLY_PIN_LAYER:
                        check.miss(f"supply pin {name} on {box.getTechLayer().getName()}, not {SUPPLY_PIN_LAYER}")
            continue
        edge, position, layer = pin_place(block, bterm)
        if edge is None:
            check.miss(f"port {name} has no pin")
            continue
        if layer_number(layer) > layer_number(SIGNAL_LAYER_LIMIT):
            check.miss(f"port {name} is on {layer}, above {SIGNAL_LAYER_LIMIT}")
        for pattern, wanted, low, high in rules:
            if re.search(pattern, name):
                length = height if wanted in ("west", "east") else width
                if edge != wanted or not low * length <= position <= high * length:
                    check.miss(f"port {name} is on the {edge} edge at {position:.1f} um, "
                               f"wanted on the {wanted} edge between {low * length:.0f} and {high * length:.0f} um")
                break
        else:
            check.miss(f"port {name} has no pin rule")


def check_layers(check, block, settings):
    for key in ("signal_layers", "clock_layers"):
        low, high = settings[key]
        if layer_number(low) < 1 or layer_number(high) > layer_number(SIGNAL_LAYER_LIMIT):
            check.miss(f"{key} {low}-{high} lie outside M1-{SIGNAL_LAYER_LIMIT}")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        paths.begin(wire)
        top = 0
        while paths.getNextPath(path):
            top = max(top, layer_number(path.layer.getName()))
            while paths.getNextShape(shape):
                top = max(top, layer_number(shape.layer.getName()))
        if top > layer_number(SIGNAL_LAYER_LIMIT):
            check.miss(f"net {net.getName()} has a wire on M{top}")


def passes_through(inst):
    """Buffers and inverters that repair may put on a scan or enable net"""
    return re.match(r"^(BUF|INV|HB)", inst.getMaster().getName()) is not None


def chain_sinks(net, seen=None):
    """Scan inputs, lockup latch inputs and ports reached from a net through buffers"""
    seen = seen if seen is not None else set()
    if net is None or net.getId() in seen:
        return []
    seen.add(net.getId())
    found = [("port", bterm.getName(), None) for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        pin = iterm.getMTerm().getName()
        if passes_through(inst):
            for output in inst.getITerms():
                if output.isOutputSignal():
                    found += chain_sinks(output.getNet(), seen)
        elif master.startswith("SDFH") and pin == "SI":
            found.append(("flop", inst.getName(), inst))
        elif master.startswith("DLL") and pin == "D":
            found.append(("lockup", inst.getName(), inst))
    return found


def driven_from(iterm, source):
    """Whether a pin is driven by the source net, directly or through buffers"""
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return False
        if net.getId() == source.getId():
            return True
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1 or not passes_through(drivers[0].getInst()):
            return False
        inputs = [term for term in drivers[0].getInst().getITerms() if term.isInputSignal()]
        net = inputs[0].getNet()
    return False


def check_scan(check, block, settings):
    chains = int(settings["scan_chains"])
    no_end = [re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$") for pattern in settings["scan_no_chain_end"]]
    flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    plain = [inst.getName() for inst in block.getInsts() if re.match(r"^DFF", inst.getMaster().getName())]
    if plain:
        check.miss(f"{len(plain)} flops are not scan flops, {plain[0]} first")
    stitched = set()
    lengths = []
    for chain in range(chains):
        scan_in = block.findBTerm(f"scan_in[{chain}]")
        if scan_in is None or scan_in.getNet() is None:
            check.miss(f"scan_in[{chain}] not found")
            continue
        net = scan_in.getNet()
        length = 0
        last = None
        while True:
            sinks = chain_sinks(net)
            if len(sinks) != 1:
                check.miss(f"chain {chain} forks or breaks after {length} flops ({len(sinks)} scan loads)")
                break
            kind, name, inst = sinks[0]
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    check.miss(f"chain {chain} ends on {name}")
                break
            if kind == "flop":
                if name in stitched:
                    check.miss(f"flop {name} is in two chains or a loop")
                    break
                stitched.add(name)
                length += 1
                last = name
            output = "QN" if kind == "flop" else "Q"
            net = inst.findITerm(output).getNet()
        lengths.append(length)
        plain_last = (last or "").replace("\\", "")
        if last and any(pattern.match(plain_last) for pattern in no_end):
            check.miss(f"chain {chain} ends on {plain_last}, the first stage of a synchronizer")
    if len(lengths) == chains:
        check.note(f"chains {lengths}")
        if max(lengths) - min(lengths) > 1:
            check.miss(f"chains are unbalanced: {lengths}")
    missing = flops - stitched
    if missing:
        check.miss(f"{len(missing)} scan flops are in no chain, {sorted(missing)[0]} first")

    scan_enable = block.findBTerm("scan_en").getNet()
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith("SDFH") or master.startswith("ICG"):
            if not driven_from(inst.findITerm("SE"), scan_enable):
                check.miss(f"{inst.getName()}/SE is not driven by scan_en")
                break


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("placed", help="placed database, after scan stitching")
    parser.add_argument("--floorplan", help="floorplan database (default: 2_floorplan.odb beside the placed one)")
    parser.add_argument("--settings", default=SETTINGS)
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    floorplan_path = arguments.floorplan or os.path.join(os.path.dirname(arguments.placed), "2_floorplan.odb")
    check = Checker()
    for path in (arguments.placed, floorplan_path):
        if not os.path.exists(path):
            print(f"FAIL: {path} does not exist")
            return 1

    _, floorplan = load(floorplan_path)
    check_utilization(check, floorplan, settings)
    _, block = load(arguments.placed)
    check_macros(check, block, settings)
    check_pins(check, block)
    check_layers(check, block, settings)
    check_scan(check, block, settings)

    for note in check.notes:
        print(note)
    for miss in check.misses:
        print(f"FAIL: {miss}")
    print("floorplan and scan targets: " + ("FAIL" if check.misses else "PASS"))
    return 1 if check.misses else 0


if __name__ == "__main__":
    sys.exit(main())
