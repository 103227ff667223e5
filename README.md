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

![Routed layout, run route-12e](runs/layout.png)

The design is **not signed off**. The first full run (route-12d) went from
the netlist to a filled and sealed GDS and through `signoff run` in all five
modes and three corners: 22 checks pass, and routing, antenna, DRC, LVS,
slack, clocks, electrical and record fail. Its routing failures came from
the power grid's via stacks, which run route-12e replaced. That run routes
with no violation, passes through the ECO, fill, seal ring and GDS, and
passes the project's scan shift, gate-level BIST, four-state, hold-buffer
and IR-drop checks on its final database; its clock tree fails insertion
and skew on extracted wires. Its sign-off run fails the same eight checks
as route-12d, with much smaller misses: no router marker, one DRC rule
(Metal2 coverage over the logic), one LVS short at a supply pad, and setup
at -2.66 ns. The RTL is frozen at commit `9e58f63`.

## Targets and results

Each row names the run that its figure comes from. Runs are listed in [runs/index.rst](runs/index.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, func, bist and tap, slow corner | 8.333 ns, setup closed | sign-off WNS -2.66 ns, 1,365 endpoints, after the ECO (-3.58 ns on route-12d without one) | route-12e |
| Shift and capture, slow corner | 40 ns, setup closed | closed (+0.89 ns on route-12d) | route-12e |
| Hold, slow and fast corners | closed in every mode | func, bist, tap: -0.07 ns on `hit_b` at the slow corner, closed at the fast corner; shift and capture: -0.42 ns slow, -0.14 ns fast (the ECO repairs func only) | route-12e |
| Latency, hit to track | at most 30 cycles, one value | 30 cycles in every run | sign-off bench |
| Pairs extrapolated per crossing | at least 3 where 3 are offered | 3.00 over 163 crossings | sign-off bench, workload |
| Instances | about 32,000 (estimate) | 68,901 logic cells, 8,988 flops; 91,468 placed | synthesis at CELLS_PER_SL = 12 |
| Starting utilization | 53% unless the pad ring sets the die | 47.1% (pad-limited die), 54.6% once placed | route-12e |
| Die | square, set by the pad ring | 2,760 x 2,760 um, core 1,959 x 1,958 um | route-12d |
| Scan chains | 8, lengths within 1% | 8 chains of 1,123 to 1,124 cells, 1,412 lockup latches | route-12e |
| Scan shift | every chain end to end on the routed netlist | all 8 chains pass on the final database | route-12e |
| Clock insertion and skew | at most 3.5 ns and 0.6 ns | slow 4.07 ns and 1.49 ns on extracted wires (fails; 3.15 and 0.566 ns estimated after the tree) | route-12e |
| Hold buffers | under 8% of cell area | 0.18% on the final database | route-12e |
| BIST and TAP | all ten SRAMs pass, clean readout, IDCODE | pass on the final netlist, IDCODE 15A4D0FF | route-12e |
| Static IR drop | 2% per rail at 1.25 times the higher power | VDD 12.8 mV, VSS 15.0 mV against 24 mV at 1.25 times 288.7 mW (vectorless); sign-off 5.1 mV at the workload's 68.6 mW (route-12d) | route-12e |
| Detailed routing | no violation | none (route-12e); 5,181 with the old grid (route-12d) | route-12e |
| DRC and LVS | clean with seal ring and fill | DRC: only Metal2 coverage in 10 windows of 800 um (M2Fil.h); LVS: one short at the west VSS pad's stub | route-12e |

The chip is about 2.1 times the planned instance count. The first synthesis
set the number of match cells per superlayer to 12, the lowest allowed, and
the record [runs/first_synthesis.rst](runs/first_synthesis.rst) explains where
the cells go.

## What is closed and what is open

Closed: the specification (`doc/`), the reference model and its cases, the
whole RTL at full size (frozen), the self-checking testbench (eleven runs,
all passing in the sign-off command's bench check), mutants and coverage,
the four-state simulation, constraints for the five modes with crossing
entries for sign-off, synthesis, the floorplan with the pad ring and macros,
the power grid, scan replacement and stitching, placement, the clock tree,
repair in every mode, global and detailed routing, fill, seal ring and GDS.
The project's own checks for scan shift, gate-level BIST, clock insertion
and skew, hold-buffer area and IR drop are written and seen to fail on bad
inputs.

Open items, each with its figure in `signoff/pending`:

- Setup in func, bist and tap. The ECO on the routed database of
  route-12e took the extracted WNS from -3.81 ns to -1.96 ns. The first
  stage of the match cells and the pairing unit's group score bind; a
  bank-wide register (`layer_skip`) fans out to every tile.
- The clock tree on extracted wires: 4.07 ns of insertion and 1.49 ns of
  skew at the slow corner in route-12e. The tree is built on Metal4 and
  Metal5 estimates while its leaves run on Metal2 and Metal3, and the
  hit-store entry gates of bank A arrive last.
- Hold on board inputs at the slow corner (-0.07 ns on `hit_b` after the
  ECO), recovery from the reset synchroniser (-0.67 ns).
- Antenna: 52 nets after the ECO's reroute; the route and ECO stages now
  repeat repair and routing.
- A west VSS pad's TopMetal2 stub crosses the pad's IOVSS and IOVDD strips
  (two shorts in the routing check, one in LVS).
- Clock slew on gated leaf nets (591 ps at the typical corner against
  150 ps), and the tck tree's root, which drives 16 loads against 8.
- The 74 signal ports sit on the bond pads' TopMetal2, above the Metal5
  limit that the routing check applies to ports.
- Metal density after routing: the kit's metal fill left Metal2 at 33.5%
  of the die against 35%. With the own fill of `flow/seal_fill.sh` the die
  reads 36.0%, but 800 um windows over the logic stay at 20% to 24%
  against 25%.
- One tie cell drove 849 SRAM mask pins; `flow/place.tcl` now splits the
  tie cells before placement (from the next run on).
- A later, better segment does not cancel an earlier, worse one that shares a
  wire (the design review's open item S4).

## Using the repository

You need the `signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout, the IHP SG13G2 PDK in `$PDK_ROOT/ihp-sg13g2`, and
Python 3 with pytest.

| Command | What it does |
|---|---|
| `make cases` | regenerates `tests/cases/*.hex` from the reference model |
| `make bench` | builds the testbench with Verilator and runs all eleven runs |
| `make synth` | synthesis with OpenROAD-flow-scripts into `build/synth/` |
| `make dplace` | floorplan, scan, grid, placement, stitching and detailed placement into `build/pnr/` |
| `make place-timing` | placed timing in func at the slow corner |
| `make check-floorplan` | holds the placed database to the floorplan and scan targets |
| `make cts repair groute route eco gds` | clock tree, repair in every mode, global and detailed routing, ECO, fill, seal ring and GDS |
| `make views` | hand-off views (abstract, timing models, parasitics, netlist, DEF, GDS, SDC) |
| `make clock-report` | clock insertion, skew and port-register arrivals at every corner |
| `make scan-shift gate-bist hold-area ir-drop` | the project's checks on the final database (`CHECK_DB=` names another) |
| `make signoff` | everything above, then `signoff run` and the project's checks |
| `scripts/fourstate.sh` | four-state Icarus simulation after reset |
| `scripts/layout_png.sh DB PNG` | layout picture of a database |
| `make ci` | the landing checks, as `.ci/run` calls them |

Each stage reruns only when the content of its inputs changes. `build/` is
meant to be a link to a cache folder outside the checkout.

The test command is `.ci/run`. It runs the model checks, the check that the
committed cases equal the model's output, the four-state simulation,
`signoff run signoff/sandpiper.toml --only lock,design,bench`, then mutants and
coverage, the flow to detailed placement, `signoff run --early` on the placed
database and the floorplan check, and ends with a line of passed and failed
steps.

The cases in `tests/cases/` are generated by `model/cases.py` and must not be
edited by hand. After a change to `model/`, run `make cases`. The number of
match cells is read from `rtl/sandpiper_pkg.sv`.
