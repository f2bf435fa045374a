# L1 load-return network

The load-return network of a GPU shader core takes the rows that the core's eight L1 data banks return, places each
row's words into a 32-lane vector with byte alignment and sign extension, merges the eight banks' vectors lane by
lane, and writes completed lanes to the register file while an in-order scoreboard tracks 16 loads. It is built in
ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as a return tile `lrn_tile`, hardened once and placed eight times, and a top
`lrn_top` with the merge, the scoreboard, an APB slave and the clock and test control. Scan shifts with staggered
clocks: odd tiles on the rising edge of `scan_clk`, even tiles and the top on the falling edge.

![lrn_top layout](doc/images/lrn_top_layout.png)

## Release 1.3

Release 1.3 is commit 45f9c28. It is release 1.2 with one more unit bench, which drives the top at its ports and
shows that a lane clash on its way when a core reset falls is not reported after the release, with a deliberate-bug
variant that must fail (`make unit`, which CI runs). The RTL (frozen at 282b406), the top bench that the sign-off
command runs, the workloads, the constraints and the flow are those of 1.2. One `make signoff RELEASE=1` from a clean
checkout of that commit, with an empty environment, rebuilt both levels from the RTL to GDS and ran the sign-off
command under the release bars in both workloads at both levels, with our own scripts beside it: every run ended
SIGNOFF PASS (t15, t16, p23, p24), each of our own scripts passed, and the slowest constraint audit took 60 minutes,
17% of its 360-minute time-out, in 2 h 11 min in all. Every figure equals release 1.2's, so the table's 1.2 column
holds for 1.3 too. The commits after 45f9c28 change records and documents only (`runs/release-1.3.rst`).

## Release 1.2

Release 1.2 is commit cef8337, and release 1.3 replaces it. After a core reset the core takes only a value that CTRL
holds at or after the release, by a change of the register block with a unit-bench case (RTL freeze at 282b406), and
the top was laid out again by the committed flow. The tile, the bench, the workloads, the constraints and the flow are
those of 1.1. One `make signoff RELEASE=1` from a clean checkout of that commit, with an empty environment, rebuilt
both levels from the RTL to GDS and ran the sign-off command under the release bars in both workloads at both levels,
with our own scripts beside it: every run ended SIGNOFF PASS (t13, t14, p21, p22), each of our own scripts passed, and
the slowest constraint audit took 64 minutes, 18% of its 360-minute time-out, in 2 h 16 min in all. The commits after
cef8337 up to 8e48e2b change records and documents only. The 1.2 column of the table below comes from that run unless
the row says otherwise (`runs/release-1.2.rst`).

## Release 1.1

Release 1.1 is commit e674664, and release 1.2 replaces it. One `make signoff RELEASE=1` from a clean checkout of that
commit, with an empty environment, rebuilt both levels from the RTL to GDS and ran the sign-off command under the
release bars in both workloads at both levels, with our own scripts beside it. Every run ended SIGNOFF PASS (t11, t12,
p19, p20), each of our own scripts passed, and the slowest constraint audit took 136 minutes, 38% of its 360-minute
time-out, in 4 h 39 min in all (`runs/release-1.1.rst`). Against 1.0.1 the top's flow adds no buffers in placement,
takes its estimates from the kit's extraction rules, pads only hold ends under its margin, and after the clock tree
repairs and reports in sign-off's own modes at SS and FF; the top's placed cells fell from 52,290 to 43,126 (target
46,000 met) and its own func power from 24.6 to 23.4 mW, 5.1% (target 10%, missed; `runs/top-buffer-recovery.rst`).
The RTL, the bench and the workloads are unchanged. The commits after e674664 change records and documents only.
The 1.1 column of the table below comes from that run unless the row says otherwise.

## Release 1.0.1

