Tile: rails for IR drop, and clock-buffer threshold for insertion delay
=======================================================================

Stage reached: sign-off (trial configuration), runs t1 and t2. Level:
``lrn_tile``.

With rails on M1 only and M5/M6 straps at 5.4 um, sign-off read 0.456% of
static drop against the tile's 0.4% share. Halving the M5 strap pitch met the
drop but gave 60 markers of rule V1.S.3 (V1 corner spacing). Rails on M1 and
M2, as the kit's own grid has them, met both, at 0.33%.

The tile's clock insertion was 165 ps at SS with LVT clock buffers, against
the 150 ps budget that the top balances to. SLVT clock buffers gave 127 ps
(142 to 149 ps on the late edge with the derate), with 8.9 ps of skew.

=======================  =============  ================
Figure                   Before         After
=======================  =============  ================
IR drop (share 0.4%)     0.456%         0.33%
DRC markers              60 (halved M5  0
                         pitch)
Clock insertion at SS    165 ps (LVT)   127 ps (SLVT)
=======================  =============  ================
