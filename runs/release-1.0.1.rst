Release 1.0.1: make signoff from a clean checkout, with audit headroom
======================================================================

Stage reached: sign-off under the release bars, runs t9, t10, p17 and p18.
Levels: ``lrn_tile`` and ``lrn_top``. Commit: 4304971.

Release 1.0 (abc4a43) signed off in one clean run of two: the second timed
out in the top's shift audit (``release-1.0``). Release 1.0.1 is the same
design, constraints and flow with the top's time-out raised to 360 minutes
(``patience = 6``, ``top-audit-time`` gives the cause and the figure) and with
``make signoff`` printing each audit session's minutes. The commits between
abc4a43 and 4304971 change records, documents, the hand-off collection's
rules, one bench case (75ca40d), the committed copies of old chain files
(removed), the patience, the ``make signoff`` recipe and one CI step, and no
RTL, constraint or flow file.

We cloned the repository at 4304971 into a new folder, with the locked files
beside it, linked ``build/`` to an empty folder under /var/cache, and ran

::

   env -i PATH=/usr/local/bin:/usr/bin:/bin HOME=<empty folder> TMPDIR=/tmp make signoff RELEASE=1

which rebuilt both levels from the RTL to GDS, ran the sign-off command with
``--release`` at each level in both workloads, ran our own scripts beside it,
and printed each audit session's minutes at its end. Every run ended SIGNOFF PASS, every own script passed, each audit session finished inside two thirds of its time-out, and make ended with status 0.

Wall time
---------

The run started at 21:39:53 UTC and ended at 02:40:19 on 22 December, 5 h 0 min in all
(GNU time: 123,322 s of user time).

==============================================  ==============  ==========
Phase                                           Cores           Time
==============================================  ==============  ==========
Tile, synthesis to GDS and timing views         4               3 min
Top, synthesis to GDS, views per mode, corner   8               8 min
Tile runs, both workloads, side by side         4 each          39 min
Own scripts and chain simulation                1 to 2 each     3 min
Top runs, both workloads, side by side          5 each          4 h 19 min
==============================================  ==============  ==========

Two other jobs shared the machine, and slowed the run somewhat: ``make
query-time`` (``top-audit-time``) ran four single-thread timer sessions
on the release 1.0 layout from 21:41 to 21:49, beside the tile's stages, and
the continuous-integration run of 895f91b ran from a clean clone from 23:22
to 23:47, beside the top runs' audits (24 min 31 s, 7 steps passed).

Audit minutes
-------------

``make audit-minutes`` at the end of the run:

::

   run              mode     corner start    end      minutes time-out share
   lrn_tile-func    capture  SS     22:03:07 22:14:16      11       60   19%
   lrn_tile-func    func     SS     21:53:28 22:03:07      10       60   16%
   lrn_tile-func    shift    SS     21:53:28 22:03:17      10       60   16%
   lrn_tile-shift   capture  SS     22:05:01 22:13:27       8       60   14%
   lrn_tile-shift   func     SS     21:56:57 22:05:01       8       60   13%
   lrn_tile-shift   shift    SS     21:56:58 22:07:32      11       60   18%
   lrn_top-func     capture  SS     00:49:43 02:39:54     110      360   31%
   lrn_top-func     func     SS     22:50:14 00:46:43     116      360   32%
   lrn_top-func     shift    SS     22:50:14 01:48:22     178      360   49%
   lrn_top-shift    capture  SS     00:49:06 02:39:02     110      360   31%
   lrn_top-shift    func     SS     22:49:16 00:46:14     117      360   32%
   lrn_top-shift    shift    SS     22:50:07 01:45:58     176      360   49%
   AUDIT MINUTES PASS: slowest lrn_top-func shift, 178 minutes, 49% of its 360-minute time-out (aim at most 67%)

Against the 1.0 release run, the top's func audits took 116 and 117 minutes (109 and 114 in 1.0), the shift
audits 178 and 176 (165 and 172) and the capture audits 110 and 110 (102 and 103). The slowest took
49% of its 360-minute time-out, inside the two thirds aimed at; at
release 1.0's 180 minutes it would have used 99%.

Verdicts
--------

=================  ==========  =================  ===========  ========  =========  ==========
Run                Verdict     Checks             Setup (ps)   Hold      IR drop    Power
=================  ==========  =================  ===========  ========  =========  ==========
t9 lrn_tile-func   PASS        28 passed, 6 n/a   +28.0        +4.9      0.327%     8.99 mW
t10 lrn_tile-shift PASS        28 passed, 6 n/a   +28.0        +4.9      0.074%     1.66 mW
p17 lrn_top-func   PASS        30 passed, 4 n/a   +42.6        +5.0      1.374%     96.5 mW
p18 lrn_top-shift  PASS        30 passed, 4 n/a   +42.6        +5.0      0.243%     17.8 mW
=================  ==========  =================  ===========  ========  =========  ==========

The lock check ran in every run, with the locked files beside the clone. The
checks that had nothing to judge are those of release 1.0, for its reasons.
The record check compared every figure with ``runs/signoff.csv``, and each
figure of the four reports equals that of the release 1.0 run but the
simulator's own time (``rtl_simulation_s``).

Own scripts
-----------

::

   flat_timing PASS setup 47.5 ps (func slow), hold 5.2 ps (func fast), skew 34.8 ps (func slow, limit 100 ps)
   reset_x PASS rtl no unknown output, netlist no unknown output (scan_out not checked on the stitched netlist)
   vt_share PASS SLVT lrn_tile 0.6 %, lrn_top 14.1 %, design 4.2 % (limit 35 %)
   hold_area PASS hold buffers lrn_tile 4.93 %, lrn_top 6.17 %, design 5.19 % of cell area (limit under 8 %)
   odd: CHAIN SIM lrn_tile PASS
   even: CHAIN SIM lrn_tile PASS
   40 passed, 0 failed
   CHAIN SIM lrn_top PASS

These equal the release 1.0 run's.

What was not run, and what stays open
-------------------------------------

* ``make handoff`` and ``make ir-maps`` were not run on this build. The
  hand-off and the IR maps stay those collected from the release 1.0 run,
  whose layouts and figures this run repeats.
* The open items of release 1.0 stay open (README): the surviving control
  mutants, and the flow's own shift budgets against sign-off's.
* One clean run of this commit was made. Its slowest audit took
  49% of its time-out; a machine that ran it more than
  35% slower would still pass the time-out but fail the aim, which
  ``make audit-minutes`` would show.