Release 1.0.1 is commit 4304971, and release 1.1 replaces it. One `make signoff RELEASE=1` from a clean checkout of
that commit, with an empty environment, rebuilt both levels from the RTL to GDS and ran the sign-off command under the
release bars, which fail any open item, in both workloads at both levels, and our own scripts beside it. Every run
ended SIGNOFF PASS, each of our own scripts passed, and the slowest constraint audit took 178 minutes, 49% of its
360-minute time-out, in 5 h 0 min in all (`runs/release-1.0.1.rst`). The runs are `lrn_tile-func` and `lrn_tile-shift`
(t9, t10) and `lrn_top-func` and `lrn_top-shift` (p17, p18). It is the design, constraints and flow of release 1.0
with the top's time-out raised from 180 to 360 minutes (`patience = 6`) and `make signoff` printing each audit
session's minutes; every figure equals release 1.0's. The commits after 4304971 change records and documents and add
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

The 1.0 column comes from the release 1.0.1 run, whose figures equal release 1.0's; the 1.1 column from the release
1.1 run (t11, t12, p19, p20); the 1.2 column from the release 1.2 run (t13, t14, p21, p22) named in its row, and the release 1.3 run (t15, t16,
p23, p24) gave every figure of that column again, the IR maps and buffer groups apart, which it did not run. A figure
named by a make target comes from that target in the same run (`make signoff` runs our own scripts beside the sign-off
command); the IR maps of 1.0 come from the release 1.0 run.

