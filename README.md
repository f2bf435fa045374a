# L1 load-return network

The load-return network of a GPU shader core takes the rows that the core's eight L1 data banks return, places each
row's words into a 32-lane vector with byte alignment and sign extension, merges the eight banks' vectors lane by lane,
and writes completed lanes to the register file while an in-order scoreboard tracks 16 loads. It is built in ASAP7 at
1.0 GHz (SS, 0.63 V, 100 C) as a return tile `lrn_tile`, hardened once and placed eight times, and a top `lrn_top`
with the merge, the scoreboard, an APB slave and the clock and test control. Scan shifts with staggered clocks: odd
tiles on the rising edge of `scan_clk`, even tiles and the top on the falling edge.

![lrn_top layout](doc/images/lrn_top_layout.png)

## Targets and results

Both levels sign off in both workloads. The top's figures come from the whole runs `lrn_top-func` and
`lrn_top-shift` (p13, p14) at commit 435eaaa, on the layout that `make top` builds (byte for byte the same at
9b31650 and at the commit of this README); the tile's from `lrn_tile-func` and `lrn_tile-shift` (t5, t6), started at
9b31650 with the bench of cd0f31a. The function figures come from `top-function-cd0f31a`, and the own checks and the
chain simulation ran on the final layouts at this README's commit. Each run is recorded in `runs/`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Sign-off, tile, func and shift workloads | SIGNOFF PASS | PASS, PASS | `lrn_tile-func`, `lrn_tile-shift` (t5, t6) |
| Sign-off, top, func and shift workloads | SIGNOFF PASS | PASS, PASS | `lrn_top-func`, `lrn_top-shift` (p13, p14) |
| Core clock, setup at SS with 5% OCV, tile | slack >= 0 | +28.0 ps (func and capture), +989 ps (shift) | `lrn_tile-func` |
| Hold at FF, tile, every mode | slack >= 0 | +4.9 ps | `lrn_tile-func` |
| Setup and hold, top, func, shift and capture at SS and FF | slack >= 0 | setup +42.6 ps (shift SS; func and capture +56.3 ps), hold +5.0 ps (63 of 63 items) | `lrn_top-func` |
| Flat setup / hold across both levels | slack >= 0 | func and capture +47.5 ps (SS) / +5.2 ps (FF); shift +58.0 / +5.5 ps | `make check-flat` |
| Clock skew across the hierarchy, flat | <= 100 ps | 34.8 ps (SS) | `make check-flat` |
| Latency, bank row to lane output, queue empty | <= 5 cycles | 5 | bench, `lrn_top-func` |
| Wavefront rate, conflict-free stream | 100% (bar 99%) | 100.00% | bench, `lrn_top-func` |
| Static IR drop, tile share, func workload | <= 0.4% | 0.327% | `lrn_tile-func` |
| Static IR drop, tile share, shift workload | <= 0.4% | 0.074% | `lrn_tile-shift` |
| Static IR drop, top share, func workload | <= 2.0% | 1.20% (VDD), 1.37% (VSS) | `lrn_top-func` |
| Static IR drop, top share, shift workload | <= 2.0% | 0.22% (VDD), 0.24% (VSS), tiles at their shift power | `lrn_top-shift` |
| Static IR drop, tile and top added, at 1.25 times the power | <= 3% | func 1.90% (VDD), 2.04% (VSS); shift 0.37%, 0.35% | `make ir-maps` on the four runs |
| Power | - | func 96.5 mW, shift 17.8 mW (tile 8.99 and 1.66 mW) | `lrn_top-func`, `lrn_top-shift` |
| SLVT share of cells | <= 35% | 4.2% of the design (tile 0.6%, top 14.1%) | `make check-vt` |
| Hold buffers, share of cell area | < 8% | 5.19% of the design; tile 4.93%, top 6.17% | `make check-hold` |
| Chain simulation with the stagger, whole patterns, hand-off chain files | pass | tile 4 of 4 chains in both phases, top 40 of 40 | `make chain-sim-tile chain-sim-top` |
| Four-state reset, control outputs known | pass | RTL and netlist pass | `make check-reset-x` |
| Tile outline and utilization | 1.6:1, 54% at start, die <= 5,120 um2 | 87.70 x 54.81 um core (1.60:1), 54% at floorplan, 63.6% routed, die 5,119.1 um2 | `lrn_tile-func`, `make floorplan-check` |
| Top outline | die <= 78,400 um2 | 78,310.3 um2 | `lrn_top-func` |
| Size | - | 13,630 cells a tile and 27,515 at the top after synthesis, 198,266 placed in all | `make top-synth`, `make check-hold` |
| Mutants (all / control) | 85% / 70% | 100% / 95% (30 of 30, 19 of 20) | `top-function-cd0f31a` |
| Coverage, lines / branches | 90% / 90% | 100% / 100% | `top-function-cd0f31a` |

## Status

RTL is frozen at commit 695cf58; later changes were to the bench, constraints, flow and documents.

Closed:
- Both levels are built at full size from the RTL to GDS, LEF, timing views and SDC per mode and corner, netlist and
  SPEF by `make tile top`. `make top` at commit 9b31650 rebuilt the top's layout byte for byte (DEF, netlist, SPEF,
  GDS) in a clean checkout in 10 minutes, the tile built.
- `lrn_tile` signs off (SIGNOFF PASS) in both workloads against the current limits, outline goal included
  (`lrn_tile-func`, `lrn_tile-shift`, runs t5 and t6).
