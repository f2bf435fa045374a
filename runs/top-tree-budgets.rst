Top: clock tree against the port budgets
========================================

Stage judged: route (before the ECO's hold repair), on the extracted layout
of the top that was signed off in p11 and p12. Level: ``lrn_top``.

The ECO stage pads about 3,000 port ends for hold: bank inputs into the
tiles, ``ld_mask`` and ``ld_dest`` into the scoreboard entries, and the scan
ports. The port budgets count from a reference register near the mean
arrival, and the capturing registers of these ends are clocked after it, so
the question was whether a better balanced tree would remove the padding.

Arrivals
--------

Midway between early and late, flat across the hierarchy (our own flat
timing script on the final netlists, func, SS):

==========  =========  =========  =========
Registers   Min (ps)   Mean (ps)  Max (ps)
==========  =========  =========  =========
Tiles       309.7      313.8 to   340.7
                       337.1
Top         314.4      322.2      344.5
==========  =========  =========  =========

The whole spread is 34.8 ps over 39,422 registers. These are the registers
that ``core_clk`` clocks in func, tiles and top together, as the flat timing
script counts them, not the 39,476 scan flops of the chains. The
scoreboard's gated entry registers make the top's upper end, one clock gate
and one buffer level behind the rest.

Where the hold misses come from
-------------------------------

Two hold paths from the route stage, flow constraints:

::

   bank3_data[17] -> u_tile3 (fast)
     190.7   reference u_col1/ready[7] CLK, early
     203.9   data arrival time
     156.9   u_tile3/clk, late
      10.0   clock uncertainty
       0.0   clock reconvergence pessimism
      43.8   library hold time (the tile's view, with its own insertion)
      -6.8   slack (VIOLATED)

   ld_mask[24] -> u_sb.g_entry[2].mask_q[24] (slow)
     297.8   reference u_col1/ready[7] CLK, early
     332.1   data arrival time
     369.6   capture CLK, late, behind u_sb.g_entry[2].u_gate
      10.0   clock uncertainty
       0.0   clock reconvergence pessimism
     -54.6   slack (VIOLATED)

Both clock paths share the root, ``clkbuf_1_0__f_core_clk`` and
``clkbuf_leaf_0_core_clk``, but the timer takes no reconvergence credit for
a reference pin. The 5% derates, which sign-off requires on every cell and
net, clock paths included, then put the reference early and the capture
late, some 30 ps apart at SS on a 330 ps tree before any real skew.

We counted the hold misses on the route database three ways, with the
flow's constraints as they built this layout (commit 7ff0686), one session with both corners:

=================================  ===========  ===========
Misses before hold repair          SS           FF
=================================  ===========  ===========
As built                           179          3,009
Clock paths without derates        83           145
Ideal clocks                       0            0
=================================  ===========  ===========

Without the derates on the clock paths, every bank input meets hold (2,569
ends at FF). What is left is ``ld_mask`` and ``ld_dest`` into the gated
scoreboard registers (51 at SS, 103 at FF, worst -21.3 and -25.3 ps), two
register paths, and the scan ports, whose hold the flow counts from the
ideal edge. Only the first group is skew that the tree could remove.

Decision
--------

A tree that clocked the gated scoreboard branch at the mean would spare at
most 105 ends at FF, the first group's 103 and the two register paths, 3.5%
of the 3,009. The tiles are already within the 34.8 ps spread. The rest is
the derate on the clock paths between the reference register and the
capturing one, which no tree removes. We keep the present tree, since
rebuilding it means a new layout from the tree stage and another whole
sign-off run of the top for a saving of about a hundred delay cells. The hold
buffers take 5.19% of the design's cell area (limit 8%).

Not done: the tree was not rebuilt, so the before-and-after figures above
are the counts of the timer's what-if runs, not of a second layout. The
counts come from ``scripts/hold_whatif.tcl``, which the router runs from the
project's root on ``build/lrn_top/route.odb`` and its SPEF.
