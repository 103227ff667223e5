#!/usr/bin/env python3
# Pinout table

import argparse
import csv
import io
import os
import re
import sys

try:
    import odb
except ImportError:
    # Run again inside OpenROAD, whose Python carries the database bindings
    command = ["openroad", "-no_splash", "-threads", "1", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
    try:
        os.execvp(command[0], command)
    except OSError as error:
        print("pinout_table: FAIL: cannot start OpenROAD: %s" % error, flush=True)
        sys.exit(1)

PAD_COUNT = 92
EDGES = ["south", "west", "north", "east"]
ENTRY = re.compile(r"^[A-Za-z_][A-Za-z0-9_]*(\[[0-9]+\])?$")
SUPPLY_ROLES = {"VDD": "core supply", "VSS": "core ground", "IOVDD": "I/O supply", "IOVSS": "I/O ground"}
SIGNAL_MASTERS = {
    "sg13g2_IOPadIn": ("in", ""),
    "sg13g2_IOPadOut16mA": ("out", "16 mA"),
    "sg13g2_IOPadTriOut4mA": ("out, tri-state", "4 mA"),
}
TEST_ROLES = {
    "clk": "scan clock",
    "rst_n": "core reset, applied directly",
    "test_mode": "scan test select",
    "scan_en": "scan enable",
    "tck": "TAP clock, scan clock",
    "tms": "TAP mode select",
    "tdi": "TAP data in",
    "tdo": "TAP data out",
    "trst_n": "TAP reset",
}


def fail(message):
    print("pinout_table: FAIL: %s" % message, flush=True)
    sys.exit(1)


def tcl_words(text, where):
    """Split a Tcl list into words and brace groups, with comment lines removed."""
    lines = [line for line in text.splitlines() if not line.lstrip().startswith("#")]
    text = "\n".join(lines)
    words = []
    position = 0
    while position < len(text):
        char = text[position]
        if char.isspace():
            position += 1
        elif char == "{":
            depth = 1
            end = position + 1
            while end < len(text) and depth:
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
            if depth:
                fail("unbalanced braces in %s" % where)
            words.append(("group", text[position + 1:end - 1]))
            position = end
        elif char in '}"$;':
            fail("unexpected '%s' in %s" % (char, where))
        else:
            end = position
            while end < len(text) and not text[end].isspace() and text[end] not in "{}":
                end += 1
            words.append(("word", text[position:end]))
            position = end
    return words


def tcl_variable(text, variable, path):
    """Return the brace body of 'set variable { ... }'."""
    matches = list(re.finditer(r"^set\s+%s\s+\{" % re.escape(variable), text, re.M))
    if len(matches) != 1:
        fail("%s sets %s %d times, expected once" % (path, variable, len(matches)))
    depth = 1
    position = matches[0].end()
    while position < len(text) and depth:
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        position += 1
    if depth:
        fail("unbalanced braces after 'set %s' in %s" % (variable, path))
    return text[matches[0].end():position - 1]


def read_pad_table(path):
    text = open(path).read()
    where = "pad_order of %s" % path
    words = tcl_words(tcl_variable(text, "pad_order", path), where)
    if len(words) % 2:
        fail("%s is not a list of edge and pad list pairs" % where)
    table = {}
    for (kind, edge), (group, body) in zip(words[0::2], words[1::2]):
        if kind != "word" or group != "group":
            fail("%s: expected an edge name and a braced pad list near '%s'" % (where, edge))
        if edge not in EDGES:
            fail("%s: unknown edge '%s'" % (where, edge))
        if edge in table:
            fail("%s: edge %s given twice" % (where, edge))
        entries = []
        for entry_kind, entry in tcl_words(body, "%s edge %s" % (where, edge)):
            if entry_kind != "word" or not ENTRY.match(entry):
                fail("%s edge %s: cannot read entry '%s'" % (where, edge, entry.strip()))
            entries.append(entry)
        table[edge] = entries
    missing = [edge for edge in EDGES if edge not in table]
    if missing:
        fail("%s has no %s edge" % (where, ", ".join(missing)))

    masters = {}
    words = tcl_words(tcl_variable(text, "supply_masters", path), "supply_masters of %s" % path)
    if len(words) % 2 or any(kind != "word" for kind, _ in words):
        fail("supply_masters of %s is not a list of name and master pairs" % path)
    for (_, name), (_, master) in zip(words[0::2], words[1::2]):
        masters[name] = master
    if set(masters) != set(SUPPLY_ROLES):
        fail("supply_masters of %s names %s, expected %s" % (path, sorted(masters), sorted(SUPPLY_ROLES)))
    return table, masters


def read_scan_ports(path):
    text = open(path).read()
    ports = {}
    for variable in ("scan_ins", "scan_outs"):
        words = tcl_words(tcl_variable(text, variable, path), "%s of %s" % (variable, path))
        if any(kind != "word" for kind, _ in words):
            fail("%s of %s is not a plain list" % (variable, path))
        ports[variable] = [word for _, word in words]
    if len(ports["scan_ins"]) != len(ports["scan_outs"]):
        fail("%s gives %d scan inputs and %d scan outputs" % (path, len(ports["scan_ins"]), len(ports["scan_outs"])))
    return ports


def check_table(table, masters):
    total = sum(len(entries) for entries in table.values())
    if total != PAD_COUNT:
        fail("the pad table gives %d pads, expected %d (%s)"
             % (total, PAD_COUNT, ", ".join("%s %d" % (edge, len(table[edge])) for edge in EDGES)))
    seen = {}
    twice = []
    for edge in EDGES:
        for number, entry in enumerate(table[edge], 1):
            if entry in masters:
                continue
            if entry in seen:
                twice.append("%s at %s %d and %s %d" % (entry, seen[entry][0], seen[entry][1], edge, number))
            seen[entry] = (edge, number)
    if twice:
        fail("the pad table gives a pad twice: %s" % "; ".join(twice))
    return set(seen)


def read_placed_pads(path, masters):
    print("pinout_table: reading %s" % path, flush=True)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail("%s holds no block" % path)
    block = chip.getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    kind_of = {master: kind for kind, master in masters.items()}
    placed = {edge: [] for edge in EDGES}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isPad() or master.getType() == "PAD_SPACER":
            continue
        name = master.getName()
        if name in kind_of:
            signal = kind_of[name]
        elif name in SIGNAL_MASTERS:
            pin = inst.findITerm("pad")
            bterms = list(pin.getNet().getBTerms()) if pin is not None and pin.getNet() is not None else []
            if len(bterms) != 1:
                fail("pad %s reaches %d ports" % (inst.getName(), len(bterms)))
            signal = bterms[0].getName()
        else:
            fail("pad %s is a %s, which the table does not describe" % (inst.getName(), name))
        box = inst.getBBox()
        if box.yMax() <= core.yMin():
            edge, along = "south", box.xMin()
        elif box.yMin() >= core.yMax():
            edge, along = "north", box.xMin()
        elif box.xMax() <= core.xMin():
            edge, along = "west", box.yMin()
        elif box.xMin() >= core.xMax():
            edge, along = "east", box.yMin()
        else:
            fail("pad %s lies inside the core" % inst.getName())
        bond = block.findInst("IO_BOND_" + inst.getName())
        if bond is None:
            fail("pad %s has no bond pad IO_BOND_%s" % (inst.getName(), inst.getName()))
        bond_box = bond.getBBox()
        centre = ((bond_box.xMin() + bond_box.xMax()) / 2.0 / dbu, (bond_box.yMin() + bond_box.yMax()) / 2.0 / dbu)
        placed[edge].append((along, signal, name, centre))
    signals = {bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
    die = block.getDieArea()
    die_size = "{:,.0f} x {:,.0f} um".format(die.dx() / dbu, die.dy() / dbu)
    return {edge: sorted(pads) for edge, pads in placed.items()}, signals, die_size


def compare(table, placed, signals, listed, path):
    for edge in EDGES:
        names = [signal for _, signal, _, _ in placed[edge]]
        if names != table[edge]:
            first = next((i for i, (a, b) in enumerate(zip(names, table[edge])) if a != b), min(len(names), len(table[edge])))
            fail("%s does not follow the pad table on the %s edge at pad %d: %s placed, %s in the table (%d placed, %d listed)"
                 % (path, edge, first + 1, names[first] if first < len(names) else "nothing",
                    table[edge][first] if first < len(table[edge]) else "nothing", len(names), len(table[edge])))
    unlisted = sorted(signals - listed)
    if unlisted:
        fail("ports without a pad in the table: %s" % ", ".join(unlisted))


def test_role(signal, scan):
    if signal in scan["scan_ins"]:
        return "scan in %d" % scan["scan_ins"].index(signal)
    if signal in scan["scan_outs"]:
        return "scan out %d" % scan["scan_outs"].index(signal)
    return TEST_ROLES.get(signal, "")


def write_table(path, table, placed, scan, sources, run, die_size):
    rows = io.StringIO()
    writer = csv.writer(rows, lineterminator="\n")
    for edge in EDGES:
        for number, (_, signal, master, (x, y)) in enumerate(placed[edge], 1):
            if signal in SUPPLY_ROLES:
                direction, drive, label = SUPPLY_ROLES[signal], "", signal
            else:
                direction, drive = SIGNAL_MASTERS[master]
                label = "``%s``" % signal
            writer.writerow([edge, number, "%.1f" % x, "%.1f" % y, "``%s``" % master, label, direction, drive,
                             test_role(signal, scan)])

    counts = []
    for edge in EDGES:
        kinds = [signal if signal in SUPPLY_ROLES else "signal" for signal in table[edge]]
        counts.append("   %s, %d, %d, %d, %d" % (edge, len(kinds), kinds.count("signal"),
                                                   kinds.count("VDD") + kinds.count("VSS"),
                                                   kinds.count("IOVDD") + kinds.count("IOVSS")))

    text = """.. Generated by scripts/pinout_table.py from {pinout} and the placed pads of {database} ({run}). Do not edit.

Pinout
======

The chip has {count} pads, placed in the order of the flow's pad table
(``{pinout}``). South and north rows are numbered from west to east, west
and east rows from south to north. Positions are the centres of the bond
pads (``bondpad_70x70``) in um from the lower left corner of the die
({die_size}). Each row is closed by ``sg13g2_Corner`` cells and I/O
fillers. The test functions are those of test mode (``test_mode`` high).

.. csv-table::
   :header: "Side", "Pads", "Signals", "VDD, VSS", "IOVDD, IOVSS"
   :widths: 20 20 20 20 20

{counts}

.. csv-table::
   :header: "Side", "No.", "x (um)", "y (um)", "Pad cell", "Signal", "Direction", "Drive", "Test function"
   :widths: 8 5 8 8 22 14 12 7 16

{rows}
""".format(pinout=sources["pinout"], database=sources["database"], run=run, count=PAD_COUNT, die_size=die_size,
           counts="\n".join(counts), rows="\n".join("   " + line for line in rows.getvalue().splitlines()))
    with open(path, "w") as out:
        out.write(text)
    print("pinout_table: wrote %s (%d pads)" % (path, sum(len(pads) for pads in placed.values())), flush=True)


def main():
    parser = argparse.ArgumentParser(description="Write the pinout table from the pad table and the placed pads.")
    parser.add_argument("--pinout", default="flow/pinout.tcl")
    parser.add_argument("--stitch", default="flow/scan_stitch.tcl", help="the stitching script, for the scan ports")
    parser.add_argument("--odb", required=True, help="a database with the pad ring placed")
    parser.add_argument("--run", required=True, help="the run that made the database, for the file's first line")
    parser.add_argument("--out", default="doc/pinout.rst")
    args = parser.parse_args()
    if not args.run.strip():
        fail("name the run that made %s with --run" % args.odb)
    for path in (args.pinout, args.stitch, args.odb):
        if not os.path.isfile(path):
            fail("%s does not exist" % path)

    # Read the pad table
    print("pinout_table: reading %s" % args.pinout, flush=True)
    table, masters = read_pad_table(args.pinout)
    listed = check_table(table, masters)
    scan = read_scan_ports(args.stitch)
    for port in scan["scan_ins"] + scan["scan_outs"] + list(TEST_ROLES):
        if port not in listed:
            fail("test port %s is not in the pad table" % port)
    print("pinout_table: %d pads in the table, %d signals" % (PAD_COUNT, len(listed)), flush=True)

    # Match the placed pads to the table
    placed, signals, die_size = read_placed_pads(args.odb, masters)
    compare(table, placed, signals, listed, args.odb)
    print("pinout_table: placed pads follow the table on every edge", flush=True)

    sources = {"pinout": args.pinout, "database": os.path.basename(args.odb)}
    write_table(args.out, table, placed, scan, sources, args.run, die_size)


if __name__ == "__main__":
    main()
