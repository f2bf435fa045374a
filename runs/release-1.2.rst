Release 1.2: ENABLE after a core reset is the value that CTRL holds
======================================================================

Stage reached: sign-off under the release bars, runs t13, t14, p21 and p22.
Levels: ``lrn_tile`` and ``lrn_top``. Commit: cef8337.

Release 1.2 is release 1.1 with one change of the RTL, in the register block
of the top (``rtl/top_regs.sv``, commit 282b406, the RTL freeze), and the top
laid out again for it. The tile, the top bench, the workloads, the
constraints and the flow are those of release 1.1.

The defect
----------

A CTRL write made while the core was in reset did not reach the core at the
release. The send that was out when the reset came kept its request high
through the reset, because the core's request synchronizer and acknowledge
are held in reset: either a configuring send, which the APB side starts once
it sees the core dead, or the send of a CTRL write that the core had not yet
taken. The write only set the pending flag, and the held ENABLE kept the
value from before it. At the release the core loaded that value, so with
CTRL written 0 during the reset every ``bank<i>_ready`` rose about three
cycles after the top's synchronizer released and stayed 1 for 53 to 63
cycles, until the send of the current value followed. Each step met the
crossing bound from the release, so no bound check saw it.

The mend (282b406): the core arms its capture only once it has seen the
request low after the release. Two flops mark the request synchronizer as
holding samples taken after the release, and one flop arms. A request that is
high before that is acknowledged without being taken; the APB side then drops
it and sends CTRL again, because it still sees the core dead or has the write
pending. The held data still changes only when a send starts, and no signal
crosses that did not before, so the crossing check passes with the waivers
of release 1.1, unchanged in ``signoff/lrn_top.toml`` (``crossings`` 13 of 13
items in p21 and p22).

The register block's unit bench (``make unit``) gained the case: CTRL written
0 during a core reset, released 100 to 400 ns after the write, well past its
bound, with three kinds of send out (the APB domain released first, as at
boot; a configuring send started during the reset; the send of a CTRL write
whose core reset came before the core took it), four rounds each, and the
core copy of ENABLE checked to stay 0 from the release on. On the RTL before
the mend it fails 12 of 12 rounds; on the mended RTL the bench passes 960
checks of 960.

The mend costs one handshake after every core reset: the bench's worst time
from the release to agreeing copies went from 40.5 to 65.5 ns. The unit
bench's deadline after a reset had been 5 ``apb_clk`` + 4 ``core_clk``
cycles (54.0 ns), tighter than the interface's bound for that case, 8 + 8
cycles from the release of either reset synchronizer (88.0 ns); it is now
the interface's bound. The top bench checks the interface's bounds as
before and passes.

The layout
----------

The top was laid out again by the committed flow, from synthesis to GDS, and
not by an ECO on release 1.1's database. The change is three flops and their
gates in ``u_regs``, and ``make signoff`` rebuilds every result from the
committed files, so a new run is what the release rebuilds anyway; an ECO
would have needed the netlist change placed by hand and then a flow stage of
its own to be rebuilt. No ECO script or metal patch was written for it.

On the new layout the top has 41,414 placed cells of its own (43,126 in
1.1) and a cell area of 5,604.3 um2 (5,741.5). The flow's setup at SS is
+35.6 ps in func and capture and +61.0 ps in shift (+43.9 and +38.6 ps in
1.1), above the block's margin of +28 ps; the worst func path runs from
``ld_dest[0]`` to the scoreboard's DEST_BUSY register, not through the
register block. The global route ends with 6 tracks of overflow on 6 gcell
edges and no edge short of tracks, and detailed routing ends with no
violation. ``make buffer-groups``: repair 3,039, slew 2,787, hold 2,801,
port 4,927 and clock 330 cells. Its total (41,422) and its logic group count
the eight tile instances as cells, though its line says "besides 8 block
instances"; the buffer groups are not affected. The script was left as it is
in this release.

Before the release the top's figures in ``runs/signoff.csv`` were renewed by
the sign-off command with ``--only design,size,placement,routing,slack,
power,electrical,antenna --record`` in both workloads on a build of the same
layout (3ff47a9). Its power rows kept release 1.1's figures (95.28 and
17.54 mW) at first: a top run with ``--only`` counts the tiles from Liberty
alone when no whole tile run stands in the build, so its power is the top's
own, 22.93 mW in func and 3.94 mW in shift.

A first release run, from a clean clone of 3ff47a9, was cut off after about
three hours when its machine was shut down, which ended all its runs. Both
tile runs had ended SIGNOFF PASS (28 passed), and in both top runs every
check that had ended had passed (slack, ir and mutants among them) while the
constraint audits still ran. Its folder went with the machine. Before that, its tile runs had been copied into the build of the
same layout and the top's power check run again with ``--only power
--record``: 94.847 mW in func and 17.1995 mW in shift, 0.45% and 1.95% under
the rows kept from 1.1, and the file was renewed with them (2ecd814). The
pictures of the new layout followed (cef8337), and the release was run again
from that commit.

The release run
---------------

We cloned the repository at cef8337 into a new folder, with the locked files
beside it, linked ``build/`` to an empty folder under /var/cache, and ran

::

   env -i PATH=/usr/local/bin:/usr/bin:/bin HOME=<empty folder> TMPDIR=/tmp make signoff RELEASE=1

which rebuilt both levels from the RTL to GDS, ran the sign-off command with
``--release`` at each level in both workloads, ran our own scripts beside it,
and printed each audit session's minutes at its end.

Every run ended SIGNOFF PASS, every own script passed, each audit session
finished inside a fifth of its time-out, and make ended with status 0.

