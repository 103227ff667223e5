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

![Routed layout, run route-15](runs/layout.png)

The design is **not signed off**. Run route-15 built everything from a
clean checkout of commit `4baff53` with `make signoff`: synthesis, routing
with no violation and no antenna, the ECO, fill, seal ring, GDS, the
hand-off views and `signoff run` in all five modes and three corners,
followed by the project's own checks. The sign-off verdict and each miss
are in [runs/route_15.rst](runs/route_15.rst), and its figures are the
latest signed-off figures below. The fixes that followed have been taken
through global routing only (route-18 and route-19). Setup in func, bist and tap
still fails at the slow corner (-1.37 ns), as do hold in shift and capture
(-0.12 ns), pin slew and capacitance, Metal2 coverage in four 800 um
windows (M2Fil.h), and the project's clock skew check at the slow corner
(0.716 ns against 0.6 ns). LVS, routing, antennas, the sign-off clock
check, the grid and IR drop pass. The RTL is frozen at commit `9f42267`.

## Targets and results

Each row names the run that its figure comes from. Runs are listed in [runs/index.rst](runs/index.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, func, bist and tap, slow corner | 8.333 ns, setup closed | sign-off WNS -1.37 ns, 732 endpoints, TNS -189 ns, after the ECO (-2.66 ns in route-12e) | route-15 |
| Shift and capture, slow corner | 40 ns, setup closed | closed | route-15 |
| Hold, slow and fast corners | closed in every mode | func, bist, tap: closed; shift and capture: -0.12 ns slow (`hit_b[0]` into chain 4), -0.004 ns fast | route-15 |
| Latency, hit to track | at most 30 cycles, one value | 30 cycles in every run | sign-off bench |
| Pairs extrapolated per crossing | at least 3 where 3 are offered | 3.00 over 163 crossings | sign-off bench, workload |
| Instances | about 32,000 (estimate) | 71,620 logic cells, 9,672 flops at the RTL freeze (route-15: 68,901 and 8,988; 91,468 placed) | route-19 synthesis, CELLS_PER_SL = 12 |
| Starting utilization | 53% unless the pad ring sets the die | 47.1% (pad-limited die), 54.6% once placed | route-12e |
| Die | square, set by the pad ring | 2,760 x 2,760 um, core 1,959 x 1,958 um | route-12d |
| Scan chains | 8, lengths within 1% | 8 chains of 1,209 cells, 744 lockup latches, stitched by clock branch (route-15: 1,600) | route-19 stitching |
| Scan shift | every chain end to end on the routed netlist | all 8 chains pass on the final database | route-15 |
| Clock insertion and skew | at most 3.5 ns and 0.6 ns | slow: 2.58 to 3.30 ns, skew 0.716 ns (fails); typical 0.469 ns, fast 0.332 ns; extracted wires | route-15 |
| Hold buffers | under 8% of cell area | 0.11% on the final database | route-15 |
| BIST and TAP | all ten SRAMs pass, clean readout, IDCODE | pass on the final netlist, IDCODE 15A4D0FF | route-15 |
| Static IR drop | 2% per rail at 1.25 times the higher power | func map: VDD 16.0 mV, VSS 22.4 mV; shift map: VDD 15.2 mV, VSS 18.6 mV; each against 24 mV at 1.25 times 297.0 mW, the higher total (func, vectorless; shift 91.3 mW); sign-off `ir` passes | route-15 database, both maps solved after the run |
| Detailed routing | no violation | none, and no antenna after the ECO; sign-off routing check passes | route-15 |
| DRC and LVS | clean with seal ring and fill | DRC: only Metal2 coverage in 4 windows of 800 um (M2Fil.h); LVS: clean | route-15 |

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
repair in every mode, global and detailed routing, fill, seal ring and GDS.
The project's own checks for scan shift, gate-level BIST, clock insertion
and skew, hold-buffer area and IR drop are written and seen to fail on bad
inputs. Design review S4 is closed: a later, better segment cancels an
earlier, worse one that shares a wire, with its pairs (commit `9f42267`).
BIST is seen to fail: a stuck-at bit or a coupling pair injected into each
SRAM in turn is reported through the TAP as exactly that memory, in the RTL
bench and on the routed netlist. The hand-off views are built and read
back by `make signoff`, and `doc/` holds the pinout, the chain
description, the production test and BIST description with tester
tables, and the integration notes. No ATPG tool is installed here, so no
stuck-at pattern set or fault coverage exists.

Open items, each with its figure in `signoff/pending`:

- Setup in func, bist and tap: -1.37 ns at sign-off in route-15. The RTL
  now gives each group of three match tiles its own copy of the template
  row (commit `a32e72b`), and global placement pads every cell by one site
  (commit `d5bea51`), which took the rows under the template SRAMs from 85
  to 93% cell area down to 40 to 55%. Route-19 shows the next cause: the
  repair of one mode at a time does not converge. Func read -0.36 ns after
  its own repair and ended at -1.36 ns after the repairs of the other
  modes, with arbiter B's history entries as the worst class. The repair
  now times all five modes in one session (commit `705f136`), which read
  -0.365 ns (TNS -21 ns) on the same database; that has not yet been
  routed. Route-19's global routing stopped on a router error (GRT-0228)
  inside its repair (see [runs/route_19.rst](runs/route_19.rst)).
- Hold in shift and capture: -0.12 ns in route-15 from `hit_b[0]` into
  the first cell of chain 4, and -0.004 ns at the fast corner into the
  BIST request synchroniser. Shift now checks only scan data (commit
  `125b16c`), and the ECO repairs every mode, which has not yet run to its
  end.
- Clock skew at the slow corner: 0.716 ns against 0.6 ns in route-15. The
  tree is now balanced on the extracted wire load and the SRAM clock pins
  are held 0.3 ns early (commit `4d38899`). That reads 0.317 ns on one
  placement's estimate, not yet on routed wires.
- Pin slew and capacitance: the template SRAMs' data and BIST inputs and a
  few repair buffers in route-15. Repair now keeps a 20% margin, and the
  `tdo` load is specified as 5 pF (commit `901107c`), inside the pad's
  tables. Neither has been through sign-off.
- Metal2 coverage: four 800 um windows over the logic under 25% (M2Fil.h)
  in route-15, the only DRC rule that fails. The tiled fill of commit
  `c1e0e04` reads 30.9% in the worst window of route-15's database and
  passes the kit's density deck, and the gds stage takes 448 s instead of
  2,664 s ([runs/metal2_fill.rst](runs/metal2_fill.rst)). It has not been
  through sign-off's main deck or LVS.
- CI passes 8 of 8 at commit `125b16c` but took 46 minutes on a loaded
  machine, against the 20-minute aim. Global placement with its repairs
  is most of it.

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
