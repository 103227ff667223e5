#!/usr/bin/env python3
# Scan chain tables

import argparse
import collections
import csv
import io
import os
import re
import sys
import textwrap

try:
    import odb
except ImportError:
    # Run again inside OpenROAD, whose Python carries the database bindings
    command = ["openroad", "-no_splash", "-threads", "1", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
    try:
        os.execvp(command[0], command)
    except OSError as error:
        print("chain_table: FAIL: cannot start OpenROAD: %s" % error, flush=True)
        sys.exit(1)

CHAIN_COUNT = 8
QUADRANTS = ["SW", "NW", "NE", "SE"]
HEADER = re.compile(r"^chain (\d+) scan_in (\S+) scan_out (\S+) cells (\d+) lockups (\d+)$")
CELL = re.compile(r"^ +(\d+) (\S+) (\S+) (SW|NW|NE|SE)( falling)?$")
LOCKUP = re.compile(r"^  lockup (\S+) (\S+)$")
TOP_BRANCH = re.compile(r"^clk_(branch|gates)_([a-z]{2})_buf$")
TRACE_DEPTH = 64


def fail(message):
    print("chain_table: FAIL: %s" % message, flush=True)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_chains(path, count):
    """Read the stitching's chain description, refusing every line it cannot place."""
    chains = {}
    chain = None
    seen = {}
    in_header = True
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        where = "%s:%d" % (path, number)
        if in_header and line.startswith("#"):
            continue
        in_header = False
        header = HEADER.match(line)
        if header:
            if chain is not None:
                fail("%s: chain %d has no end line" % (where, chain["number"]))
            index = int(header.group(1))
            if index in chains:
                fail("%s: chain %d given twice" % (where, index))
            chain = {"number": index, "scan_in": header.group(2), "scan_out": header.group(3),
                     "cells_listed": int(header.group(4)), "lockups_listed": int(header.group(5)), "items": [], "cells_read": 0}
            chains[index] = chain
            continue
        if chain is None:
            fail("%s: cannot read line outside a chain: %r" % (where, line))
        if line == "end":
            cells = [item for item in chain["items"] if item["kind"] == "scan"]
            lockups = len(chain["items"]) - len(cells)
            if len(cells) != chain["cells_listed"] or lockups != chain["lockups_listed"]:
                fail("%s: chain %d lists %d cells and %d lockups, its header says %d and %d"
                     % (where, chain["number"], len(cells), lockups, chain["cells_listed"], chain["lockups_listed"]))
            if not cells or chain["items"][-1]["kind"] != "scan":
                fail("%s: chain %d does not end on a scan cell" % (where, chain["number"]))
            chain = None
            continue
        cell = CELL.match(line)
        lockup = LOCKUP.match(line)
        if cell:
            position = int(cell.group(1))
            chain["cells_read"] += 1
            if position != chain["cells_read"]:
                fail("%s: chain %d jumps to position %d, expected %d" % (where, chain["number"], position, chain["cells_read"]))
            item = {"kind": "scan", "position": position, "name": cell.group(2), "clock": cell.group(3),
                    "quadrant": cell.group(4), "falling": bool(cell.group(5))}
        elif lockup:
            if not chain["items"] or chain["items"][-1]["kind"] != "scan":
                fail("%s: lockup %s does not follow a scan cell" % (where, lockup.group(1)))
            previous = chain["items"][-1]
            if lockup.group(2) != previous["clock"]:
                fail("%s: lockup %s is on %s, the cell before it on %s" % (where, lockup.group(1), lockup.group(2), previous["clock"]))
            item = {"kind": "lockup", "position": previous["position"], "name": lockup.group(1), "clock": lockup.group(2),
                    "quadrant": "", "falling": False}
        else:
            fail("%s: cannot read line: %r" % (where, line))
        if item["name"] in seen:
            fail("%s: %s is listed twice, first at line %d" % (where, item["name"], seen[item["name"]]))
        seen[item["name"]] = number
        chain["items"].append(item)
    if chain is not None:
        fail("%s: chain %d has no end line" % (path, chain["number"]))
    missing = [str(index) for index in range(count) if index not in chains]
    extra = sorted(index for index in chains if index >= count)
    if missing or extra:
        fail("%s gives %d chains, expected 0 to %d%s%s" % (path, len(chains), count - 1,
             "; missing %s" % ", ".join(missing) if missing else "",
             "; unexpected %s" % ", ".join(map(str, extra)) if extra else ""))
    return [chains[index] for index in range(count)]


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


class ClockTracer:
    """Follow a clock pin back to its port through buffers, inverters and clock gates."""

    def __init__(self):
        self.cache = {}

    def trace(self, iterm, owner):
        if iterm is None or iterm.getNet() is None:
            fail("%s has no clock net" % owner)
        return self.source(iterm.getNet(), owner, 0)

    def source(self, net, owner, depth):
        key = net.getId()
        if key in self.cache:
            return self.cache[key]
        if depth > TRACE_DEPTH:
            fail("clock of %s is deeper than %d stages" % (owner, TRACE_DEPTH))
        driver = driver_of(net)
        if driver is None:
            fail("clock of %s ends on the undriven net %s" % (owner, plain(net.getName())))
        inst = driver.getInst()
        master = inst.getMaster()
        if master.isPad():
            pad = inst.findITerm("pad")
            bterms = list(pad.getNet().getBTerms()) if pad is not None and pad.getNet() is not None else []
            if len(bterms) != 1:
                fail("clock of %s reaches pad %s without a port" % (owner, inst.getName()))
            result = (bterms[0].getName(), False, "", "")
        elif inst.findITerm("GCLK") is not None:
            root, inverted, branch, _ = self.source(inst.findITerm("CLK").getNet(), owner, depth + 1)
            result = (root, inverted, branch, plain(inst.getName()))
        else:
            inputs = [pin for pin in inst.getITerms() if pin.isInputSignal() and pin.getNet() is not None]
            if len(inputs) != 1:
                fail("clock of %s passes through %s (%s), which has %d inputs"
                     % (owner, plain(inst.getName()), master.getName(), len(inputs)))
            root, inverted, branch, gate = self.source(inputs[0].getNet(), owner, depth + 1)
            top = TOP_BRANCH.match(inst.getName())
            if top:
                branch = "%s_%s" % (top.group(1), top.group(2))
            if "inv" in master.getName():
                inverted = not inverted
            result = (root, inverted, branch, gate)
        self.cache[key] = result
        return result


def describe(chains, block):
    """Add each item's clock branch from the database and check it against the file."""
    names = {plain(inst.getName()): inst for inst in block.getInsts()}
    scan_cells = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf"))
    latches = sum(1 for inst in block.getInsts() if inst.getName().startswith("scan_lockup_")
                  and inst.getMaster().getName() == "sg13g2_dllrq_1")
    listed_cells = sum(chain["cells_listed"] for chain in chains)
    listed_lockups = sum(chain["lockups_listed"] for chain in chains)
    if scan_cells != listed_cells:
        fail("the database has %d scan cells, the chains file %d" % (scan_cells, listed_cells))
    if latches != listed_lockups:
        fail("the database has %d lockup latches, the chains file %d" % (latches, listed_lockups))

    tracer = ClockTracer()
    for chain in chains:
        previous = None
        for item in chain["items"]:
            inst = names.get(item["name"])
            if inst is None:
                fail("chain %d: %s is not in the database" % (chain["number"], item["name"]))
            master = inst.getMaster().getName()
            if item["kind"] == "scan":
                if not master.startswith("sg13g2_sdf"):
                    fail("chain %d: %s is a %s, not a scan cell" % (chain["number"], item["name"], master))
                root, inverted, branch, gate = tracer.trace(inst.findITerm("CLK"), item["name"])
                if inverted != item["falling"]:
                    fail("chain %d: %s is %s in the database and %s in the chains file"
                         % (chain["number"], item["name"], "falling" if inverted else "rising",
                            "falling" if item["falling"] else "rising"))
            else:
                if master != "sg13g2_dllrq_1":
                    fail("chain %d: lockup %s is a %s" % (chain["number"], item["name"], master))
                root, inverted, branch, gate = tracer.trace(inst.findITerm("GATE_N"), item["name"])
                if (root, branch, gate) != (previous["clock"], previous["branch"], previous["gate"]):
                    fail("chain %d: lockup %s is clocked from %s, the cell before it from %s"
                         % (chain["number"], item["name"], branch_label(root, branch, gate),
                            branch_label(previous["clock"], previous["branch"], previous["gate"])))
            if root != item["clock"]:
                fail("chain %d: %s is clocked from %s in the database and %s in the chains file"
                     % (chain["number"], item["name"], root, item["clock"]))
            item["branch"] = branch
            item["gate"] = gate
            if item["kind"] == "scan":
                previous = item


def branch_label(root, branch, gate):
    return "/".join(part for part in (root, branch, gate) if part)


def join_of(before, after):
    if before["clock"] != after["clock"]:
        return "clock"
    if before["branch"] != after["branch"]:
        return "top branch"
    if before["gate"] != after["gate"]:
        return "clock gate"
    return "none"


def summarise(chain):
    items = chain["items"]
    cells = [item for item in items if item["kind"] == "scan"]
    joins = collections.Counter()
    for index, item in enumerate(items):
        if item["kind"] == "lockup":
            joins[join_of(items[index - 1], items[index + 1])] += 1
    quadrants = collections.Counter(item["quadrant"] for item in cells)
    return {
        "cells": len(cells),
        "lockups": len(items) - len(cells),
        "cycles": len(cells) - (1 if cells[0]["falling"] else 0),
        "tck": sum(1 for item in cells if item["clock"] == "tck"),
        "falling": sum(1 for item in cells if item["falling"]),
        "joins": joins,
        "quadrants": quadrants,
        "branches": len({(item["clock"], item["branch"], item["gate"]) for item in cells}),
        "first": cells[0]["name"],
        "last": cells[-1]["name"],
    }


def number(value):
    return "{:,}".format(value)


def csv_rows(rows):
    text = io.StringIO()
    csv.writer(text, lineterminator="\n").writerows(rows)
    return "\n".join("   " + line for line in text.getvalue().splitlines())


def write_summary(path, chains, sources, run, order_path):
    summaries = [summarise(chain) for chain in chains]
    tck_chains = [str(chain["number"]) for chain, summary in zip(chains, summaries) if summary["tck"]]
    same_branch = sum(summary["joins"]["none"] for summary in summaries)

    lengths = []
    joins = []
    ends = []
    for chain, summary in zip(chains, summaries):
        lengths.append([chain["number"], "``%s``" % chain["scan_in"], "``%s``" % chain["scan_out"],
                        number(summary["cells"]), number(summary["cycles"]), summary["lockups"],
                        summary["tck"], summary["falling"], summary["branches"]])
        joins.append([chain["number"], summary["lockups"], summary["joins"]["clock"], summary["joins"]["top branch"],
                      summary["joins"]["clock gate"]] + [summary["quadrants"][quadrant] for quadrant in QUADRANTS])
        ends.append([chain["number"], "``%s``" % summary["first"], "``%s``" % summary["last"]])

    tck_note = ("The TAP's ``tck`` cells come first in chain %s, with the falling-edge cells ahead."
                % ", ".join(tck_chains)
                if tck_chains else "No chain holds ``tck`` cells.")
    intro = textwrap.fill(
        "The chip has %d scan chains with %s scan cells and %s lockup latches (``sg13g2_dllrq_1``). "
        "You shift every chain from its scan input on a hit port to its scan output on a track port "
        "with ``test_mode`` and ``scan_en`` high. %s A chain whose first cell captures on the falling edge "
        "of its clock shifts in one cycle fewer than its length, which the shift cycles below already "
        "take into account." % (len(chains), number(sum(summary["cells"] for summary in summaries)),
                                number(sum(summary["lockups"] for summary in summaries)), tck_note), 76)
    same_note = ("\n%d lockup latches sit between two cells that the final database puts on\nthe same branch.\n"
                 % same_branch if same_branch else "")
    text = """.. Generated by scripts/chain_table.py from {chains_file} and {database} ({run}). Do not edit.

Scan chains
===========

{intro}

.. csv-table::
   :header: "Chain", "Scan in", "Scan out", "Cells", "Shift cycles", "Lockups", "tck cells", "Falling-edge cells", "Clock branches"

{lengths}

Lockup latches
--------------

Each lockup latch is clocked by the cell before it and hands the data to a
cell on another branch of the clock tree. The branches are traced in the
final database from every clock pin back to its port. A latch joins either
the other clock (``tck`` to ``clk``), another top branch of the tree (the
free registers or the clock gates of a core quadrant, eight branch buffers
in all), or another clock gate under the same top branch. The cells per
quadrant are counted as the stitching placed them, after global placement.

.. csv-table::
   :header: "Chain", "Lockups", "Other clock", "Other top branch", "Other clock gate", "Cells SW", "Cells NW", "Cells NE", "Cells SE"

{joins}
{same_note}
Chain ends
----------

.. csv-table::
   :header: "Chain", "First cell", "Last cell"

{ends}

Cell order
----------

``{order}`` lists every chain from its scan input to its scan output, one
row per scan cell or lockup latch.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Column
     - Content
   * - ``chain``
     - Chain number, 0 to {last}.
   * - ``position``
     - Position of the scan cell, from 1 at the scan input. A lockup row
       follows the cell whose clock it is on and repeats that cell's
       position.
   * - ``kind``
     - ``scan`` or ``lockup``.
   * - ``instance``
     - Instance name in the netlist, without escapes.
   * - ``clock``
     - Clock port, ``clk`` or ``tck``.
   * - ``edge``
     - ``rise`` or ``fall``, the edge on which the cell captures.
   * - ``branch``
     - Top branch of the ``clk`` tree (``branch_sw`` for free registers,
       ``gates_sw`` for clock gates, and so on per quadrant), empty on
       ``tck``.
   * - ``gate``
     - Nearest clock gate above the cell, empty for a free register.
""".format(chains_file=sources["chains"], database=sources["database"], run=run, intro=intro, lengths=csv_rows(lengths), joins=csv_rows(joins), same_note=same_note,
           ends=csv_rows(ends), order=os.path.basename(order_path), last=len(chains) - 1)
    with open(path, "w") as out:
        out.write(text)
    print("chain_table: wrote %s" % path, flush=True)


def write_order(path, chains, sources, run):
    with open(path, "w") as out:
        out.write("# Generated by scripts/chain_table.py from %s and %s (%s). Do not edit.\n"
                  % (sources["chains"], sources["database"], run))
        out.write("# A lockup row follows the cell whose clock it is on and repeats that cell's position.\n")
        out.write("chain,position,kind,instance,clock,edge,branch,gate\n")
        rows = 0
        for chain in chains:
            for item in chain["items"]:
                out.write("%d,%d,%s,%s,%s,%s,%s,%s\n" % (
                    chain["number"], item["position"], item["kind"], item["name"], item["clock"],
                    "fall" if item["falling"] else "rise", item["branch"], item["gate"]))
                rows += 1
    print("chain_table: wrote %s (%d rows)" % (path, rows), flush=True)


def main():
    parser = argparse.ArgumentParser(description="Write the scan chain summary and cell order.")
    parser.add_argument("--chains", required=True, help="chains.txt written by the stitching")
    parser.add_argument("--odb", required=True, help="the final database of the same run")
    parser.add_argument("--run", required=True, help="the run that made both, for the files' first line")
    parser.add_argument("--count", type=int, default=CHAIN_COUNT)
    parser.add_argument("--summary", default="doc/chains.rst")
    parser.add_argument("--order", default="doc/chain_order.csv")
    args = parser.parse_args()
    if not args.run.strip():
        fail("name the run that made %s with --run" % args.odb)
    for path in (args.chains, args.odb):
        if not os.path.isfile(path):
            fail("%s does not exist" % path)

    # Read the chains file
    print("chain_table: reading %s" % args.chains, flush=True)
    chains = read_chains(args.chains, args.count)
    print("chain_table: %d chains, %d cells, %d lockups" % (len(chains), sum(c["cells_listed"] for c in chains),
                                                             sum(c["lockups_listed"] for c in chains)), flush=True)
    for item in (item for chain in chains for item in chain["items"]):
        if "," in item["name"]:
            fail("instance %s holds a comma, which the order file cannot carry" % item["name"])

    # Trace every clock pin in the database
    print("chain_table: reading %s" % args.odb, flush=True)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail("%s holds no block" % args.odb)
    describe(chains, db.getChip().getBlock())
    print("chain_table: clock branches traced for every cell and latch", flush=True)

    sources = {"chains": os.path.basename(args.chains), "database": os.path.basename(args.odb)}
    write_summary(args.summary, chains, sources, args.run, args.order)
    write_order(args.order, chains, sources, args.run)


if __name__ == "__main__":
    main()
