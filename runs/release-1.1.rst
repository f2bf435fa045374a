Release 1.1: buffer recovery at the top, with the flow timed in sign-off's modes
================================================================================

Stage reached: sign-off under the release bars, runs t11, t12, p19 and p20.
Levels: ``lrn_tile`` and ``lrn_top``. Commit: e674664.

Release 1.1 is release 1.0.1 (4304971) with the top's flow changed as
``top-buffer-recovery`` records: the placer adds no buffers, estimates come
from the kit's extraction rules, hold repair pads only the ends under 10 ps,
and after the clock tree every repair and report times func, shift and
capture with sign-off's own SDCs at SS and FF. The tile's layout is that of
1.0.1; its hand-off SDCs are now written for each mode and corner. The RTL,
the bench and the workloads are unchanged, and equal the locked copies.
Before the release the top's layout figures in ``runs/signoff.csv`` were
renewed by sign-off with ``--only placement,routing,slack,power,electrical,antenna
--record`` in both workloads on a build of the same layout (commit e674664).

We cloned the repository at e674664 into a new folder, with the locked files
beside it, linked ``build/`` to an empty folder under /var/cache, and ran

::

   env -i PATH=/usr/local/bin:/usr/bin:/bin HOME=<empty folder> TMPDIR=/tmp make signoff RELEASE=1

which rebuilt both levels from the RTL to GDS, ran the sign-off command with
``--release`` at each level in both workloads, ran our own scripts beside it,
and printed each audit session's minutes at its end. Every run ended SIGNOFF
PASS, every own script passed, each audit session finished inside two thirds of
its time-out, and make ended with status 0.

The run's folder and logs under /var/cache were lost when its machine was
replaced, before this record was written. The verdicts, the slowest audit line
and the figures below were taken down from the run's output as it ended; the
full audit-minutes table, the top's IR drop figures and the mutant counts were
not, and are not given here.

Wall time
---------

The run started at 04:54:18 UTC on 22 December and ended at 09:32:58, 4 h 39 min
in all (GNU time: 116,081 s of user time). Layout trials of the previous
release's build shared the machine during part of it.

Audit minutes
-------------

``make audit-minutes`` at the end of the run:

::

   AUDIT MINUTES PASS: slowest lrn_top-shift shift, 136 minutes, 38% of its 360-minute time-out (aim at most 67%)

The per-session table of this run was lost with its folder (above).

Verdicts
--------

=================  ==========  =================  ===========  ========  ==============  ==========
Run                Verdict     Checks             Setup (ps)   Hold      IR drop         Power
=================  ==========  =================  ===========  ========  ==============  ==========
t11 lrn_tile-func  PASS        28 passed, 6 n/a   +28.0        +4.9      pass            8.99 mW
t12 lrn_tile-shift PASS        28 passed, 6 n/a   +28.0        +4.9      pass            1.66 mW
p19 lrn_top-func   PASS        30 passed, 4 n/a   +38.6        +5.4      pass (<= 2.0%)  95.3 mW
p20 lrn_top-shift  PASS        30 passed, 4 n/a   +38.6        +5.4      pass (<= 2.0%)  17.5 mW
=================  ==========  =================  ===========  ========  ==============  ==========

The checks with nothing to judge are frozen, macros, antenna, rebuilt, levels
and faults in the tile, and frozen, antenna, rebuilt and faults at the top, for
release 1.0's reasons. The record check passed 17 of 17: each figure of the
four reports lies within 2% of ``runs/signoff.csv``, whose top figures were
renewed at e674664. The setup figure is the worst over every mode; the top's
func and capture modes read +43.9 ps and shift +38.6 ps (flow reports of the
same layout).

Figures against release 1.0.1
-----------------------------

=======================================  ===============  ===============
Figure                                   1.0.1 (p17, p18)  1.1 (p19, p20)
=======================================  ===============  ===============
Top's own placed cells                   52,290           43,126
Top's cell area                          6,397.9 um2      5,741.5 um2
Top's routed wire                        858,827 um       851,439 um
Setup at SS, worst mode                  +42.6 ps         +38.6 ps
Hold at FF, worst mode                   +5.0 ps          +5.4 ps
Power, func / shift                      96.5 / 17.8 mW   95.3 / 17.5 mW
Top's own power, func / shift            24.6 / 4.55 mW   23.4 / 4.29 mW
=======================================  ===============  ===============

The top's own power is the top run's power less eight times the tile run's.
The func figure is 5.1% below 1.0's, short of the 10% aimed at
(``top-buffer-recovery``).

Own scripts
-----------

::

   flat_timing PASS setup 44.4 ps (func slow), hold 8.8 ps (func fast), skew 31.7 ps (func slow, limit 100 ps)
   reset_x PASS rtl no unknown output, netlist no unknown output (scan_out not checked on the stitched netlist)
   vt_share PASS SLVT lrn_tile 0.6 %, lrn_top 9.6 %, design 2.7 % (limit 35 %)
   hold_area PASS hold buffers lrn_tile 4.93 %, lrn_top 2.35 %, design 4.44 % of cell area (limit under 8 %)
   odd: CHAIN SIM lrn_tile PASS
   even: CHAIN SIM lrn_tile PASS
   40 passed, 0 failed
   CHAIN SIM lrn_top PASS

What was not run, and what stays open
-------------------------------------

* ``make handoff`` and ``make ir-maps`` were not run on the release build
  before its folder was lost.
* After the loss the layout was rebuilt from a clean clone of e674664 (both
  levels, RTL to GDS, 8 min 25 s; the top's cell area and its own power came
  out equal to the release's, 5,741.5 um2 and 23.36 mW) and the sign-off
  command was run with ``--only power,ir`` on the tile and
  ``--only placement,power,ir`` on the top in both workloads. These runs are
  no sign-off. Our own scripts on that build repeated the lines above but flat
  timing, which was not rerun. ``make ir-maps`` on them read, at 1.25 times
  the power, tile and top worst drops added of 1.555% (VDD) and 2.440% (VSS)
  in func and 0.268% and 0.422% in shift, against 3%. Its top func VSS map
  alone reads 2.115%. In these partial runs the top took the tiles' power
  from Liberty only, since the tile runs were not whole (the command says the
  top's power and drop are then estimates), so these figures are not the
  release's and are not quoted as such. That the top's VSS drop reads more
  than release 1.0's (1.37% at the run's power) with less current is not
  explained here and stays open.
* The open items of release 1.0 stay open (README): the surviving control
  mutants. The tile's layout is unchanged, and its written SDC is read
  differently by the router's timer and OpenROAD on one output
  (``vec_data[560]``), not explained.
* One clean run of this commit was made.
