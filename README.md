# L1 load-return network

The load-return network of a GPU shader core takes the rows that the core's eight L1 data banks return, places each
row's words into a 32-lane vector with byte alignment and sign extension, merges the eight banks' vectors lane by lane,
and writes completed lanes to the register file while an in-order scoreboard tracks 16 loads. It is built in ASAP7 at
1.0 GHz (SS, 0.63 V, 100 C) as a return tile `lrn_tile`, hardened once and placed eight times, and a top `lrn_top`
with the merge, the scoreboard, an APB slave and the clock and test control. Scan shifts with staggered clocks: odd
tiles on the rising edge of `scan_clk`, even tiles and the top on the falling edge.

![lrn_top layout](doc/images/lrn_top_layout.png)

## Release 1.0.1

Release 1.0.1 is commit 4304971. One `make signoff RELEASE=1` from a clean checkout of that commit, with an empty
environment, rebuilt both levels from the RTL to GDS and ran the sign-off command under the release bars, which fail
any open item, in both workloads at both levels, and our own scripts beside it. Every run ended SIGNOFF PASS, each
of our own scripts passed, and the slowest constraint audit took 178 minutes, 49% of its 360-minute
time-out, in 5 h 0 min in all (`runs/release-1.0.1.rst`). The runs are `lrn_tile-func` and `lrn_tile-shift` (t9, t10)
and `lrn_top-func` and `lrn_top-shift` (p17, p18). It is the design, constraints and flow of release 1.0 with the
top's time-out raised from 180 to 360 minutes (`patience = 6`) and `make signoff` printing each audit session's
minutes; every figure equals release 1.0's. The commits after 4304971 change records and documents and add
`make query-time`, a measurement. The repository carries no tags: a release is named by its commit.

## Release 1.0

Release 1.0 is commit abc4a43, and release 1.0.1 replaces it. One clean `make signoff RELEASE=1` of that commit
gave SIGNOFF PASS at both levels in both workloads in 4 hours 57 minutes (t7, t8, p15, p16, `runs/release-1.0.rst`).
A second clean run, of 07d972f (the same design, constraints and flow), did not reproduce it: make exited 2 after
5 h 21 min, because the top's shift-mode constraint audit ran past its 180-minute time-out in `lrn_top-shift`.

| Run | Verdict | Note |
|---|---|---|
| `lrn_tile-func`, `lrn_tile-shift` | SIGNOFF PASS | 27 passed; the lock check N/A, since no locked copy stood beside that clone |
| `lrn_top-func` | SIGNOFF PASS | 30 passed, lock included |
| `lrn_top-shift` | SIGNOFF FAIL | clocks, sdc, constrained and exceptions: the shift audit had not finished after 180 minutes; record then failed on the four figures that the audit gives |

Every figure that it measured equals the release's, and our own scripts passed. Its audit sessions took 126
(func), 99 (capture) and 128, 102 and over 180 minutes (func, capture, shift) in the two top runs; the first run's
took 109, 102, 165 and 114, 103, 172. An audit traces each of the top's ports with one timer query, and a query
from an input costs about a second whatever the input reaches, more in shift, whose free scan enable adds 38% more
endpoints; no constraint shortens that without weakening one (`runs/top-audit-time.rst`).

## Targets and results

Each figure comes from the release 1.0.1 run named in its row, and equals release 1.0's. A figure named by a make
target comes from that target in the same run (`make signoff` runs our own scripts beside the sign-off command); the
IR maps come from the release 1.0 run (t7, t8, p15, p16), whose layouts the 1.0.1 run repeats.

