# UplandSandpiper-TF

UplandSandpiper-TF is the trigger chip of one drift-tube chamber sector. It
takes one hit word per superlayer in every 40 MHz bunch crossing, finds
four-layer segments in each superlayer with banks of match cells, pairs inner
and outer segments, projects each pair into the next chamber and matches it
against the segments that the neighbouring chip sends over the backplane. One
track word leaves the chip per crossing, exactly 30 core cycles after the hit
that completed it. The chip is built in IHP SG13G2 at 120 MHz as one flat
block, `sandpiper`, with its pad ring (92 pads), ten SRAM macros, full scan in
eight chains, a March C- memory BIST and an IEEE 1149.1 TAP.

![Final layout of run route-38: pads, SRAMs, cells by unit and the grid](runs/layout.png)

The design is **signed off**. Route-38, a `make signoff` of commit `af3f2ee`
from an empty build folder ([runs/route_38.rst](runs/route_38.rst)), ends
with **SIGNOFF PASS** (30 checks passed, four with nothing to judge), its
DRC with the kit's extra rules, which hold the slit rules of wide metal,
beside the main ones. The project's own checks pass on its final database:
clock insertion and skew, scan shift through all eight chains, gate-level
BIST, hold-buffer area, IR drop and the four-state simulation. Its
placement and routing are those of route-33 and route-37
([runs/route_37.rst](runs/route_37.rst)): only the VDD pad joins outside
the core ring changed. The RTL is frozen at commit `581e21f`
([runs/index.rst](runs/index.rst)). Release 1.0 was route-20, tagged
`v1.0`, with setup open. `signoff run --release` was not run on route-38;
the command's help says that a release run leaves the extra rules out
above 10,000 cells.

Setup closed through useful skew in the ECO (`flow/eco_skew.tcl`,
[runs/route_35.rst](runs/route_35.rst)): eighteen stage-1 compare registers
of bank B get a buffer or delay cell at their clock pin, within a cap on
their insertion, and the three scan inputs that the later clock leaves
short of hold get delay cells of their own. The finish stage then steps
down the clock cell of any such register that lies over the skew limit
once routed (one in route-37 and route-38).

## Targets and results

Each row names the run that its figure comes from. Runs are listed in
[runs/index.rst](runs/index.rst), and `runs/signoff.csv` holds the sign-off
figures that the record check compares.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, func, bist and tap, slow corner | 8.333 ns, setup closed | closed, sign-off WNS +0.018 ns (route-34 -0.334 ns) | route-38 |
| Shift and capture, slow corner | 40 ns, setup closed | closed, +4.24 ns | route-38 |
| Hold, slow and fast corners | closed in every mode | closed, worst +0.042 ns at the fast corner | route-38 |
| Latency, hit to track | at most 30 cycles, one value | 30 cycles in every run | sign-off bench |
| Pairs extrapolated per crossing | at least 3 where 3 are offered | 3.00 over 163 crossings | sign-off bench, workload |
| Instances | about 32,000 (estimate) | 73,862 logic cells, 10,386 flops, 101,235 placed cells | route-33, CELLS_PER_SL = 12 |
| Starting utilization | 53% unless the pad ring sets the die | 47.1% (pad-limited die), 60.8% once routed | route-12e, route-20 |
| Die | square, set by the pad ring | 2,760 x 2,760 um, core 1,959 x 1,958 um | route-20 |
| Scan chains | 8, lengths within 1% | 8 chains of 1,298 or 1,299 cells, 746 lockup latches, stitched by clock branch | route-33 |
| Scan shift | every chain end to end on the routed netlist | all 8 chains pass on the final database, after a zero flush | route-38 |
| Clock insertion and skew | at most 3.5 ns and 0.6 ns | slow registers 2.805 to 3.367 ns, skew 0.562 ns; SRAM clock pins 2.62 to 2.74 ns; typical skew 0.358 ns, fast 0.240 ns (route-36: 0.605 ns, failed) | route-38 |
| Hold buffers | under 8% of cell area | 0.24% | route-38 |
| BIST and TAP | all ten SRAMs pass, clean readout, IDCODE | pass on the final netlist, IDCODE 15A4D997 | route-38 |
| Static IR drop | 2% per rail at 1.25 times the higher power | func map VDD 11.7 mV, VSS 14.3 mV; shift map VDD 11.3 mV, VSS 11.8 mV; against 24 mV; sign-off `ir` passes | route-38 |
| Detailed routing | no violation | none, no antenna; sign-off routing and antenna checks pass | route-38 |
| DRC and LVS | clean with seal ring and fill | both clean; DRC runs the kit's main and extra rules (863 rules and density, 1 h 40 min) | route-38 |

The chip is about 2.1 times the planned instance count. The first synthesis
set the number of match cells per superlayer to 12, the lowest allowed, and
the record [runs/first_synthesis.rst](runs/first_synthesis.rst) explains where
the cells go.

## What is closed and what is open