- `lrn_top` signs off (SIGNOFF PASS) in both workloads, `lrn_top-func` and `lrn_top-shift` (p13, p14), with func,
  shift and capture timed at SS, TT and FF, hold and static IR drop included, the constraint audit in every mode.
  Each run took 4 hours 7 minutes at five cores, side by side.
- The shift port budgets count from the extracted mean arrival of `scan_clk`'s falling edge, read after the drivers
  and derates, and `scan_in[39]` is timed on `apb_clk` in func (`runs/top-signoff-3.rst`).
- The own checks pass on the final netlists: flat timing and skew, the chain simulation with the stagger over whole
  patterns on the hand-off chain files, the four-state reset check, the SLVT share and the hold-buffer area.
- The bench passes at both levels, with coverage at 100%, 30 of 30 and 19 of 20 mutants caught
  (`runs/top-mutants.rst`). The protocol models pass, and each counterexample is a bench case.
- Hand-off: the 40-chain definition file (`make handoff-chains`), the IR maps of both levels in both workloads at
  1.25 times the power (`make ir-maps`, pictures in `doc/images`), the views per mode and corner, and `make handoff`,
  which collects them with a manifest. `doc/integration.rst` gives the test protocol, the port budgets and the IR
  figures.
- The clock tree was judged against the port budgets (`runs/top-tree-budgets.rst`). The hold padding at the port
  inputs comes from the 5% clock derates between the budgets' reference register and the capturing registers,
  which the timer does not credit back for a reference pin (3,009 misses at FF as built, 145 with the clock paths
  underated, 0 with ideal clocks). A balanced scoreboard branch would spare at most 105 ends, so the tree stays.

Open:
- One control mutant survives (91 in `rtl/top_regs.sv`): it lets the core recover one `apb_clk` cycle sooner after a
  core reset, which no port can tell from the design and every stated bound allows (`runs/top-mutants.rst`).
- The flow's own shift budgets still count hold from the ideal edge on the scan inputs, and its output minimum is
  weaker than sign-off's, and in func it still times `scan_in[39]` on `core_clk`. Carrying sign-off's form into the
  flow made the scan outputs miss both shift hold and func setup on a rebuild, and was reverted
  (`runs/top-signoff-3.rst`). Sign-off's stricter output minimum is met without repair (+21.3 ps at FF).
- `make signoff` has not yet been run from a clean checkout, so its wall time is estimated from the parts: the
  tile's layout about 8 minutes and the top's 10, the tile's runs about an hour beside the top's layout, and each top
  run about 4 hours after the tile's run of its workload, about 5 hours 10 minutes in all,
  most of it the constraint audit, which traces each of the top's 4,922 ports in every mode on one core. The top's
  runs set the time. That run has not been made.
- Release 1.0 is not made: it waits for that clean run and `signoff run --release` at each level.

## Using the repository

The test command, which CI runs from a clean checkout, is

    make ci

It runs the bench with coverage and mutants through the sign-off command, the unit benches, the tile from synthesis
through placement with its own checks and early sign-off, equivalence of the placed tile with its failing cases, the
top's early sign-off on its synthesized netlist, and the floorplan and scan target check. A clean checkout took 22
minutes on this machine, with an empty environment, at commit 12990e7.

| Target | What it does |
|---|---|
| `make tile`, `make top` | each level from RTL to GDS, LEF, Liberty per corner, netlist and SPEF (stage targets `tile-floorplan` ... `top-finish`) |
| `make signoff` | both levels rebuilt to GDS, the sign-off command in both workloads, and the own checks, ordered by their dependencies |
| `make handoff` | the views of both levels, chain files and IR maps under `build/handoff`, with a manifest |
| `make handoff-chains` | the chain files as delivered, 40 chains at the top, checked against the final netlists |
| `make ir-maps`, `make ir-map-pictures` | static IR maps of both levels and workloads at 1.25 times the power, and their pictures in `doc/images` |
| `make own-checks` | flat timing and skew, four-state reset, SLVT share, hold-buffer area |
| `make check-cases` | each own check on its bad input under `tests/cases`, where it must fail; `handoff-chains-cases`, `ir-maps-cases` and `handoff-cases` do the same for the hand-off |
| `make chain-sim-tile chain-sim-top` | chain simulation over whole patterns on the final netlists |
| `make unit` | clock selector, register block and tile unit benches, each with its deliberate-bug variant |
| `make model` | the Murphi protocol models (outside CI; needs the Debian package rumur) |
| `make doc-images` | the two pictures in `doc/images` from the top's final layout (needs ImageMagick) |

A stage is redone only when the content of one of its inputs changes. `build/` holds every result and is not
committed; a link to a folder under /var/cache is convenient.

The project needs the installed sign-off command `signoff`, OpenROAD, KLayout and Verilator, and the team's
synthesis, place-and-route, simulation and equivalence tools; `tools/README.rst` names them, their versions and the
step each one runs.

## Documents

| Document | Content |
|---|---|
| `doc/spec.rst` | the specification: pipeline, clocking, test modes, floorplan, power, derived sizes and budgets |
| `doc/interface.rst` | ports, registers and the outcome wherever requests meet |
| `doc/integration.rst` | views, pin sides, clock, reset, scan and power hookup |
| `doc/design_review.rst` | the review cases with their fixes and the runs that cover them |
| `doc/protocol.rst` | the protocol models and their findings |
| `runs/` | the table of runs and a record of each run that decided something |
