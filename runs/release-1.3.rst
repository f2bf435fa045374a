Release 1.3: a lane clash that a core reset cuts off is tested at the top's ports
=================================================================================

Stage reached: sign-off under the release bars, runs t15, t16, p23 and p24.
Levels: ``lrn_tile`` and ``lrn_top``. Commit: 45f9c28.

Release 1.3 is release 1.2 with one more unit bench and its fault variant
(``make unit``). The RTL (frozen at 282b406), the top bench that the sign-off
command runs, the workloads, the constraints and the flow are those of
release 1.2.

The fault that no test saw
--------------------------

In ``rtl/top_lane_out.sv`` the register ``err_lane_clash``, beside the lane
output register R5, is cleared by the synchronous core reset (line 62). With
that line removed the register keeps its value through the reset. When a
core reset comes one edge after a clash reached R5, the register still holds
1 at the release, the register block's event register takes it at the first
edge out of reset, and ``ERR.LANE_CLASH`` reads 1 after the reset, with
``irq`` 1 if ``IRQ_EN.LANE_CLASH`` is set. The interface clears ERR with
every core reset, so the fault shows at the top's ports.

Every CI step passed on it. The top bench that the sign-off command runs is
the locked copy, and none of its runs has a core reset in the cycles that
follow a clash. At power-up the register starts unknown; in the four-state
simulator the bench's ``apb`` run does fail on the fault (``irq`` x after the
start-up once IRQ_EN is set), but the sign-off command runs the bench in
two states. The sign-off bench is locked, so the case could not go into it.

The bench
---------

``tests/cases/top_reset_error_tb.sv`` drives ``lrn_top`` at its ports in the
simulator, with the RTL of both levels. One load takes rows from banks 0, 1
and 4, all taken at one edge A. Bank 4's two lanes are also in bank 0's
row, which shares its column, and in bank 1's row, which does not, so the
rows clash both in column 0's merge and in the spine's. ``IRQ_EN`` holds
LANE_CLASH alone.

* In round k, for k = 0 to 9, ``rst_n`` falls 0.3 of a period after edge
  A + k and is held for five cycles. The last edge ahead of the reset thus
  finds the clash at each stage from the tiles' queues to the sticky bit.
  After the release ERR must read 0 once the core answers, and ``irq`` must
  be 0 at every ``apb_clk`` edge from the interface's irq bound after the
  release (4 ``apb_clk`` + 6 ``core_clk`` cycles) until the read has ended.
* A round without a reset, first and last, must set ``ERR.LANE_CLASH`` (ERR
  reads exactly 00000004) and ``irq``, and a write of 1s to ERR must clear
  both. This shows that the rows make the clash and that the resets leave
  the report working.

On the RTL the bench passes 126 checks. On the fault variant
(``tests/cases/top_lane_out_clash_no_reset.sv``, line 62 removed) it fails in
round k = 4: ``irq`` is 1 after the release and ERR reads 00000004. ``make
unit`` runs both and looks for that ERR read in the variant's log, and CI
runs ``make unit``.

Two probes, not committed as variants, remove the same reset one stage
either side on the clash's path. Without the reset of ``merge_clash`` in
``rtl/top_column.sv`` the bench fails in round 3; without that of
``err_event`` in ``rtl/top_regs.sv`` it fails in round 5, and ERR reads X
after the start-up in four states.

Not covered: the bench makes only the lane clash. The same one-line fault in
the registers on the paths of the other four error bits (ALIGN in the tiles,
TAG_FREE in the columns, LANE_EXTRA and DEST_BUSY in the scoreboard) was not
tried, and no bench case puts a core reset in the cycles after those errors. The sign-off command draws its
mutants against the locked bench alone, so a drawn mutant of that kind, in
those registers or in this one, would survive there too.

The release run
---------------

We cloned the repository at 45f9c28 into a new folder, with the locked files
beside it, linked ``build/`` to an empty folder under /var/cache, and ran

::

   env -i PATH=/usr/local/bin:/usr/bin:/bin HOME=<empty folder> TMPDIR=/tmp make signoff RELEASE=1

which rebuilt both levels from the RTL to GDS, ran the sign-off command with
``--release`` at each level in both workloads, ran our own scripts beside it,
and printed each audit session's minutes at its end. Before it, CI
(``.ci/run``) passed from a clean clone of the same commit with an empty
environment: 8 steps in 898 s, the unit step printing "4 benches pass, 4
deliberate-bug variants fail". Nothing else ran on the machine during the
release run.

Every run ended SIGNOFF PASS, every own script passed, each audit session
finished inside a fifth of its time-out, and make ended with status 0.

Wall time
---------

The run started at 06:42:22 UTC on 24 December and ended at 08:53:39,
2 h 11 min in all (GNU time: 52,799 s of user time, 683% of a core,
14.0 GB at most).

Audit minutes
-------------

``make audit-minutes`` at the end of the run:

::

   run              mode     corner start    end      minutes time-out share
   lrn_tile-func    capture  SS     06:54:46 06:57:55       3       60    5%
   lrn_tile-func    func     SS     06:51:21 06:54:46       3       60    6%
   lrn_tile-func    shift    SS     06:51:22 06:56:50       5       60    9%
   lrn_tile-shift   capture  SS     06:59:57 07:02:57       3       60    5%
   lrn_tile-shift   func     SS     06:57:10 06:59:57       3       60    5%
   lrn_tile-shift   shift    SS     06:57:10 07:00:08       3       60    5%
   lrn_top-func     capture  SS     08:07:42 08:53:22      46      360   13%
   lrn_top-func     func     SS     07:17:43 08:07:14      50      360   14%
   lrn_top-func     shift    SS     07:17:57 08:17:20      59      360   16%
   lrn_top-shift    capture  SS     08:06:41 08:52:15      46      360   13%
   lrn_top-shift    func     SS     07:16:15 08:06:14      50      360   14%
   lrn_top-shift    shift    SS     07:16:33 08:16:09      60      360   17%
   AUDIT MINUTES PASS: slowest lrn_top-shift shift, 60 minutes, 17% of its 360-minute time-out (aim at most 67%)

Verdicts
--------

==================  ==========  =================  ===========  ========  ==============  ==========
Run                 Verdict     Checks             Setup (ps)   Hold      IR drop         Power
==================  ==========  =================  ===========  ========  ==============  ==========
t15 lrn_tile-func   PASS        28 passed, 6 n/a   +28.0        +4.9      0.327%          8.99 mW
t16 lrn_tile-shift  PASS        28 passed, 6 n/a   +28.0        +4.9      0.074%          1.66 mW
p23 lrn_top-func    PASS        30 passed, 4 n/a   +39.7        +6.8      1.197%, 1.598%  94.85 mW
p24 lrn_top-shift   PASS        30 passed, 4 n/a   +39.7        +6.8      0.220%, 0.264%  17.20 mW
==================  ==========  =================  ===========  ========  ==============  ==========

The sign-off command's last lines of each run, from the run's output:

::

   SIGNOFF PASS lrn_tile-func: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS lrn_tile-shift: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS lrn_top-shift: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_wavefront_rate_pct=100 bench_latency_cycles=5 synth_cells=27501 die_area_um2=78310
     core_area_um2=78073 cell_area_um2=5604.3 wire_length_um=8.5081e+05 power_mw=94.847 period_ns=1
     setup_slack_ns=0.039657 hold_slack_ns=0.006772 timed_endpoints=61791 exceptions=22
     excepted_endpoints=3959 max_delays_ns=6
   SIGNOFF PASS lrn_top-func: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures line is folded here; the command prints it as one line.

Every figure of these runs equals release 1.2's (t13, t14, p21, p22): the
record check passed 17 of 17 in each run against ``runs/signoff.csv``,
unchanged since 2ecd814, and the figures that it does not record read the
same: IR drop as in the table, mutants 30 of 30 and 19 of 20 control at the
top (survivor 91 in ``rtl/top_regs.sv``) and 30 of 30 and 17 of 20 in the
tile (94, 103, 108), coverage 100% of 354 lines and 115 branches at the top
and of 117 lines and 31 branches in the tile, crossings 13 of 13. The
layout is that of 1.2: ``make doc-images`` on the run's build drew both
pictures pixel for pixel equal to the committed ones (ImageMagick's compare:
0 pixels differ), so they were not committed again.

Own scripts
-----------

::

   flat_timing PASS setup 33.3 ps (func slow), hold 8.8 ps (func fast), skew 19.3 ps (func slow, limit 100 ps)
   reset_x PASS rtl no unknown output, netlist no unknown output (scan_out not checked on the stitched netlist)
   vt_share PASS SLVT lrn_tile 0.6 %, lrn_top 7.9 %, design 2.2 % (limit 35 %)
   hold_area PASS hold buffers lrn_tile 4.93 %, lrn_top 3.45 %, design 4.66 % of cell area (limit under 8 %)
   odd: CHAIN SIM lrn_tile PASS
   even: CHAIN SIM lrn_tile PASS
   40 passed, 0 failed
   CHAIN SIM lrn_top PASS

Not run
-------

``make handoff`` and ``make ir-maps`` were not run on this build. The
layout and the power equal release 1.2's, so the hand-off and the IR maps
of ``doc/integration.rst`` stay those of the 1.2 build.

What stays open
---------------

* The fault paths named under "Not covered" above, and the locked sign-off
  bench, which cannot carry the new case.
* Release 1.2's open items, unchanged: the top's VSS drop in func above 1.0's
  with less power, cause not looked for; the top's own func power above the
  22.1 mW aimed at in 1.1; the surviving control mutants; the tile's
  ``vec_data[560]`` read differently by the router's timer and OpenROAD;
  the count of ``make buffer-groups``.
* One clean run of this commit was made.
