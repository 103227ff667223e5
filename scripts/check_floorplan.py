#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    # Run again inside OpenROAD, whose Python carries the database bindings
    os.execvp("openroad", ["openroad", "-no_splash", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

UTILIZATION_LIMIT = 0.53
HALO_UM = 40.0
MACRO_ORIENTATIONS = {"R0", "MX"}
CHAIN_COUNT = 8
CHAIN_SPREAD = 0.01
BRANCH_TOLERANCE_UM = 50.0
SIGNAL_TOP_LAYER = "Metal5"
GRID_LAYERS = {"TopMetal1", "TopMetal2"}
STRAP_LAYERS = {"Metal1", "Metal5", "TopMetal1", "TopMetal2"}
SUPPLY_MASTERS = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss",
                  "IOVDD": "sg13g2_IOPadIOVdd", "IOVSS": "sg13g2_IOPadIOVss"}
SCAN_INS = ["hit_a[0]", "hit_a[1]", "hit_a[2]", "hit_a[3]", "hit_b[0]", "hit_b[1]", "hit_b[2]", "hit_b[3]"]
SCAN_OUTS = ["trk_out[%d]" % chain for chain in range(CHAIN_COUNT)]
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

failures = []


def report(name, ok, detail):
    print("%-5s %-22s %s" % ("ok" if ok else "FAIL", name, detail), flush=True)
    if not ok:
        failures.append(name)


def tcl_block(text, variable):
    """Return the brace body of 'set variable { ... }' in a Tcl file."""
    match = re.search(r"^set\s+%s\s+\{" % variable, text, re.M)
    if not match:
        raise ValueError("no 'set %s' in the file" % variable)
    depth = 1
    position = match.end()
    while depth:
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        position += 1
    return text[match.end():position - 1]


def tcl_dict(body):
    body = re.sub(r"#[^\n]*", "", body)
    result = {}
    for key, value in re.findall(r"(\w+)\s*\{([^}]*)\}", body):
        result[key] = value.split()
    return result


def plain(name):
    return name.replace("\\", "")


def find_inst(block, path):
    for name in (path, path.replace("/", "."), path.replace("/", "\\/")):
        inst = block.findInst(name)
        if inst:
            return inst
    return None


def pad_behind(block, port):
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        return None
    for iterm in bterm.getNet().getITerms():
        if iterm.getInst().getMaster().isPad():
            return iterm.getInst()
    return None


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def utilization_of(block):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    insts = list(block.getInsts())
    core_area = core.dx() / dbu * core.dy() / dbu
    cell_area = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in insts if i.getMaster().isCore()) / dbu ** 2
    macro_area = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in insts if i.getMaster().isBlock()) / dbu ** 2
    return (cell_area + macro_area) / core_area, cell_area, macro_area, core_area


