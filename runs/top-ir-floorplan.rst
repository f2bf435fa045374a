Top: IR drop at floorplan, before the grid was frozen
=====================================================

Stage reached: power grid. Level: ``lrn_top``.

The first top grid put M8 and M9 bands as wide as a bump (16 um) on every
bump row and column, and we ran the static drop with the tiles' estimated
power (2.2 W/mm2 over the tiles, 1.4 W/mm2 over the die) fed from the bump
array (50 um pitch, VDD and VSS columns alternating). The drop was 2.03% on VDD
and 2.35% on VSS against the top's 2.0% share, which confirms the review
finding on the interleaved bumps. The M9 bands now fill their column and the
M8 bands half a row. Two faults showed in the same runs and were fixed: the
outermost core rows had lost their rails (the rows now stop one row short of
the die edge), and the channels between tiles had no VDD strap at the 10.8 um
core strap pitch (each channel now has its own VDD and VSS M7 strap).

==========================  =======  =======
Grid                        VDD      VSS
==========================  =======  =======
Bump-wide bands             2.03%    2.35%
Filled columns, half rows   1.21%    1.65%
Same, after placement       1.31%    1.45%
==========================  =======  =======

These figures rest on estimated power. Sign-off's ir check on the routed top
with each workload's power gives the final ones.