| Target | Required | Measured | Run |
|---|---|---|---|
| Sign-off, tile, func and shift workloads | SIGNOFF PASS | PASS, PASS (release bars) | `lrn_tile-func`, `lrn_tile-shift` (t9, t10) |
| Sign-off, top, func and shift workloads | SIGNOFF PASS | PASS, PASS (release bars) | `lrn_top-func`, `lrn_top-shift` (p17, p18) |
| Core clock, setup at SS with 5% OCV, tile | slack >= 0 | +28.0 ps (func and capture), +989 ps (shift) | `lrn_tile-func` (t9) |
| Hold at FF, tile, every mode | slack >= 0 | +4.9 ps | `lrn_tile-func` (t9) |
| Setup and hold, top, func, shift and capture at SS and FF | slack >= 0 | setup +42.6 ps (shift SS; func and capture +56.3 ps), hold +5.0 ps (63 of 63 items) | `lrn_top-func` (p17) |
| Flat setup / hold across both levels | slack >= 0 | func and capture +47.5 ps (SS) / +5.2 ps (FF); shift +58.0 / +5.5 ps | `make check-flat` |
| Clock skew across the hierarchy, flat | <= 100 ps | 34.8 ps (SS) | `make check-flat` |
| Latency, bank row to lane output, queue empty | <= 5 cycles | 5 | bench in `lrn_top-func` (p17) |
| Wavefront rate, conflict-free stream | 100% (bar 99%) | 100.00% | bench in `lrn_top-func` (p17) |
| Static IR drop, tile share, func workload | <= 0.4% | 0.327% | `lrn_tile-func` (t9) |
| Static IR drop, tile share, shift workload | <= 0.4% | 0.074% | `lrn_tile-shift` (t10) |
| Static IR drop, top share, func workload | <= 2.0% | 1.20% (VDD), 1.37% (VSS) | `lrn_top-func` (p17) |
| Static IR drop, top share, shift workload | <= 2.0% | 0.22% (VDD), 0.24% (VSS), tiles at their shift power | `lrn_top-shift` (p18) |
| Static IR drop, tile and top added, at 1.25 times the power | <= 3% | func 1.90% (VDD), 2.04% (VSS); shift 0.37%, 0.35% | `make ir-maps` on t7, t8, p15, p16 (release 1.0) |
| Power | - | func 96.5 mW, shift 17.8 mW (tile 8.99 and 1.66 mW) | p17, p18 (t9, t10) |
| SLVT share of cells | <= 35% | 4.2% of the design (tile 0.6%, top 14.1%) | `make check-vt` |
| Hold buffers, share of cell area | < 8% | 5.19% of the design (tile 4.93%, top 6.17%) | `make check-hold` |
| Chain simulation with the stagger, whole patterns, hand-off chain files | pass | tile 4 of 4 chains in both phases, top 40 of 40 | `make chain-sim-tile chain-sim-top` |
| Four-state reset, control outputs known | pass | RTL and netlist pass | `make check-reset-x` |
| Tile outline and utilization | 1.6:1, 54% at start, die <= 5,120 um2 | 87.70 x 54.81 um core (1.60:1), 54% at floorplan, 63.6% routed, die 5,119.1 um2 | `lrn_tile-func` (t9), top floorplan log |
| Top outline | die <= 78,400 um2 | 439.452 x 178.200 um, 78,310.3 um2 | `lrn_top-func` (p17) |
| Size after synthesis | - | 13,630 cells a tile, 27,479 at the top besides its tile instances | `lrn_tile-func`, `lrn_top-func` |
| Size as placed | - | 198,266 cells (8 tiles of 18,247 and a top of 52,290) | `make check-hold` |
| Mutants (all / control), top | 85% / 70% | 100% / 95% (30 of 30, 19 of 20) | `lrn_top-func` (p17) |
| Mutants (all / control), tile | 85% / 70% | 100% / 85% (30 of 30, 17 of 20) | `lrn_tile-func` (t9) |
| Coverage, lines / branches | 90% / 90% | 100% / 100% | `lrn_top-func` (p17) |

## Status

RTL is frozen at commit 695cf58. Later changes were to the bench, constraints, flow and documents.

Closed:
- Release 1.0.1 (4304971) is signed off: one clean `make signoff RELEASE=1` gave SIGNOFF PASS at both levels in both
  workloads, with func, shift and capture timed at SS, TT and FF, hold and static IR drop included and the
  constraint audit run in every mode. Our own scripts pass on the final netlists (flat timing and skew, the chain
  simulation with the stagger over whole patterns on the hand-off chain files, the four-state reset check, the SLVT
  share and the hold-buffer area).
- Every audit has headroom: the slowest took 49% of its time-out in the 1.0.1 release run, and
  `make signoff` prints each audit session's minutes and fails past two thirds (`runs/top-audit-time.rst`). Release
  1.0 (abc4a43) had signed off in one clean run of two; the second timed out in the top's shift audit (above).
- Both levels are built from the RTL to GDS, LEF, timing views and SDC per mode and corner, netlist and SPEF by
  `make tile top`, and the release runs of 1.0 and 1.0.1 rebuilt the layouts of the earlier sign-off runs (p13, p14,
  t5, t6) with the same figures.
- The shift port budgets count from the extracted mean arrival of `scan_clk`'s falling edge, read after the drivers
  and derates, and `scan_in[39]` is timed on `apb_clk` in func (`runs/top-signoff-3.rst`).