def main():
    parser = argparse.ArgumentParser(description="Hold a placed database to the floorplan and scan targets.")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--start", required=True, help="floorplan database, for the starting utilization")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--limits", default="signoff/sandpiper.limits.toml")
    args = parser.parse_args()

    for path in (args.odb, args.start, args.chains, args.limits):
        if not os.path.isfile(path):
            print("FAIL: %s does not exist" % path, flush=True)
            sys.exit(1)
    print("reading %s" % args.odb, flush=True)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]
    cells = [inst for inst in insts if inst.getMaster().isCore()]

    # Die and utilization
    # The target is the starting utilization, at the floorplan. Scan, repair and the
    # lockup latches add to it later, so the placed figure is printed for the record.
    die_w = die.dx() / dbu
    die_h = die.dy() / dbu
    report("die", die_w == die_h, "%.2f x %.2f um" % (die_w, die_h))
    start_db = odb.dbDatabase.create()
    odb.read_db(start_db, args.start)
    start_utilization, start_cells, start_macros, _ = utilization_of(start_db.getChip().getBlock())
    placed_utilization, cell_area, macro_area, core_area = utilization_of(block)
    report("utilization", start_utilization <= UTILIZATION_LIMIT,
           "%.1f%% at the floorplan (cells %.0f um2, macros %.0f um2, limit %.0f%%) of a %.2f x %.2f um core"
           % (100 * start_utilization, start_cells, start_macros, 100 * UTILIZATION_LIMIT, core.dx() / dbu, core.dy() / dbu))
    print("note  %-22s %.1f%% once placed (cells %.0f um2)" % ("utilization", 100 * placed_utilization, cell_area), flush=True)

    # Macros against their table
    macros_text = open(os.path.join(args.flow, "macros.tcl")).read()
    table = tcl_block(macros_text, "macro_table").split()
    rows = [table[i:i + 5] for i in range(0, len(table), 5)]
    problems = []
    placed = []
    for label, path, x, y, orient in rows:
        inst = find_inst(block, path)
        if inst is None:
            problems.append("%s missing" % label)
            continue
        placed.append(inst)
        box = inst.getBBox()
        if inst.getOrient() not in MACRO_ORIENTATIONS:
            problems.append("%s in %s" % (label, inst.getOrient()))
        if inst.getOrient() != orient:
            problems.append("%s in %s, table says %s" % (label, inst.getOrient(), orient))
        dx = (box.xMin() - core.xMin()) / dbu - float(x)
        dy = (box.yMin() - core.yMin()) / dbu - float(y)
        if abs(dx) > 0.48 or abs(dy) > 3.78:
            problems.append("%s off its table position by (%.2f, %.2f) um" % (label, dx, dy))
        if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            problems.append("%s outside the core" % label)
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append("%s is %s" % (label, inst.getPlacementStatus()))
    for inst in macros:
        if inst not in placed:
            problems.append("%s is not in the table" % plain(inst.getName()))
    report("macros", not problems, "; ".join(problems) or "%d macros, R0/MX as tabled" % len(placed))

    # Halos
    halo = int(HALO_UM * dbu)
    problems = []
    for first in macros:
        a = first.getBBox()
        for second in macros:
            b = second.getBBox()
            if first != second and a.xMin() - halo < b.xMax() and b.xMin() < a.xMax() + halo \
                    and a.yMin() - halo < b.yMax() and b.yMin() < a.yMax() + halo and first.getName() < second.getName():
                problems.append("%s and %s closer than one halo" % (plain(first.getName()), plain(second.getName())))
    intruders = 0
    for inst in cells:
        c = inst.getBBox()
        for macro in macros:
            m = macro.getBBox()
            if c.xMax() > m.xMin() - halo and c.xMin() < m.xMax() + halo and c.yMax() > m.yMin() - halo and c.yMin() < m.yMax() + halo:
                intruders += 1
                if intruders <= 3:
                    problems.append("%s inside the halo of %s" % (plain(inst.getName()), plain(macro.getName())))
    report("halos", not problems, "; ".join(problems) + (" (%d cells)" % intruders if intruders else "")
           if problems else "no cell within %.0f um of a macro" % HALO_UM)

    # Pads against the pad table
    pinout = tcl_dict(tcl_block(open(os.path.join(args.flow, "pinout.tcl")).read(), "pad_order"))
    pads = [inst for inst in insts if inst.getMaster().isPad() and inst.getMaster().getType() != "PAD_SPACER"]
    port_of = {}
    for bterm in block.getBTerms():
        pad = pad_behind(block, bterm.getName())
        if pad is not None and bterm.getSigType() not in ("POWER", "GROUND"):
            port_of[pad.getName()] = bterm.getName()
    kind_of = {master: kind for kind, master in SUPPLY_MASTERS.items()}
    problems = []
    for edge, expected in pinout.items():
        def on_edge(inst):
            box = inst.getBBox()
            return {"south": box.yMax() <= core.yMin(), "north": box.yMin() >= core.yMax(),
                    "west": box.xMax() <= core.xMin(), "east": box.xMin() >= core.xMax()}[edge] and \
                (edge in ("south", "north")) == (box.xMax() - box.xMin() < box.yMax() - box.yMin())
        along = (lambda inst: inst.getBBox().xMin()) if edge in ("south", "north") else (lambda inst: inst.getBBox().yMin())
        found = sorted((inst for inst in pads if on_edge(inst)), key=along)
        names = [port_of.get(inst.getName(), kind_of.get(inst.getMaster().getName(), "?" + plain(inst.getName()))) for inst in found]
        if names != expected:
            first = next((i for i, (a, b) in enumerate(zip(names, expected)) if a != b), min(len(names), len(expected)))
            problems.append("%s edge differs at position %d: %s in place of %s (%d pads, table %d)"
                            % (edge, first, names[first] if first < len(names) else "nothing",
                               expected[first] if first < len(expected) else "nothing", len(names), len(expected)))
        for left, right in zip(found, found[1:]):
            supply = {left.getMaster().getType(), right.getMaster().getType()} & {"PAD_POWER"}
            gap = (along(right) - (left.getBBox().xMax() if edge in ("south", "north") else left.getBBox().yMax()))
            if supply and gap <= 0:
                problems.append("%s abuts %s" % (plain(left.getName()), plain(right.getName())))
    corners = sum(1 for inst in insts if inst.getMaster().getName() == "sg13g2_Corner")
    if corners != 4:
        problems.append("%d corner cells" % corners)
    report("pads", not problems, "; ".join(problems) or "%d pads in table order, fillers beside every supply pad"
           % sum(len(v) for v in pinout.values()))

    # Routing layers, in the flow and in the database
    problems = []
    for name in sorted(os.listdir(args.flow)):
        if not name.endswith(".tcl"):
            continue
        for line in open(os.path.join(args.flow, name)):
            for option, low, high in re.findall(r"-(signal|clock)\s+(\w+)-(\w+)", line if "set_routing_layers" in line else ""):
                if LAYER_ORDER.index(high) > LAYER_ORDER.index(SIGNAL_TOP_LAYER):
                    problems.append("%s routes %s nets up to %s" % (name, option, high))
    limits = open(args.limits).read()
    for key, value in (("top_layer", SIGNAL_TOP_LAYER), ("top_supply_layer", "TopMetal2")):
        if not re.search(r'^%s\s*=\s*"%s"' % (key, value), limits, re.M):
            problems.append("%s in %s is not %s" % (key, args.limits, value))
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        for layer in LAYER_ORDER[LAYER_ORDER.index(SIGNAL_TOP_LAYER) + 1:]:
            if any(shape_layer == layer for shape_layer in wire_layers(net.getWire())):
                problems.append("signal net %s on %s" % (plain(net.getName()), layer))
    for supply in ("VDD", "VSS"):
        net = block.findNet(supply)
        layers = set()
        for swire in net.getSWires() if net else []:
            for box in swire.getWires():
                if not box.isVia() and max(box.xMax() - box.xMin(), box.yMax() - box.yMin()) > 50 * dbu:
                    layers.add(box.getTechLayer().getName())
        if not GRID_LAYERS <= layers or not layers <= STRAP_LAYERS:
            problems.append("%s straps on %s" % (supply, ", ".join(sorted(layers)) or "nothing"))
    report("routing layers", not problems, "; ".join(problems) or
           "signals up to %s, grid straps on %s" % (SIGNAL_TOP_LAYER, ", ".join(sorted(STRAP_LAYERS))))

    # Scan chains
    check_chains(block, args.chains)

    print("%s: %s" % ("FAIL" if failures else "PASS", ", ".join(failures) if failures else "floorplan and scan targets met"))
    sys.exit(1 if failures else 0)


