Top: spine OR chained through the columns
=========================================

Stage reached: global route at placement, runs p1 and p2. Level: ``lrn_top``.

The first top placement overflowed global routing by 36,468 tracks, with the
worst cell at 131% near column 2 and 8.2% of the die over capacity. Counting
the nets that cross each channel cut gave 1,151, 2,304, 2,311 and 1,097. The
middle cuts carried two vectors: synthesis had rebuilt the four-way OR in the
lane output block as a balanced tree, so columns 0 and 1 and columns 2 and 3
met in the middle of the spine before the result went east.

We moved the OR into the columns (each column drives ``spine_in | R4`` east)
and kept ``top_column`` as a unit in synthesis, so the OR cannot be rebalanced.
The same floorplan then gave 589 tracks of overflow in a trial and 54 in the
first flow run with the chained OR (p2). A later flow run read 119, and no
row of the runs table holds it. All three are within the router's reserve.

==============================  ==================  ======================
Figure                          Four-way OR at R5   OR chained by column
==============================  ==================  ======================
Global-route overflow (tracks)  36,468              54 (p2), 119 later
Worst cell                      131%                97% (trial)
Nets across the middle cuts     2,304 and 2,311     1,295 to 1,477
==============================  ==================  ======================

What was not checked is the trial with 589 tracks, which used a scratch
netlist. The flow figures are from the committed RTL.
