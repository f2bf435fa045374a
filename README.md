# L1 load-return network

The load-return network of a GPU shader core takes the rows that the core's eight L1 data banks return, places each
row's words into a 32-lane vector with byte alignment and sign extension, merges the eight banks' vectors lane by lane,
and writes completed lanes to the register file while an in-order scoreboard tracks 16 loads. It is built in ASAP7 at
1.0 GHz (SS, 0.63 V, 100 C) as a return tile `lrn_tile`, hardened once and placed eight times, and a top `lrn_top`
with the merge, the scoreboard, an APB slave and the clock and test control. Scan shifts with staggered clocks: odd
tiles on the rising edge of `scan_clk`, even tiles and the top on the falling edge.

![lrn_top layout](doc/images/lrn_top_layout.png)

## Targets and results

Figures come from the runs on commit b99df26 (layout) and f9cb1d1 (flat timing script); each run is named in
the last column and recorded in `runs/`. The tile's sign-off run is `lrn_tile-func` (SIGNOFF PASS).

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV, tile | slack >= 0 | +28.0 ps (func and capture), +989 ps (shift) | `lrn_tile-func` |
| Hold at FF, tile, every mode | slack >= 0 | +4.9 ps | `lrn_tile-func` |
| Core clock, setup and hold, top | slack >= 0 | setup +18.4 ps (func and capture), +65.5 ps (shift); hold +4.4 ps at FF | `lrn_top-func` |
| Flat setup / hold across both levels | slack >= 0 | +5.8 ps (func SS) / +5.0 ps (func FF), shift and capture met | `make check-flat` |
| Clock skew across the hierarchy, flat | <= 100 ps | 33.8 ps (SS), 29.1 ps (FF) | `make check-flat` |
| Latency, bank row to lane output, queue empty | <= 5 cycles | 5 | bench run latency |
| Wavefront rate, conflict-free stream | 100% (bar 99%) | 100.00% | bench run workload |
| Static IR drop, tile share, func workload | <= 0.4% | 0.327% | `lrn_tile-func` |
| Static IR drop, tile share, shift workload | <= 0.4% | 0.074% | `lrn_tile-shift` |
| Static IR drop, top share, func workload | <= 2.0% | 1.20% (VDD), 1.40% (VSS) | `lrn_top-func` |
| Static IR drop, top share, shift workload | <= 2.0% | 1.19% | `lrn_top-shift` (power and ir only) |
| SLVT share of cells | <= 35% | 4.2% of the design (tile 0.6%, top 13.0%) | `make check-vt` |
| Hold buffers, share of cell area | < 8% | 7.00% of the design; tile 4.93%, top 14.13% (open) | `make check-hold` |
| Chain simulation with the stagger, whole patterns, final netlists | pass | tile 4 of 4 chains in both phases, top 40 of 40 | `make chain-sim-tile chain-sim-top` |
| Four-state reset, control outputs known | pass | RTL and netlist pass | `make check-reset-x` |
| Tile outline and utilization | 1.6:1, 54% at start | 87.70 x 54.81 um core (1.60:1), 54% at floorplan, 63.6% placed and routed | `lrn_tile-func`, `make floorplan-check` |
| Tile size | about 24,000 cells | 13,630 synthesized, 18,247 placed | `lrn_tile-func` |
| Top size | about 16,000 cells | 27,515 synthesized (tiles as boxes), 58,553 placed, 12,282 of them hold buffers | `make top-synth`, `make check-hold` |
| Mutants (all / control) | 85% / 70% | 100% / 90% | CI, `lrn_top-func` |
| Coverage, lines / branches | 90% / 90% | 100% / 100% | CI |

## Status

RTL is frozen at commit 695cf58; later changes were to the bench, constraints, flow and documents.

Closed:
- Both levels are built at full size from the RTL to GDS, LEF, Liberty per corner, netlist and SPEF by `make tile top`.
- `lrn_tile` signs off (SIGNOFF PASS) in both workloads, `lrn_tile-func` and `lrn_tile-shift`, with func, shift and
  capture timed at SS and FF.
- `lrn_top` passes 25 checks of its whole run `lrn_top-func`: lock, design, bench, coverage, mutants, gatesim,
  size, equiv, rtl, structure, crossings, placement, macros, grid, routing, lvs, parasitics, corners, slack (63 of
  63: setup and hold in func, shift and capture at SS and FF), electrical, power, ir, drc, levels and goals.
- The own checks pass on the final netlists except the hold-buffer area at the top: flat timing and skew, the chain
  simulation with the stagger over whole patterns, the four-state reset check, the SLVT share, and the floorplan and
  scan targets.
- The bench passes at both levels, with coverage at 100% and 30 of 30 and 18 of 20 mutants caught. The protocol
  models pass, and each counterexample is a bench case.

Open:
- Hold buffers are 14.13% of the top's cell area against the 8% target (4.93% in the tile, 7.00% over the whole
  design). The rise came with the last change to the top's shift timing and is not analysed yet
  (`signoff/pending`).
- The top is not signed off: in `lrn_top-func` (SIGNOFF FAIL) the constraint audit session behind sdc,
  constrained, exceptions and clocks ran past its 60-minute time-out on a loaded machine, so those four checks were
  not judged (`signoff/pending`). The configuration now sets `patience = 3`, and the next `make signoff` reruns the
  top whole.
- The top's shift workload was run for power and IR only (`lrn_top-shift`, SIGNOFF PARTIAL); the other checks of that
  variant are those of `lrn_top-func` on the same layout, but were not run again. That variant counts each tile with
  its func power, so its drop is an upper bound.
- The design is smaller than planned: 13,630 cells a tile after synthesis (planned 24,000, with `QUEUE_DEPTH` at 4,
  its largest legal value) and 27,515 at the top (planned 16,000 to 20,000). Placed, the tiles hold 8 x 18,247 cells
  and the top 58,553 (12,282 of them hold buffers), 204,529 in all against about 208,000 planned.
- Two mutants in the APB crossing survive; each changes only a delay that the interface leaves free.

## Using the repository

The test command, which CI runs from a clean checkout, is

    make ci

It runs the bench with coverage and mutants through the sign-off command, the unit benches, the tile from synthesis
through placement with its own checks and early sign-off, equivalence of the placed tile with its failing cases, the
top's early sign-off on its synthesized netlist, and the floorplan and scan target check. A clean checkout took 19
minutes on this machine.

| Target | What it does |
|---|---|
| `make tile`, `make top` | each level from RTL to GDS, LEF, Liberty per corner, netlist and SPEF (stage targets `tile-floorplan` ... `top-finish`) |
| `make signoff` | both levels rebuilt to GDS, the sign-off command in both workloads, and the own checks |
| `make own-checks` | flat timing and skew, four-state reset, SLVT share, hold-buffer area |
| `make chain-sim-tile chain-sim-top` | chain simulation over whole patterns on the final netlists |
| `make unit` | clock selector, register block and tile unit benches, each with its deliberate-bug variant |
| `make model` | the Murphi protocol models (outside CI; needs the Debian package rumur) |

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