Wall time
---------

The run started at 06:10:47 UTC on 23 December and ended at 08:27:10,
2 h 16 min in all (GNU time: 56,477 s of user time, 703% of a core,
14.3 GB at most). Nothing else ran on the machine during it, which is why it
took half the time of release 1.1's run, whose audits shared the machine with
layout trials.

Audit minutes
-------------

``make audit-minutes`` at the end of the run:

::

   run              mode     corner start    end      minutes time-out share
   lrn_tile-func    capture  SS     06:22:15 06:25:26       3       60    5%
   lrn_tile-func    func     SS     06:19:12 06:22:14       3       60    5%
   lrn_tile-func    shift    SS     06:19:13 06:26:09       7       60   12%
   lrn_tile-shift   capture  SS     06:24:33 06:28:04       4       60    6%
   lrn_tile-shift   func     SS     06:21:44 06:27:03       5       60    9%
   lrn_tile-shift   shift    SS     06:21:44 06:24:33       3       60    5%
   lrn_top-func     capture  SS     07:43:25 08:26:53      43      360   12%
   lrn_top-func     func     SS     06:47:20 07:42:20      55      360   15%
   lrn_top-func     shift    SS     06:47:20 07:50:09      63      360   17%
   lrn_top-shift    capture  SS     07:40:12 08:23:47      44      360   12%
   lrn_top-shift    func     SS     06:43:58 07:39:40      56      360   15%
   lrn_top-shift    shift    SS     06:44:37 07:48:52      64      360   18%
   AUDIT MINUTES PASS: slowest lrn_top-shift shift, 64 minutes, 18% of its 360-minute time-out (aim at most 67%)

Verdicts
--------

==================  ==========  =================  ===========  ========  ==============  ==========
Run                 Verdict     Checks             Setup (ps)   Hold      IR drop         Power
==================  ==========  =================  ===========  ========  ==============  ==========
t13 lrn_tile-func   PASS        28 passed, 6 n/a   +28.0        +4.9      0.327%          8.99 mW
t14 lrn_tile-shift  PASS        28 passed, 6 n/a   +28.0        +4.9      0.074%          1.66 mW
p21 lrn_top-func    PASS        30 passed, 4 n/a   +39.7        +6.8      1.197%, 1.598%  94.85 mW
p22 lrn_top-shift   PASS        30 passed, 4 n/a   +39.7        +6.8      0.220%, 0.264%  17.20 mW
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

The checks with nothing to judge are frozen, macros, antenna, rebuilt, levels
and faults in the tile, and frozen, antenna, rebuilt and faults at the top,
for release 1.0's reasons. The record check passed 17 of 17 in each run:
each figure lies within 2% of ``runs/signoff.csv``, and the top's power is
the figure renewed at 2ecd814 (94.847 and 17.1995 mW). Setup and hold are
the worst over every mode; the top reads +39.7 ps of setup at SS in func and
capture and +57.9 ps in shift, and +6.8 ps of hold at FF in func and capture
and +8.5 ps in shift. The top's IR drop is VDD then VSS, of its 2.0% share;
the worst VDD node is ``u_tile7``'s in func and ``u_tile5``'s in shift.
Mutants: 30 of 30 and 19 of 20 control at the top (survivor 91 in
``rtl/top_regs.sv``), 30 of 30 and 17 of 20 in the tile (94, 103, 108).
Coverage 100% of 354 lines and 115 branches at the top. The bench reads a
latency of 5 cycles and a wavefront rate of 100%.

Figures against release 1.1
---------------------------

=======================================  ===============  ===============
Figure                                   1.1 (p19, p20)   1.2 (p21, p22)
=======================================  ===============  ===============
Top's own placed cells                   43,126           41,414
Top's cell area                          5,741.5 um2      5,604.3 um2
Top's routed wire                        851,439 um       850,810 um
Setup at SS, func and capture / shift    +43.9 / +38.6    +39.7 / +57.9 ps
Hold at FF, worst mode                   +5.4 ps          +6.8 ps
Power, func / shift                      95.3 / 17.5 mW   94.85 / 17.20 mW
Top's own power, func / shift            23.4 / 4.29 mW   22.93 / 3.94 mW
Top's IR drop, func, VDD / VSS           not kept         1.20% / 1.60%
=======================================  ===============  ===============

The top's own power is the top run's power less eight times the tile run's.
The func figure is 6.8% below 1.0's 24.6 mW, short of the 10% aimed at in
1.1 (``top-buffer-recovery``); this release had no power target.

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

After the run
-------------

In the release clone, ``make handoff ir-map-pictures`` ran on the run's
build: the hand-off holds 65 files and their manifest, and the IR maps, at
1.25 times each workload's power, read tile and top worst drops added of
1.905% (VDD) and 2.322% (VSS) in func and 0.367% and 0.380% in shift,
against 3%. The four top pictures and the tables of ``doc/integration.rst``
were renewed from them; the tile's maps came out equal to those committed.

What stays open
---------------

* The top's VSS drop in func reads 1.60% at the run's power, more than
  release 1.0's 1.37% with less power (94.85 against 96.5 mW). Its worst
  node is on the cell row at y = 115.29 um near x = 365 um, where 1.0's was
  near x = 380, y = 107.7 um. It is within the top's 2.0% share and the
  block's 3%; the cause was not looked for in this release.
* The top's own func power stays above the 22.1 mW aimed at in 1.1.
* The surviving control mutants (91 at the top; 94, 103 and 108 in the
  tile), the tile's ``vec_data[560]`` read differently by the router's timer
  and OpenROAD, and the count of ``make buffer-groups`` above.
* One clean run of this commit was made.