| Target | Required | Release 1.0 | Release 1.1 | Release 1.2 and 1.3 | Run (1.2) |
|---|---|---|---|---|---|
| Sign-off, tile, func and shift workloads | SIGNOFF PASS | PASS, PASS | PASS, PASS (release bars) | PASS, PASS (release bars) | `lrn_tile-func`, `lrn_tile-shift` (t13, t14) |
| Sign-off, top, func and shift workloads | SIGNOFF PASS | PASS, PASS | PASS, PASS (release bars) | PASS, PASS (release bars) | `lrn_top-func`, `lrn_top-shift` (p21, p22) |
| Core clock, setup at SS with 5% OCV, tile | slack >= 0 | +28.0 ps (func and capture), +989 ps (shift) | the same (tile unchanged) | the same (tile unchanged) | `lrn_tile-func` (t13) |
| Hold at FF, tile, every mode | slack >= 0 | +4.9 ps | the same | the same | `lrn_tile-func` (t13) |
| Setup at SS, top, func and capture / shift | >= +28 ps (the block's margin) | +56.3 / +42.6 ps | +43.9 / +38.6 ps | +39.7 / +57.9 ps | `lrn_top-func` (p21) |
| Hold at FF, top, every mode | >= +4.9 ps (the block's margin) | +5.0 ps | +5.4 ps | +6.8 ps | `lrn_top-func` (p21) |
| Flat setup / hold across both levels | >= +28 ps / >= +4.9 ps | func and capture +47.5 / +5.2 ps; shift +58.0 / +5.5 ps | func +44.4 / +8.8 ps | func +33.3 / +8.8 ps | `make check-flat` |
| Clock skew across the hierarchy, flat | <= 100 ps | 34.8 ps (SS) | 31.7 ps (SS) | 19.3 ps (SS) | `make check-flat` |
| Top's own placed cells | <= 46,000 | 52,290 | 43,126 | 41,414 | `lrn_top-func` (p21) |
| Top's buffers: setup repair, slew, hold, port, clock | - | 13,636, 70, 6,079, 4,899, 334 | 5,452, 2,735, 2,056, 4,927, 317 | 3,039, 2,787, 2,801, 4,927, 330 | `make buffer-groups` |
| Top's own power, func workload | <= 22.1 mW (10% below 1.0) | 24.6 mW | 23.4 mW, 5.1% below: missed | 22.9 mW, 6.8% below: missed | p21 less 8 x t13 |
| Top's own power, shift workload | - | 4.55 mW | 4.29 mW | 3.94 mW | p22 less 8 x t14 |
| Power, whole block | - | func 96.5 mW, shift 17.8 mW (tile 8.99 and 1.66 mW) | func 95.3 mW, shift 17.5 mW (tile the same) | func 94.8 mW, shift 17.2 mW (tile the same) | p21, p22 (t13, t14) |
| Latency, bank row to lane output, queue empty | <= 5 cycles | 5 | 5 | 5 | bench in `lrn_top-func` (p21) |
| Wavefront rate, conflict-free stream | 100% (bar 99%) | 100.00% | 100.00% | 100.00% | bench in `lrn_top-func` (p21) |
| Static IR drop, tile share, func / shift workload | <= 0.4% | 0.327% / 0.074% | the same | the same | `lrn_tile-func`, `lrn_tile-shift` (t13, t14) |
| Static IR drop, top share, func workload | <= 2.0% | 1.20% (VDD), 1.37% (VSS) | PASS (within 2.0%); the figure was lost with the run's folder | 1.20% (VDD), 1.60% (VSS) | `lrn_top-func` (p21) |
| Static IR drop, top share, shift workload | <= 2.0% | 0.22% (VDD), 0.24% (VSS) | PASS (within 2.0%); the figure was lost with the run's folder | 0.22% (VDD), 0.26% (VSS) | `lrn_top-shift` (p22) |
| Static IR drop, tile and top added, at 1.25 times the power | <= 3% | func 1.90% (VDD), 2.04% (VSS); shift 0.37%, 0.35% | not rerun | func 1.91% (VDD), 2.32% (VSS); shift 0.37%, 0.38% | `make ir-maps` (release 1.2 build) |
| SLVT share of cells | <= 35% | 4.2% of the design (tile 0.6%, top 14.1%) | 2.7% of the design (tile 0.6%, top 9.6%) | 2.2% of the design (tile 0.6%, top 7.9%) | `make check-vt` |
| Hold buffers, share of cell area | < 8% | 5.19% of the design (tile 4.93%, top 6.17%) | 4.44% of the design (tile 4.93%, top 2.35%) | 4.66% of the design (tile 4.93%, top 3.45%) | `make check-hold` |
| Chain simulation with the stagger, whole patterns, hand-off chain files | pass | tile 4 of 4 chains in both phases, top 40 of 40 | tile 4 of 4 chains in both phases, top 40 of 40 | tile 4 of 4 chains in both phases, top 40 of 40 | `make chain-sim-tile chain-sim-top` |
| Four-state reset, control outputs known | pass | RTL and netlist pass | RTL and netlist pass | RTL and netlist pass | `make check-reset-x` |
| Tile outline and utilization | 1.6:1, 54% at start, die <= 5,120 um2 | 87.70 x 54.81 um core (1.60:1), 54% at floorplan, 63.6% routed, die 5,119.1 um2 | the same | the same | `lrn_tile-func` (t13) |
| Top outline | die <= 78,400 um2 | 439.452 x 178.200 um, 78,310.3 um2 | the same | the same | `lrn_top-func` (p21) |
| Size after synthesis | - | 13,630 cells a tile, 27,479 at the top besides its tile instances | the same | 13,630 cells a tile, 27,501 at the top | `lrn_tile-func`, `lrn_top-func` |
| Size as placed | - | 198,266 cells (8 tiles of 18,247 and a top of 52,290) | 189,102 cells (8 tiles of 18,247 and a top of 43,126) | 187,390 cells (8 tiles of 18,247 and a top of 41,414) | `lrn_tile-func`, `lrn_top-func` (t13, p21) |
| Mutants (all / control), top | 85% / 70% | 100% / 95% (30 of 30, 19 of 20) | PASS; the count was lost with the run's folder (RTL, bench and draw as in 1.0) | 100% / 95% (30 of 30, 19 of 20) | `lrn_top-func` (p21) |
| Mutants (all / control), tile | 85% / 70% | 100% / 85% (30 of 30, 17 of 20) | PASS; the count was lost with the run's folder (RTL, bench and draw as in 1.0) | 100% / 85% (30 of 30, 17 of 20) | `lrn_tile-func` (t13) |
| Coverage, lines / branches | 90% / 90% | 100% / 100% | 100% / 100% | 100% / 100% | `lrn_top-func` (p21) |

## Status

RTL is frozen at commit 282b406, the register block's mend of ENABLE after a core reset (before it, at 695cf58).
Later changes were to benches, records, documents and pictures.

Closed:
- A lane clash cut off by a core reset (release 1.3). With the synchronous reset of `err_lane_clash` in
  `rtl/top_lane_out.sv` removed, the register keeps a clash through the reset and ERR.LANE_CLASH reads 1 after it,
  and no CI step saw that. `tests/cases/top_reset_error_tb.sv` drives the top at its ports: one load's rows clash in
  a column's merge and in the spine's, the core reset falls after each of the ten edges that follow their taking,
  and after each release ERR must read 0 and `irq` stay 0; a round without a reset, first and last, must set
  ERR.LANE_CLASH and `irq`. It passes 126 checks on the RTL and fails on that fault (round 4: `irq` 1 and ERR
  00000004), which `make unit` runs as a variant that must fail. The same fault one stage before
  (`merge_clash` in a column) or after (the register block's `err_event`) fails it in rounds 3 and 5; these two
  were tried once and not committed (`runs/release-1.3.rst`).
- ENABLE after a core reset (release 1.2). A send that is out when the core leaves reset is acknowledged without
  being taken, so the core takes only a value that CTRL holds at or after the release, whether the send was a
  configuring one or that of an earlier CTRL write. The register block's unit bench writes CTRL 0 during a core
  reset with each kind of send out and checks that the core copy stays 0 from the release on. No crossing was
  added, and the crossing check passes with the waivers it had. The copies agree after a core reset within the
  interface's 8 `apb_clk` + 8 `core_clk` cycles (88 ns), which is also the unit bench's deadline; its worst case
  reads 65.5 ns. The top was laid out again by the committed flow, not by an ECO, so no ECO script or metal patch
  stands for it (`runs/release-1.2.rst` has the defect, the mend and the runs).
- The interface document states six outcomes that it had left silent or stated falsely, each where a reader looks
  (e8e6074): DEST_BUSY at a retire edge, the cycle of the tile's event pulses, core-register answers after an APB
  reset alone, an access answered before a core reset, the reference edge of ALIGN's bound, and withdrawing
  `ld_valid`. The design already behaved so.
- Release 1.3 (45f9c28) is signed off, as release 1.2 (cef8337) was before it: one clean `make signoff RELEASE=1` gave
  SIGNOFF PASS at both levels in both workloads, with func, shift and capture timed at SS, TT and FF, hold and static
  IR drop included and the constraint audit run in every mode. Our own scripts pass on the final netlists (flat timing
  and skew, the chain simulation with the stagger over whole patterns on the hand-off chain files, the four-state
  reset check, the SLVT share and the hold-buffer area).
- The top's buffers: 41,414 placed cells in 1.2 (43,126 in 1.1) against 52,290 in 1.0, within the 46,000 aimed at. The
  placer adds no buffers, estimates come from the kit's extraction rules, and hold repair pads only the ends under its
  margin. `make buffer-groups` counts the groups and traces where each ends (`runs/top-buffer-recovery.rst`).
- `make handoff` ran on the release 1.2 build after its sign-off (65 files and their manifest), and the IR maps and
  tables of `doc/integration.rst` come from the same runs.
- The flow's constraints match sign-off's. After the clock tree the layout is repaired and reported in sign-off's
  own modes at SS and FF, each scan-port bound counts from its own corner's mean arrival, and `scan_in[39]` is timed
  on `apb_clk` in func. The hold cells on the tiles' `scan_in` pins (215 in 1.0) are gone.
- Slack: in 1.1 setup at SS fell from 1.0's +56.3 to +43.9 ps in func and capture and from +42.6 to +38.6 ps in shift,
  hold at FF went from +5.0 to +5.4 ps, flat setup from +47.5 to +44.4 ps. The layout of 1.2 reads +39.7 ps of setup
  at SS in func and capture and +57.9 ps in shift, +6.8 ps of hold at FF and +33.3 ps of flat setup. All stay above
  the block's margin of +28 ps and +4.9 ps.
- The tile's hand-off SDCs are written for each mode and corner from the timer once the parasitics are read, as the
  top's are, and stand alone; the hand-off refuses an SDC that names a file outside it.
- The testbench and the two workloads equal the locked copies (the lock check passes in every run).
- Every audit has headroom, and `make signoff` prints each audit session's minutes and fails past two thirds
  (`runs/top-audit-time.rst`).
- The bench passes at both levels, with line and branch coverage at 100%. It catches 30 of 30 mutants at both
  levels, and 19 of 20 control mutants at the top and 17 of 20 in the tile (`runs/top-mutants.rst`,
  `runs/tile-mutants.rst`). The protocol models pass, and each counterexample is a bench case.

Open:
- The case above stands in a unit bench, because the top bench that the sign-off command runs is the locked copy;
  that bench has no core reset in the cycles after an error, so sign-off's own mutant draw would not catch the fault
  above. The same one-line fault on the paths of the other four ERR bits (ALIGN, TAG_FREE, LANE_EXTRA, DEST_BUSY)
  was not tried, and no bench case resets the core right after those errors.
- The top's own power in the func workload is 22.9 mW in 1.2, 6.8% below 1.0's 24.6 mW, short of the 10% aimed at
  (22.1 mW); in 1.1 it was 23.4 mW, 5.1% below. The best trial reached 22.70 mW (7.7%) with 3.4 ps less setup margin
  in the flow. Registers' clock pins and the clock tree took 14 of 1.1's 23 mW and no flow change reached them; a
  repeater that goes leaves its wire to the gate before it, so cells fell by 17% and power by 5%
  (`runs/top-buffer-recovery.rst`, five trials with power).
- The top's VSS drop in the func workload reads 1.60% at the run's power in 1.2, more than 1.0's 1.37% with less
  power (94.8 against 96.5 mW); its worst node is on the cell row at y = 115.29 um near x = 365 um. It is within the
  top's 2.0% share, and tile and top added read 2.32% of 3% at 1.25 times the power. The cause was not looked for.
- The tile was left as in 1.0. The same two flow changes there cut its hold cells by 7% a copy but took 13 ps of its
  flow setup, which its 28 ps margin rests on.
- The router's timer and OpenROAD read the tile's written SDC differently on one output timed against a reference
  register (`vec_data[560]`, setup +9.1 against +25.2 ps); this was seen and not explained.
- `make buffer-groups` counts the eight tile instances among the top's cells, in its total and its logic group,
  though its line says "besides 8 block instances": it prints 41,422 cells and logic 27,538 where the top has
  41,414 cells of its own (sign-off's count, in the table). The buffer groups are right. Not mended in this release.
- One control mutant of the top's draw survives (91 in `rtl/top_regs.sv`). It lets the core recover one `apb_clk`
  cycle sooner after a core reset, which no port can tell from the design and every stated bound allows
  (`runs/top-mutants.rst`).
- Three control mutants of the tile's draw survive (94, 103 and 108, 17 of 20 caught against the bar of 70%). Each
  removes the synchronous reset of one control register (R2's valid, R3's valid, the queue's ready). The shortest
  core reset still covers two edges, and the register is flushed at the second, so no port of the top can see
  them, though the tile's unit bench fails on each at the tile's own pins. A bench case with resets shorter than a
  cycle and across one edge, added after release 1.0 (75ca40d), passes on the design and on all three
  (`runs/tile-mutants.rst`).

## Using the repository

The test command, which CI runs from a clean checkout, is

    make ci

It runs the bench with coverage and mutants through the sign-off command, the unit benches, the tile from synthesis
through placement with its own checks and early sign-off, equivalence of the placed tile with its failing cases, the
top's early sign-off on its synthesized netlist, the floorplan and scan target check, and the audit-minutes and
buffer-group scripts on their two bad inputs each. A clean checkout took 15 minutes on this machine, with an empty
environment, at commit 45f9c28, with nothing else running (8 steps passed); the commits after it change records and
documents only. CI builds no tile views, so its early synthesis of the top keeps the tiles as untimed boxes. In a built tree the next `make top` then synthesizes the top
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
| `make buffer-groups` | the setup-repair, slew, hold, port and clock buffers of both levels by instance name, with where each group ends; `buffer-groups-cases` gives it a netlist without hold names and one without repair names, each of which must fail |
| `make check-cases` | each own check on its bad input under `tests/cases`, where it must fail; `handoff-chains-cases`, `ir-maps-cases` and `handoff-cases` do the same for the hand-off |
| `make chain-sim-tile chain-sim-top` | chain simulation over whole patterns on the final netlists; `make chain-sim-cases` runs it on 9 bad inputs, each of which must fail |
| `make unit` | clock selector, register block and tile unit benches, and the top-port reset error bench, each with its deliberate-bug variant |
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
