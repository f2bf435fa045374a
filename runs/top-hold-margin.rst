Top: hold margin and hold-buffer area
=====================================

Stage reached: finish, runs p4 and p5. Level: ``lrn_top``.

With a 10 ps hold margin at the clock tree and again on global routes, repair
added 6,045 buffers for 1,852 ends that sat between 0 and 10 ps, most of them
between the tiles' lane outputs and the column merge registers. Hold buffers
came to 7,364 cells and 571 um2, 8.4% of the top's cell area, over the 8%
target. Extraction read hold within 1 ps of the global-route estimate, so the
margin bought little. We cut it to 5 ps and the global-route reserve from 0.25
to 0.20.

=========================  ==========  ==========
Figure                     Margin 10   Margin 5
=========================  ==========  ==========
Setup WNS at SS (ps)       +11.9       +42.5
Hold at FF (ps)            +9.1        +6.3
Hold buffers (cells)       7,364       5,461
Hold-buffer area           8.4%        6.5%
DRC                        0           0
=========================  ==========  ==========
