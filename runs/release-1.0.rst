Release 1.0: make signoff from a clean checkout
================================================

Stage reached: sign-off under the release bars, runs t7, t8, p15 and p16.
Levels: ``lrn_tile`` and ``lrn_top``. Commit: abc4a43.

We cloned the repository at abc4a43 into a new folder, linked ``build/`` to an
empty folder under /var/cache, and ran

::

   env -i PATH=/usr/local/bin:/usr/bin:/bin HOME=<empty folder> TMPDIR=/tmp make signoff RELEASE=1

which rebuilt both levels from the RTL to GDS, ran the sign-off command with
``--release`` at each level in both workloads, and ran our own scripts
beside it. The release bars fail any open item, and a release compares its
figures with ``runs/signoff.csv`` and writes none. Every run ended SIGNOFF
PASS, every own script passed, and the make ended with status 0.

Wall time
---------

The run started at 09:27:38 UTC and ended at 14:25:00, 4 h 57 min in all,
at 7 cores on average (GNU time: 123,588 s of user time).

==============================================  ==============  ==========
Phase                                           Cores           Time
==============================================  ==============  ==========
Tile, synthesis to GDS and timing views         4               3 min
Top, synthesis to GDS, views per mode, corner   8               9 min
Own scripts and chain simulation                1 to 2 each     5 min
Tile runs, both workloads, side by side         4 each          42 min
Top runs, both workloads, side by side          5 each          4 h 12 min
==============================================  ==============  ==========

The tile runs start once the tile's views exist and run beside the top's
layout and our own scripts. Each top run waits for the tile run of its
workload, whose power report it reads, so the top runs set the wall time.
Inside them the constraint audit, which traces each of the top's 4,922
ports in every mode, takes most of the time.

Verdicts
--------

=================  ==========  =================  ===========  ========  =========  ==========
Run                Verdict     Checks             Setup (ps)   Hold      IR drop    Power
=================  ==========  =================  ===========  ========  =========  ==========
t7 lrn_tile-func   PASS        28 passed, 6 n/a   +28.0        +4.9      0.327%     8.99 mW
t8 lrn_tile-shift  PASS        28 passed, 6 n/a   +28.0        +4.9      0.074%     1.66 mW
p15 lrn_top-func   PASS        30 passed, 4 n/a   +42.6        +5.0      1.374%     96.5 mW
p16 lrn_top-shift  PASS        30 passed, 4 n/a   +42.6        +5.0      0.243%     17.8 mW
=================  ==========  =================  ===========  ========  =========  ==========

Setup is the worst of func, shift and capture at SS, hold the worst at FF,
and the IR drop the worse rail. The top's worst setup is the shift mode's
``scan_en`` into an even tile, and func and capture have +56.3 ps. The
checks that had nothing to judge carry the command's reason: frozen (the
configuration freezes nothing), antenna (the kit has no antenna rules),
rebuilt (no committed view is listed) and faults (none is listed), at both
levels, and in the tile also macros (the tile holds none) and levels (no
hardened block inside it). At the top both are judged, with the eight tiles
as macros. The record check compared every figure with
``runs/signoff.csv`` and found each within its tolerance.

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

Flat timing in shift gave +58.0 ps of setup at SS and +5.5 ps of hold at
FF. In the top's chain simulation 26,714 of the 39,476 flops took a new
value in at least one of the 8 captures.

The figures equal those of the earlier runs t5, t6, p13 and p14, and the
layouts that the clean checkout built match them, so the committed flow
rebuilds the signed-off design from nothing.

Two attempts that stopped
-------------------------

The first two clean runs stopped within minutes, and each fault was fixed
in the Makefile before the run above.

* At 007627e the top's floorplan stopped on the tile's missing abstract.
  The top's stages did not wait for the tile's LEF, and the tile's timing
  views entered the top only when they already existed, so a clean build
  would also have synthesized the top with the tiles as untimed boxes. The
  top's stages now depend on the tile's abstract and views (6a30cea). Only
  CI's early synthesis, which builds no tile, leaves the views out.
* At 6a30cea the tile's synthesis, now a prerequisite of the top's,
  inherited the top's target settings and stopped on the missing view. The
  settings are private to the top's target (abc4a43).

After the run
-------------

``make handoff``, ``handoff-cases``, ``handoff-chains-cases`` and
``ir-maps-cases`` ran on the release build at 0924241, after the release.
The hand-off holds 60 files and its manifest, which names the four runs as
PASS and checks the tile views against the top's runs. The eight IR maps
give the same worst drops as the integration notes (tile func VDD 0.408%,
top func VSS 1.718% at 1.25 times the power). Each bad-input case was
refused for its reason (3, 7 and 2 cases).

::

   handoff: 60 files and their manifest in build/handoff
   handoff-cases: 3 bad inputs refused
   handoff-chains-cases: 7 bad inputs refused
   ir-maps-cases: the maps refused both bad inputs

A second clean run that timed out
---------------------------------

A second clean ``make signoff RELEASE=1``, of 07d972f (the design, constraints
and flow of abc4a43), was run as above on a machine of the same kind (15
cores, 48 GiB): a new clone, ``build/`` linked to an empty folder under
/var/cache, the same empty environment. make exited 2 after 5 h 21 min.

=================================  ==============  ==========================================
Run                                Verdict         Note
=================================  ==============  ==========================================
``lrn_tile-func``, ``-shift``      SIGNOFF PASS    27 passed; lock N/A, no locked copy stood
                                                   beside that clone
``lrn_top-func``                   SIGNOFF PASS    30 passed, lock included
``lrn_top-shift``                  SIGNOFF FAIL    clocks, sdc, constrained, exceptions: the
                                                   shift audit had not finished after 180
                                                   minutes; record then failed on the four
                                                   figures that the audit gives
=================================  ==============  ==========================================

Every figure that it measured equals this release's (setup +42.6 ps, hold
+4.96 ps, 96.533 and 17.81 mW, tile +28.0 ps, 8.99 and 1.657 mW, die
78,310 um2), and our own scripts passed.

The audit sessions of both runs, from their folders' times (``make
audit-minutes`` on this release's folders gives the first three columns):

==================  =======  ===============  ===============
Run                 Mode     This release     Second run
==================  =======  ===============  ===============
``lrn_top-func``    func     109 min          126 min
``lrn_top-func``    capture  102 min          99 min
``lrn_top-func``    shift    165 min          not recorded
``lrn_top-shift``   func     114 min          128 min
``lrn_top-shift``   capture  103 min          102 min
``lrn_top-shift``   shift    172 min          over 180 min
==================  =======  ===============  ===============

The shift audit of ``lrn_top-shift`` had written 48,941 lines of its output
when it was stopped, against about 74,000 for func. Against the 180-minute
time-out of ``patience = 3``, this release's slowest audit used 95% and the
second run's more than 100%, so one clean run of two signed off. Release 1.0.1
replaces this release once it gives every audit headroom.

What stays open or unchecked
----------------------------

* Control mutant 91 survives in the top's draw (``top-mutants.rst``), and
  control mutants 94, 103 and 108 in the tile's (``tile-mutants.rst``). No
  port of the top can see any of them, and both levels clear the bars.
* The flow's own shift budgets differ from sign-off's
  (``top-signoff-3.rst``). Sign-off judged the layout against its own.
* CI was not part of this run. It passed at 6a30cea in 26 minutes and at
  2a26f57 in 29 minutes on the same machine, with the release run beside it,
  and at 0924241 (the bench case after the release) in 24 minutes.
