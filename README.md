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

![Final layout of run route-20: pads, SRAMs, cells by unit and the grid](runs/layout.png)

The design is **not signed off**. Release 1.0 is run route-20, a `make
signoff` from a clean checkout of commit `7c6f2a2` in 186 minutes:
synthesis, placement, the clock tree, repair in all five modes, routing with
no violation and no antenna, the ECO, fill, seal ring, GDS, the hand-off
views and their readback, `signoff run` in all five modes and three
corners, and the project's own checks ([runs/route_20.rst](runs/route_20.rst)).
DRC and LVS are clean on the GDS with seal ring and fill, and clock skew,
scan shift, gate-level BIST, hold-buffer area and the four-state simulation
pass. Setup in func, bist and tap fails at the slow corner (-1.69 ns), as
do a removal check in shift and capture (-0.003 ns), a few slew and
capacitance items, the clock pin slew of five lockup latches, and the
project's IR-drop check on one VSS rail segment. The release is tagged `v1.0` on the commit
that records route-20. `signoff run --release` was not run, since it fails
on any open item. The RTL is frozen at commit `a69c770`, after one batch that registers
the arbiter's wire compare and the pairing unit's sort key ([runs/index.rst](runs/index.rst)).

## Targets and results

Each row names the run that its figure comes from. Runs are listed in
[runs/index.rst](runs/index.rst), and `runs/signoff.csv` holds route-20's
sign-off figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, func, bist and tap, slow corner | 8.333 ns, setup closed | sign-off WNS -1.69 ns, 961 endpoints, TNS -395 ns (fails) | route-20 |
| Shift and capture, slow corner | 40 ns, setup closed | closed, +4.27 ns | route-20 |
| Hold, slow and fast corners | closed in every mode | hold closed in every mode (+0.042 ns worst); removal -0.003 ns in shift and capture, `rst_n` into the reset synchroniser (fails) | route-20 |
| Latency, hit to track | at most 30 cycles, one value | 30 cycles in every run | sign-off bench |
| Pairs extrapolated per crossing | at least 3 where 3 are offered | 3.00 over 163 crossings | sign-off bench, workload |
| Instances | about 32,000 (estimate) | 71,620 logic cells, 9,672 flops, 98,087 placed cells | route-20, CELLS_PER_SL = 12 |
| Starting utilization | 53% unless the pad ring sets the die | 47.1% (pad-limited die), 60.8% once routed | route-12e, route-20 |
| Die | square, set by the pad ring | 2,760 x 2,760 um, core 1,959 x 1,958 um | route-20 |
| Scan chains | 8, lengths within 1% | 8 chains of 1,209 cells, 744 lockup latches, stitched by clock branch | route-20 |
| Scan shift | every chain end to end on the routed netlist | all 8 chains pass on the final database | route-20 |
| Clock insertion and skew | at most 3.5 ns and 0.6 ns | slow 2.73 to 3.19 ns, skew 0.461 ns; typical 0.330 ns; fast 0.239 ns | route-20 |
| Hold buffers | under 8% of cell area | 0.27% | route-20 |
| BIST and TAP | all ten SRAMs pass, clean readout, IDCODE | pass on the final netlist, IDCODE 15A4D0FF | route-20 |
| Static IR drop | 2% per rail at 1.25 times the higher power | func map VDD 19.0 mV, VSS 34.8 mV; shift map VDD 16.0 mV, VSS 31.2 mV; against 24 mV at 1.25 times 310 mW (func, vectorless); VSS fails on one rail segment; sign-off `ir` passes | route-20 |
| Detailed routing | no violation | none, no antenna; sign-off routing and antenna checks pass | route-20 |
| DRC and LVS | clean with seal ring and fill | both clean | route-20 |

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
with DRC and LVS clean. The project's own checks for scan shift, gate-level
BIST, clock insertion and skew, hold-buffer area and IR drop are written
and seen to fail on bad inputs. BIST is seen to fail: a stuck-at bit or a
coupling pair injected into each SRAM in turn is reported through the TAP
as exactly that memory, in the RTL bench and on the routed netlist. The
hand-off views are built and read back by `make signoff`, and `doc/` holds
the pinout, the chain description, the production test and BIST
description with tester tables, and the integration notes, generated from
route-20. CI passes 8 of 8: in 19 minutes alone on this machine, and in
50 minutes at `a69c770` beside two flow runs that held 14 of the 15 cores. No ATPG tool is installed here, so no stuck-at pattern set or
fault coverage exists.

