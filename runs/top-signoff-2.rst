Top: whole runs in both workloads, and the constraint audit
============================================================

Stage reached: sign-off (func and shift workloads). Level: ``lrn_top``.

Both workloads ran whole on the layout with hold repaired after extraction
(``top-hold-area``), at six cores each and side by side, in 3 hours 50
minutes each. Both ended SIGNOFF FAIL on the same four checks. Two are misses
of the constraints, listed in ``signoff/pending``. The remaining two failed
only because the pending list still named them. The other 25 checks passed in
both, with these figures:

=========================  ================  ================
Figure                     ``lrn_top-func``  ``lrn_top-shift``
=========================  ================  ================
Setup slack, worst mode    +56.3 ps          +56.3 ps
Hold slack, worst mode     +5.0 ps           +5.0 ps
Slack items                63 of 63          63 of 63
Power                      96.5 mW           17.8 mW
IR drop, VDD / VSS         1.20% / 1.37%     0.22% / 0.24%
DRC, LVS, routing          pass              pass
=========================  ================  ================

The shift workload counts each tile at the 1.657 mW of ``lrn_tile-shift``;
before, it took the tiles' func power and read 76.8 mW and 1.19%.

The constraint audit
--------------------

The sdc, constrained, exceptions and clocks checks come from one audit session
a mode, on one core, with two sessions at a time. Each session traces every
one of the top's 4,922 ports, first with the exceptions held back and then
with them, at about a second a port. In the first whole run of the rebuilt
layout (p8) these sessions ran past the 60-minute time-out. ``patience = 3``
now gives them 180 minutes.

==========  ========
Mode        Minutes
==========  ========
func        113
shift       159
capture     96
==========  ========

These are ``lrn_top-func``'s; ``lrn_top-shift`` took within ten minutes of
them. In shift the session wrote nothing for 80 minutes while it traced the
3,648 bank inputs, which the shift false path leaves without a path. That
silence was first taken for a stall: the audit-only run on the previous
layout was stopped, and our own check of the shift constraints was written
and then withdrawn once both shift sessions had finished. A plain
timer session on the same layout answers the same query for one bank input in
1.6 s, so the time is the port count.

What the audit found
--------------------

.. code-block:: text

   FAIL  exceptions   3 of 4 items passed
         fail pending/*: nothing fails under the pending row lrn_top:exceptions: remove the row
   FAIL  clocks       18 of 19 items passed
   OPEN  constrained  25 of 26 items passed
         fail crossings/func: core_clk to apb_clk: no bound on the paths to
              u_regs.u_access_ack_sync.stage1$_DFF_P_/SI
   OPEN  sdc          29 of 31 items passed
         fail input_delay/shift: apb_paddr[10], ... : [-0.4284, 0.3726] ns against the mean
              clock arrival at SS (min at most 0, max at least 0.4); scan_en, scan_in[0], ... :
              [-0.4284, 3.973] ns (min at most 0, max at least 4)
         fail output_delay/shift: apb_prdata[0], ... : [0.4284, 1.229] ns; lane_data[0], ... :
              [0.4284, 1.329] ns; scan_out[0], ... : [0.4284, 4.829] ns

The exception and clock checks pass on their own items (22 exceptions, each
with a reason and real paths, none a blanket; clock trees, slews and port
register skew in every mode), so their pending rows are removed.

Two misses remain, both in the constraints:

* In shift, the port budgets add the mean arrival of ``scan_clk``'s falling
  edge as a number, which the SDC measures when it is read. Sign-off reads
  the SDC before the parasitics, so the number is 401 ps against the 428.4 ps
  that the audit measures, and the inputs' maximum falls 27.6 ps short of the
  budget. The outputs' minimum is left at 0 from the ideal edge, which is
  +428.4 ps from the mean arrival, where the budget allows at most 0. The
  budgets need a reference that follows the extracted tree, as
  ``at_mean_arrival`` gives in func, for registers on the falling edge.
  ``top-signoff-3`` later showed this cause to be wrong, since sign-off reads
  the SPEF first.
* In func, ``scan_in[39]`` is timed on ``core_clk`` like the other scan inputs,
  but it feeds the APB chain, whose first flop is the APB-side stage of
  ``u_access_ack_sync``. The setup false path from ``scan_in[*]`` then
  overrides the core-to-APB ``set_max_delay``, and the path has no bound.
  ``scan_in[39]`` belongs on ``apb_clk`` in func.

Neither was changed in this run, because the audit that judges them takes
about four hours at the top and could not be repeated in it.