def wire_layers(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layers = set()
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return layers
        layer = decoder.getLayer()
        if layer is not None:
            layers.add(layer.getName())


def split_row(block):
    """Centre of the macro row nearest the core centre, where the north and south branches meet."""
    core = block.getCoreArea()
    center_y = (core.yMin() + core.yMax()) // 2
    rows = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            key = (box.yMin(), box.yMax())
            rows[key] = rows.get(key, 0) + box.xMax() - box.xMin()
    centres = [(low + high) // 2 for (low, high), width in rows.items() if width > (core.xMax() - core.xMin()) // 2]
    if not centres:
        return center_y
    return min(centres, key=lambda centre: abs(centre - center_y))


def check_chains(block, path):
    problems = []
    chains = []
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            chains.append({"scan_in": words[3], "scan_out": words[5], "items": []})
        elif words[0] == "lockup":
            chains[-1]["items"].append(("lockup", words[1], None, None, False))
        elif words[0] != "end":
            chains[-1]["items"].append(("cell", words[1], words[3], words[2], words[-1] == "falling"))

    names = {plain(inst.getName()): inst for inst in block.getInsts()}
    scan_cells = {plain(inst.getName()) for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf")}
    listed = [item[1] for chain in chains for item in chain["items"] if item[0] == "cell"]
    lengths = [sum(1 for item in chain["items"] if item[0] == "cell") for chain in chains]
    if len(chains) != CHAIN_COUNT:
        problems.append("%d chains" % len(chains))
    if lengths and max(lengths) > min(lengths) * (1 + CHAIN_SPREAD):
        problems.append("lengths %d to %d differ by more than %.0f%%" % (min(lengths), max(lengths), 100 * CHAIN_SPREAD))
    if len(set(listed)) != len(listed):
        problems.append("%d cells listed twice" % (len(listed) - len(set(listed))))
    missing = scan_cells - set(listed)
    if missing:
        problems.append("%d scan cells on no chain, such as %s" % (len(missing), sorted(missing)[0]))

    core = block.getCoreArea()
    center_x = (core.xMin() + core.xMax()) // 2
    center_y = split_row(block)
    lockups = 0
    for number, chain in enumerate(chains):
        if number < CHAIN_COUNT and (chain["scan_in"], chain["scan_out"]) != (SCAN_INS[number], SCAN_OUTS[number]):
            problems.append("chain %d runs %s to %s" % (number, chain["scan_in"], chain["scan_out"]))
        pad = pad_behind(block, chain["scan_in"])
        expected = pad.findITerm("p2c").getNet() if pad else None
        previous = None
        previous_branch = None
        previous_step = None
        lockup_seen = False
        for kind, name, branch, root, falling in chain["items"]:
            inst = names.get(name)
            if inst is None:
                problems.append("chain %d: no instance %s" % (number, name))
                break
            if kind == "lockup":
                lockups += 1
                gate = inst.findITerm("GATE_N").getNet()
                reset = inst.findITerm("RESET_B").getNet()
                tie = driver(reset) if reset else None
                if inst.findITerm("D").getNet() != expected or previous is None \
                        or gate != previous.findITerm("CLK").getNet() \
                        or tie is None or tie.getInst().getMaster().getName() != "sg13g2_tiehi":
                    problems.append("chain %d: lockup %s is not wired as a lockup after %s"
                                    % (number, name, plain(previous.getName()) if previous else "the scan input"))
                expected = inst.findITerm("Q").getNet()
                lockup_seen = True
                continue
            if inst.findITerm("SCD").getNet() != expected:
                problems.append("chain %d: %s does not follow %s" % (number, name, plain(previous.getName()) if previous else chain["scan_in"]))
                break
            x, y = inst.getLocation()
            quadrant = ("S" if y < center_y else "N") + ("W" if x < center_x else "E")
            if quadrant != branch and min(abs(x - center_x), abs(y - center_y)) > BRANCH_TOLERANCE_UM * block.getDbUnitsPerMicron():
                problems.append("chain %d: %s lies in %s, listed in %s" % (number, name, quadrant, branch))
            half_cycle = previous_step is not None and previous_step == (root, True) and not falling
            if previous is not None and not lockup_seen and not half_cycle:
                if previous.findITerm("CLK").getNet() != inst.findITerm("CLK").getNet() or branch != previous_branch:
                    problems.append("chain %d: no lockup between %s and %s" % (number, plain(previous.getName()), name))
            previous = inst
            previous_branch = branch
            previous_step = (root, falling)
            expected = inst.findITerm("Q").getNet()
            lockup_seen = False
        if previous_step is not None and previous_step[1]:
            problems.append("chain %d ends on a falling-edge cell" % number)
        buffer = find_inst(block, "u_core/u_track/u_scan_out_%d" % number)
        if buffer is None or buffer.findITerm("A").getNet() != expected:
            problems.append("chain %d does not end at u_scan_out_%d" % (number, number))
    report("scan chains", not problems, "; ".join(problems[:4]) + (" (%d problems)" % len(problems) if len(problems) > 4 else "")
           if problems else "%d chains of %d to %d cells, %d lockup latches" % (len(chains), min(lengths), max(lengths), lockups))


if __name__ == "__main__":
    main()