- The bench passes at both levels, with line and branch coverage at 100%. It catches 30 of 30 mutants at both
  levels, and 19 of 20 control mutants at the top and 17 of 20 in the tile (`runs/top-mutants.rst`,
  `runs/tile-mutants.rst`). The protocol models pass, and each counterexample is a bench case.
- Hand-off: `make handoff` collects the views of both levels, the 40-chain definition file (`make handoff-chains`)
  and the IR maps of both levels in both workloads at 1.25 times the power (`make ir-maps`, pictures in
  `doc/images`), with a manifest that checks them against the release 1.0 runs. `doc/integration.rst` gives the test
  protocol, the port budgets and the IR figures.
- The clock tree was judged against the port budgets (`runs/top-tree-budgets.rst`). The hold padding at the port
  inputs comes from the 5% clock derates between the budgets' reference register and the capturing registers,
  which the timer does not credit back for a reference pin (3,009 misses at FF as built, 145 with the clock paths
  without derates, 0 with ideal clocks). A balanced scoreboard branch would spare at most 105 ends, so the tree
  stays.

Open:
- One control mutant of the top's draw survives (91 in `rtl/top_regs.sv`). It lets the core recover one `apb_clk`
  cycle sooner after a core reset, which no port can tell from the design and every stated bound allows
  (`runs/top-mutants.rst`).
- Three control mutants of the tile's draw survive (94, 103 and 108, 17 of 20 caught against the bar of 70%). Each
  removes the synchronous reset of one control register (R2's valid, R3's valid, the queue's ready). The shortest
  core reset still covers two edges, and the register is flushed at the second, so no port of the top can see
  them, though the tile's unit bench fails on each at the tile's own pins. A bench case with resets shorter than a
  cycle and across one edge, added after the release (75ca40d), passes on the design and on all three
  (`runs/tile-mutants.rst`).
- The flow's own shift budgets still count hold from the ideal edge on the scan inputs, its output minimum is
  weaker than sign-off's, and in func it still times `scan_in[39]` on `core_clk`. Carrying sign-off's form into the
  flow made the scan outputs miss both shift hold and func setup on a rebuild, and was reverted
  (`runs/top-signoff-3.rst`). Sign-off's stricter output minimum is met without repair (p16).

## Using the repository

The test command, which CI runs from a clean checkout, is

    make ci

It runs the bench with coverage and mutants through the sign-off command, the unit benches, the tile from synthesis
through placement with its own checks and early sign-off, equivalence of the placed tile with its failing cases, the
top's early sign-off on its synthesized netlist, the floorplan and scan target check, and the audit-minutes script on
its two bad inputs. A clean checkout took 25 minutes on this machine, with an empty environment, at commit 895f91b,
beside the release 1.0.1 run. CI builds no tile views, so its early
synthesis of the top keeps the tiles as untimed boxes. In a built tree the next `make top` then synthesizes the top
again with the views and, the netlist being the same, keeps the layout stages.

| Target | What it does |
|---|---|
| `make tile`, `make top` | each level from RTL to GDS, LEF, Liberty per corner, netlist and SPEF, and the SDCs handed off for each mode and corner (stage targets `tile-floorplan` ... `top-finish`) |
| `make signoff` | both levels rebuilt to GDS, the sign-off command in both workloads with `--record`, and our own checks, ordered by their dependencies; `RELEASE=1` applies the release bars in place of `--record` |
| `make handoff` | the views of both levels, chain files and IR maps under `build/handoff`, with a manifest |
| `make handoff-chains` | the chain files as delivered, 40 chains at the top, checked against the final netlists |
| `make ir-maps`, `make ir-map-pictures` | static IR maps of both levels and workloads at 1.25 times the power, and their pictures in `doc/images` |
| `make audit-minutes` | each sign-off run's constraint audit sessions with their minutes against the time-out; `make signoff` prints it at its end, and `audit-minutes-cases` gives it two bad inputs, each of which must fail |
| `make own-checks` | flat timing and skew, four-state reset, SLVT share, hold-buffer area |
| `make check-cases` | each own check on its bad input under `tests/cases`, where it must fail; `handoff-chains-cases`, `ir-maps-cases` and `handoff-cases` do the same for the hand-off |
| `make chain-sim-tile chain-sim-top` | chain simulation over whole patterns on the final netlists; `make chain-sim-cases` runs it on 9 bad inputs, each of which must fail |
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
| `doc/design_review.rst` | the review cases with their fixes and the runs that close them |
| `doc/protocol.rst` | the protocol models and their findings |
| `runs/` | the table of runs and a record of each run that decided something |