Open items, each with its figure in `signoff/pending`:

- Setup in func, bist and tap: -1.69 ns at sign-off in route-20, after
  -1.37 ns in route-15 and a global route at -1.05 ns in route-19's
  one-session repair, three runs with different fixes (template row copies,
  padded placement, repair of every mode in one session). Route-21
  ([runs/route_21.rst](runs/route_21.rst)) estimated and extracted at
  sign-off's capacitance in every stage and routed at -0.992 ns (TNS
  -70.7 ns) before its ECO, with bank B's candidates into arbiter B's
  history as the worst class (37 logic levels). The RTL freeze of
  `a69c770` registers each candidate's wires in the match cell and the
  pairing unit's sort key, and route-22 ([runs/route_22.rst](runs/route_22.rst))
  took those two classes from -0.63 ns and -0.51 ns to within 0.1 ns at
  global routing, where it stood at -0.75 ns (TNS -10.2 ns). Once routed
  and extracted it reads -2.08 ns (TNS -84.0 ns), and route-23
  ([runs/route_23.rst](runs/route_23.rst)), with slew buffers after the
  global route's repair, reads -2.30 ns (TNS -73.0 ns). In both the worst
  paths lie inside bank B beside template SRAM 1's pin edge: single-strength
  gates drive 60 to 130 fF of detoured wire, and the launching bank register
  is clocked about 0.5 ns after the capturing tile register. Route-22's
  ECO reads -0.97 ns in its own session and -1.285 ns (TNS -77.5 ns, hold
  -0.063 ns) extracted after it: a buffer that the ECO's `repair_design`
  added, sized without a wire estimate, drives 246 fF. Route-22's sign-off
  was running when these records were written.
  The ECO reroutes its patch alone. Guides from a global route detoured
  patch nets around bank B's full gcells in route-21c (-6.37 ns extracted),
  and unlimited-capacity guides did not converge in route-22. The ECO of
  `b320ad1` guides each patch net over its pins' box where that box clears
  every macro, and by the global route over a macro; on route-22's patch it
  went from 9,658 violations to 0 in seven passes. It also holds the clock
  trunk's non-default nets as fixed special wires through its routes, the
  fix for the two trunk nets that route-21c's ECO left open; that is not
  yet through sign-off's routing and LVS checks.
- Removal in shift and capture: -0.003 ns from `rst_n` into the reset
  synchroniser's second stage at the slow corner in route-20. Two delay
  cells ahead of the synchroniser's reset pins (`9b35653`) give +0.19 ns
  on the placement estimate before any hold repair; route-22 has them, not
  yet through sign-off.
- Slew on 13 pins (2.566 ns against 2.507 ns) and capacitance on 4 repair
  buffers (up to 400 fF against 300 fF), from the same nominal wire load.
- Clock pin slew at the typical corner on 5 lockup latch gates (up to
  164.8 ps against 150 ps). The ECO now upsizes the clock drivers of slow
  sinks (`ca725aa`), not yet through sign-off.
- IR drop: VSS 34.8 mV against 24 mV on one rail segment beside the south
  VDD spine, where the grid dropped a VSS strap. The grid of `c23e5b8`
  places that strap on both sides of the spine; route-21 has it but
  stopped before the check.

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
| `make clock-report` | clock insertion, skew and port-register arrivals at every corner |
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
and failed steps. It takes 10 threads for the flow and 4 for the mutants.

The cases in `tests/cases/` are generated by `model/cases.py` and must not be
edited by hand. After a change to `model/`, run `make cases`. The number of
match cells is read from `rtl/sandpiper_pkg.sv`.