Closed: the specification (`doc/`), the reference model and its cases, the
whole RTL at full size (frozen), the self-checking testbench (twelve runs,
all passing in the sign-off command's bench check), mutants and coverage,
the four-state simulation, constraints for the five modes with crossing
entries for sign-off, synthesis, the floorplan with the pad ring and macros,
the power grid, scan replacement and stitching, placement, the clock tree,
repair in every mode, global and detailed routing, fill, seal ring and GDS,
with DRC (main and extra rules) and LVS clean in route-38. The project's own checks for scan shift, gate-level
BIST, clock insertion and skew, hold-buffer area and IR drop are written
and seen to fail on bad inputs. BIST is seen to fail: a stuck-at bit or a
coupling pair injected into each SRAM in turn is reported through the TAP
as exactly that memory, in the RTL bench and on the routed netlist. The
hand-off views are built and read back by `make signoff`, and `doc/` holds
the pinout, the chain description, the production test and BIST
description with tester tables, and the integration notes. The pinout
comes from route-20, the chain description and tester tables from
route-33 (the ECO leaves the chains' order as it was). CI passes 8 of 8:
in 19 minutes alone on this machine, in 23 minutes at `4632127` with 3
threads beside route-33, and in 31 minutes at `37ec0ed` with 2 threads
beside route-36's ECO, and in 29 minutes at `af3f2ee` with 6 threads
beside route-38's sign-off. No ATPG tool is
installed here, so no stuck-at pattern set or fault coverage exists.

Open items (sign-off passes, so `signoff/pending` is removed):

- Setup closes with little margin: +0.018 ns at sign-off in func, bist and
  tap at the slow corner, on a path that leaves a delayed register (tile 0
  of bank B, `stage1_residual[18]` to `stage2_late[1]`).
- The ECO caps a delayed register's insertion on its own timing, before
  its clock cells are legalized and routed, and the finish stage can step
  down only an `sg13g2_dlygate4sd2_1` afterwards, since the other cells of
  the ladder have other footprints. A register that lands over the limit
  behind another cell is reported (FLW-0117) and left to the clock report.
- The IDCODE's manufacturer field (`0x4CB`, bank 10, code 0x4B of the
  compressed JEP106 form) is a form that IEEE 1149.1 allows, not a code
  assigned to the part's owner, which must replace it before the part is
  identified on a board.
- The kit's extra rules, which hold the slit rules of wide metal, run in
  sign-off's DRC because the configuration asks for them; the command's
  help says that a `--release` run leaves them out above 10,000 cells, so
  a release run alone would not show a slit violation.
- The ECO's reroute ends with one Metal2 spacing violation against its held
  copy of a clock trunk's via patch, which is drawn wider than the router's
  own; sign-off's routing, DRC and LVS checks, which read the real trunk,
  pass. See [runs/route_35.rst](runs/route_35.rst).

Closed in this round: each VDD pad joins its spine or the outer ring by a
30 um TopMetal2 band across the middle of its pin, within the kit's slit
rule Slt.c.TM2, and sign-off's DRC runs the kit's extra rules
([runs/route_38.rst](runs/route_38.rst)).

## Using the repository

You need the `signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout, the IHP SG13G2 PDK in `$PDK_ROOT/ihp-sg13g2`, and
Python 3 with pytest.

| Command | What it does |
|---|---|
| `make cases` | regenerates `tests/cases/*.hex` from the reference model |
| `make bench` | builds the testbench with Verilator and runs all twelve runs |
| `make synth` | synthesis with OpenROAD-flow-scripts into `build/synth/` |
| `make dplace` | floorplan, scan, grid, placement, stitching and detailed placement into `build/pnr/` |
| `make place-timing` | placed timing in func at the slow corner |
| `make check-floorplan` | holds the placed database to the floorplan and scan targets |
| `make cts repair groute route eco gds` | clock tree, repair in every mode, global and detailed routing, ECO, fill, seal ring and GDS |
| `make views` | hand-off views (GDS, abstract, timing models and parasitics at three corners, netlist with and without supply pins, DEF, mode SDCs) |
| `make read-views` | reads every view back with OpenROAD or KLayout; part of `make signoff` |
| `make clock-report` | clock insertion of registers and SRAM clock pins, skew and port-register arrivals at every corner |
| `make scan-shift gate-bist hold-area ir-drop` | the project's checks on the final database (`CHECK_DB=` names another); `gate-bist` runs a healthy March and two with an injected SRAM fault |
| `make signoff` | everything above, then `signoff run` and the project's checks |
| `scripts/fourstate.sh` | four-state Icarus simulation after reset |
| `make layout-png LAYOUT_DB= LAYOUT_PNG=` | layout picture: pads, macros, cells by unit and the grid |
| `make pinout-table chain-table DOC_RUN=` | regenerates `doc/pinout.rst`, `doc/chains.rst` and `doc/chain_order.csv` from a database |
| `scripts/tester_tables.py` | regenerates the tester tables in `doc/tester/` |
| `make ci` | the landing checks, as `.ci/run` calls them |

Each stage reruns only when the content of its inputs changes. `build/` is
meant to be a link to a cache folder outside the checkout.

The test command is `.ci/run`. It runs the model checks, the check that the
committed cases equal the model's output, the four-state simulation,
`signoff run signoff/sandpiper.toml --only lock,design,bench`, then mutants and
coverage beside the flow through global placement, scan stitching and
legalization, `signoff run --early` on that database and the floorplan and
scan check on it (`make check-floorplan`), and ends with a line of passed
and failed steps. It takes 10 threads for the flow and 4 for the mutants,
unless `THREADS` and `MUTANT_THREADS` say otherwise.

The cases in `tests/cases/` are generated by `model/cases.py` and must not be
edited by hand. After a change to `model/`, run `make cases`. The number of
match cells is read from `rtl/sandpiper_pkg.sv`.
