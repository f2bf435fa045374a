Top: shift port budgets and the APB chain's scan input
======================================================

Stage reached: sign-off (func and shift workloads). Level: ``lrn_top``.

The whole runs p11 and p12 (``top-signoff-2``) failed on two constraint
misses. Both are fixed in the constraints at commit 435eaaa, and the top was
run whole again in both workloads on the same layout. ``make top`` at a later
commit (9b31650) rebuilt that layout byte for byte (DEF, netlist, SPEF and
GDS) in a clean checkout, so the layout signed off here is the one that the
committed flow builds.

Shift budgets
-------------

The earlier record put the 27 ps gap down to sign-off reading the SDC before
the parasitics. That was wrong: sign-off reads the SPEF first. The shift SDC
read ``mean_clock_arrival scan_clk`` before the shared port file set the
driving cell on every input, ``scan_clk`` included, and a clock port without
a driver has a sharper edge and an earlier tree. A timer session on the
signed-off layout with sign-off's SS parasitics shows it:

=====================================  ==========
``mean_clock_arrival scan_clk``, SS    ps
=====================================  ==========
Before the drivers and derates         400.969
After them                             428.368
Sign-off's mean (p12 audit)            428.4
=====================================  ==========

The port file now reads the arrival itself, after the drivers, loads and
derates, when a mode names the clock in ``arrival_clock`` (shift does, func
and capture use a reference pin as before). Inputs add the arrival and
outputs take it off, which the earlier SDC did not do for the outputs, and
each budget keeps 1 ps of rounding room:

========================  ======================  =====================
Delay (ps), shift         Before                  After
========================  ======================  =====================
Input max, APB            400 + 401.0             400 + 428.4 + 1
Input min                 0                       428.4 - 1
Output max, APB           400 + 401.0             400 - 428.4 + 1
Output min                0                       -428.4 - 1
========================  ======================  =====================

Before the run, the flow's timer on the same parasitics gave, with the new
shift SDC: output hold at worst +21.3 ps at FF (``scan_out[39]``) and +62.9
ps at SS, setup +42.6 ps at SS (``scan_en`` into ``u_tile6``, now 4 ns
after the mean arrival) and +472 ps at FF, and the same unconstrained
endpoints as before in check_setup.

The APB chain's scan input
--------------------------

``scan_in[39]`` reaches only the SI pin of ``u_regs.u_access_ack_sync.stage1``,
an APB flop. In func it is now timed on ``apb_clk`` against that clock's
reference register, so no core-to-APB path starts from it. Its hold path
then meets by +813.6 ps at SS. ``scan_out[39]`` stays on ``core_clk``: its
path from the last APB flop is bounded by the core-to-APB ``set_max_delay``
and listed as a crossing. No other port has its logic on the APB side
besides the APB bus, ``irq`` and ``apb_rst_n``, which are timed on
``apb_clk`` or bounded as an asynchronous reset.

The flow's constraints
----------------------

We also tried the flow's shift budgets in the same form. One session holds
both corners, so each bound took the harder corner: input hold the fast
mean, output hold and setup the slow one. A rebuild in a clean checkout
ended the ECO with hold at -5.2 ps and setup at +4.2 ps:

::

   finish, FF  u_tile4 -> scan_out[18] (shift)     -6.15 ps  hold
   finish, SS  u_regs.stalls[241] -> scan_out[38]   +3.51 ps  setup (func)

The slow mean as the output minimum asks for some 155 ps more delay on each
``scan_out`` path at FF, and that padding comes out of the 400 ps that func
leaves inside on the same paths. We reverted it. The flow keeps counting
shift hold from the ideal edge on the inputs, which pads them more than
sign-off needs. Its output minimum of 0 is weaker than sign-off's, and the
outputs meet sign-off's minimum without repair on this layout (+21.3 ps at
FF). The flow still times ``scan_in[39]`` on ``core_clk`` in func, where
setup from the scan inputs is not checked, and sign-off's hold check met
that path with the shift padding (p13, p14).

The port file under the router's timer
--------------------------------------

The router's timer carries its own copy of the sign-off command's SDC
procedures (``sdc.tcl``), whose mean-arrival procedure measures rising-edge
registers alone, so in the flow's views and in our flat timing
``mean_clock_arrival scan_clk`` gave 0 and the shift budgets lacked the clock
tree. The port file now measures the falling edge itself there (394.0 ps at
slow in the views' sessions, which set no driving cell). A first version did
so wherever that procedure gave 0, and CI's early sign-off on the synthesized
netlist, which has ideal clocks, then read 8.4 ns:

::

   FAIL  sdc   input_delay/shift: apb_paddr[10], ... : [8.379, 8.781] ns as written at SS

The measurement now runs only where OpenSTA's ``set_input_delay_cmd`` is
missing, which is how ``sdc.tcl`` itself tells the router's timer apart, and
the early run passes again. The layout and its views are the same byte for
byte.

Results
-------

Both runs (p13, p14) ended SIGNOFF PASS, each in about 4 hours 7 minutes
at five cores, side by side. Every check passed or had nothing to judge
(frozen, antenna, rebuilt, faults, record):

.. code-block:: text

   PASS  sdc          input_delay/shift: holds at 3 corners
                      output_delay/shift: holds at 3 corners
   PASS  constrained  crossings/func: every path between clocks is timed or bounded
   SIGNOFF PASS lrn_top-func: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS lrn_top-shift: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=========================  ================  ================  ================
Figure                     p11 / p12         ``lrn_top-func``  ``lrn_top-shift``
=========================  ================  ================  ================
Verdict                    FAIL / FAIL       PASS              PASS
Setup slack, worst mode    +56.3 ps          +42.6 ps          +42.6 ps
Hold slack, worst mode     +5.0 ps           +5.0 ps           +5.0 ps
Port register skew         22.4 ps           22.4 ps           22.4 ps
Power                      96.5 / 17.8 mW    96.5 mW           17.8 mW
IR drop, worst rail        1.37% / 0.24%     1.37%             0.24%
=========================  ================  ================  ================

The worst setup slack is now shift at SS, ``scan_en`` into the even tiles:
the input's 4 ns now counts from the mean arrival that sign-off measures,
28.4 ps later than before. Func and capture are unchanged at +56.3 ps.

The bench, coverage, mutant and gate-level checks of both runs started on
commit 435eaaa, while the bench of cd0f31a was being written in the work
tree. The run ``top-function-cd0f31a`` repeated them on the bench as
committed: all pass, 30 of 30 and 19 of 20 mutants caught
(``top-mutants``).

Own checks, and what was not run
--------------------------------

* Our own checks ran on the same layout, rebuilt by ``make top`` at commit
  49751d9 with the port file that measures the falling edge itself. Flat
  timing (setup +47.5 ps func SS, +58.0 ps shift SS; hold +5.2 ps func FF,
  +5.5 ps shift FF; skew 34.8 ps), four-state reset, SLVT share and
  hold-buffer area all pass. The chain simulation passed 40 of 40 on the
  hand-off chain files.
* ``make signoff`` was not run from a clean checkout in this session.
