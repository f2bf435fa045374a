Top: hold buffers repaired on estimates
=======================================

Stage reached: finish, then sign-off. Level: ``lrn_top``.

The first whole run of the rebuilt layout (p8) met hold at sign-off, but hold
buffers took 14.13% of the top's cell area, 12,282 cells in the final
layout. The repair logs counted 5,237 inserted after the clock tree and 7,101
on global routes, 56 more than the final count, which this record does not
explain. Of these, 6,481 sat in front
of the column merge registers (``u_col*/merge_data[*]`` D pins), two or three
to an end. Timed on the routed layout with the flow's constraints, every one
of those ends met hold at FF by 30 to 80 ps with the buffers in place.

The estimates before routing do not place the top's register tree where
extraction does. At ``u_col1/merge_data[169]``, FF corner:

==========================  ============  ===========
Clock arrival (ps)          Global route  Extracted
==========================  ============  ===========
Merge register clock pin    267.5         216.2
``u_tile5/clk``             148.2         124.5
Hold slack with 3 buffers   +43.7         +68.1
==========================  ============  ===========

On global routes the merge registers' clock came some 50 ps later against
the tile clock pins, so the repair at that stage padded 1,656 ends that meet
once routed. The tile's timing views that the first analysis read were stale
copies from an earlier hand-off. The figures above come from the current
views.

The fix moves the hold repair to the ECO stage, on the extracted layout. The
clock tree and global-route stages repair setup alone (their setup repair
keeps hold slack, and mended 129 ends on its own). On the extracted layout
3,155 ends miss, all of them real. Bank inputs into the tiles read down to
-14 ps. At FF their tile registers sit some 35 ps behind the register that
the port budgets reference. ``ld_mask`` and ``ld_dest`` into the
scoreboard entries read -55 ps at SS. Their registers sit behind a clock gate
and one more buffer level, 72 ps after that reference. The scan ports read
down to -400 ps at SS, since the tester's hold budget is counted from the
ideal edge. The kit's delay cells HB1xp67 to HB4xp67 (regular threshold
voltage) are allowed for this repair alone. The ECO stage now also reads the
flow's constraints again after extraction, because the shift budgets take the
falling edge's arrival from the clock tree. Without that, a delay cell went in
on the ``scan_en`` trunk ahead of the odd and even split, and the even tiles
then missed shift setup by 13.6 ps at SS.

=================================  ==========  ==========
Figure                             p8          p10
=================================  ==========  ==========
Hold buffers, clock tree stage     5,237       49
Hold buffers, global route         7,101       80
Hold buffers, ECO                  0           5,950
Hold-buffer area, top              14.13%      6.17%
Hold-buffer area, whole design     7.00%       5.19%
Top cell area (um2)                7,030       6,398
Flow setup at finish, SS (ps)      not kept    +46.3
Flow hold at finish, FF (ps)       not kept    +5.2
=================================  ==========  ==========

The p10 column comes from ``make top`` at commit 0aaf2c3, which added this
record (its flow is that of d2e8138), and ``scripts/hold_area.py``. With
buffers only in the ECO stage the same layout took 8,066 hold buffers, 9.68%
of the top's area. The tile was not changed, and its hold buffers stay at
4.93% of its area. What the scoreboard and bank-input misses point to, a tree
that clocks gated and tile branches later than the port budgets' reference
register, was not changed in this run.
