Top: buffer recovery and sign-off's modes in the flow
=====================================================

Stages judged: placement, global route, ECO and finish, then sign-off with
``--only``. Level: ``lrn_top``, on the tile of release 1.0.1, which none of
these trials changed.

Of the top's 52,290 placed cells in release 1.0.1 (p17), 25,018 were
buffers. We counted them by instance name with ``make buffer-groups``
(``scripts/buffer_groups.py``), which also follows each cell's output through
other buffers to the pin where it ends:

=====================  =======  ============================================
Group                  Cells    Where most of them end
=====================  =======  ============================================
Setup repair           13,636   column gates (8,458), ``lane_data`` outputs
                                (1,893), top gates (1,384), R4 D pins (699)
Slew and length          70     column gates, tile ``scan_en``
Hold repair            6,079    tile bank pins (3,108), R4 D pins (2,195),
                                scoreboard entries, tile ``scan_in`` (215)
Port buffers           4,899    one on each port
Clock tree               334
=====================  =======  ============================================

Trials
------

Each trial started from the same synthesized netlist, floorplan and scan
netlist and ran the top's stages to the ECO. The counts are those of the
ECO's netlist; sign-off counted 8 fewer in 1.0.1, a difference we have not
traced. Slacks
are the flow's own after the ECO, at SS for setup and FF for hold, unless
marked as sign-off's.

=====  ================================================  ======  ======  =====  =====  =====  =====  ====
Trial  Change                                            Cells   Repair  Slew   Hold   Port   Setup  Hold
=====  ================================================  ======  ======  =====  =====  =====  =====  ====
1.0.1  as released                                       52,298  13,636  70     6,079  4,899  +46.4  +5.2
E1     estimates from the kit's extraction rules at      48,055  10,087  36     5,181  4,900  +52.8  +5.7
       placement
E2     placer adds no buffers                            49,086  7,486   3,651  5,181  4,927  +43.0  +3.0
E5     E1, and hold repair of the ends that miss only    44,204  10,087  36     1,330  4,900  +46.2  +7.1
E6     E2, with the rules' estimates in every stage and  39,456  3,256   2,716  724    4,927  +31.5  +7.0
       E5's hold repair
E7     E6 with OpenROAD's wire value of M4 and M5 in     45,219  7,674   3,317  1,443  4,927  +42.4  +7.1
       place of the rules
E8     E6 with sign-off's modes after the tree and 40    42,311  5,427   2,768  1,292  4,927  +38.9  +7.1
       ps of setup margin
E10    E8 with a 32 ps setup margin                      42,230  5,452   2,735  1,152  4,927  +39.3  +7.1
E10h   E10 with hold padded to 10 ps (taken)             43,134  5,452   2,735  2,056  4,927  +39.9  +10.1
E12    E10h with SDFHx3 and SDFHx4 barred from repair    41,103  2,711   2,848  2,828  4,927  +32.1  +10.1
E13    E10h with no setup margin in the repairs          41,358  3,828   2,750  1,789  4,927  +27.1  +10.1
=====  ================================================  ======  ======  =====  =====  =====  =====  ====

Placement repair on the kit's average wire
    The placer repaired timing at two points of its spreading, at an overflow
    of 0.3 and 0.18, and at the first of them added 1,608 um2 of buffers
    (+31%). The cells then stood far from their final places, and the
    estimate took every signal wire at the platform's single value of
    32 ohm/um, that of the lower layers, while the spine's long nets route on
    M4 and M6 (20 and 12 ohm/um). No later stage took those buffers out,
    because the paths they sat on met timing. Estimates from the kit's
    extraction rules halved the placer's buffering (E1). With no buffering in
    the placer (E2) the repair after placement added the repeaters that the
    final placement needs, but on the average wire; the slew repair then
    added 3,651. Both together (E6) left 5,972 repair and slew buffers in
    place of 13,706.

OpenROAD's own wire value is not enough
    The rules' estimates are the router's own command, so they sit in
    ``tools/router.tcl``. OpenROAD alone can set one wire value for M4 and M5
    (E7), which kept 4,400 repeaters more than E6. Without the file the flow
    still runs on OpenROAD's estimates.

Hold cells on ends that met
    On the routed layout of 1.0.1, before the ECO, every R4 D pin met hold by
    9.4 ps or more at both corners, with the flow's constraints and with
    capture's. Yet the ECO put 2,195 hold cells in front of them. The router's
    hold repair also pads ends that already meet its margin unless told to
    pad only the misses. With that option and a margin of 7 ps (E5) the ECO
    inserted 1,237 cells for 2,671 missing ends, against 5,950 for 3,155.
    The first try kept no setup margin in the hold repair and took the
    setup of an ``ld_dest`` path from +52.8 to +6.0 ps, because its hold cell
    went on the shared input net. Keeping 30 ps of setup in the hold repair
    put it back to +46.2 ps with the same count. The R4 clock against the
    tiles' launch needs no change for hold: the R4 cells were padding, not a
    skew to mend.

Sign-off's modes in the flow
    The flow's own SDC counted scan-port hold from the ideal edge and timed
    ``scan_in[39]`` on ``core_clk`` in func. After the tree, the clock-tree,
    global-route, ECO and final-report sessions now read sign-off's three
    SDCs, with func and capture at SS and FF and shift as one mode for each
    corner, so that its port file measures the falling edge's mean arrival
    in that corner's scene. The hold cells on tile ``scan_in`` pins (215 in 1.0.1) went
    (E8). With 40 ps or 32 ps of setup margin in the repairs the count hardly
    moved (E8, E10): the global-route repair added 1,778 and 1,754 buffers,
    where E6, without a margin, added none and stopped at +26 ps. We took
    32 ps, which keeps 4 ps over the block's 28 ps at SS.

    Sign-off's ``slack`` check on E10 (``--only``, func workload) passed,
    with setup +46.0 ps at SS in func and capture and +38.6 ps in shift, but
    hold at FF read +3.7 ps, under the block's 4.9 ps margin, on a scan hop
    between two R4 registers of column 2 that the flow read at +7.1 ps. The
    scan hops now have no padding beyond the margin, and sign-off's
    extraction read that one 3.4 ps lower. The ECO now pads ends under 10 ps
    (E10h), which took 2,056 hold cells in place of 1,152.

    The first version defined the capture and shift scenes after the
    parasitics were read, so those scenes were timed without wires, and
    hold repair stopped at -40 ps with 4,598 cells. The scenes are now
    defined before the parasitics.

Tile, not taken
    The same two changes in the tile (E9: the rules' estimates and hold
    repair of the misses only) cut its hold cells from 1,950 to 1,815 a copy,
    but the flow's setup at SS fell from +16.95 to +3.78 ps, below what the
    tile's +28.0 ps at sign-off rests on. The tile's nets are short, so the
    estimates moved little; the tile stays as in 1.0.1.

Power
-----

Power in the func workload, from sign-off's ``power`` check alone (``--only
power``) on each trial's finished layout, with the tile's 8.99 mW from t9.
The top's own power is the total less eight tiles.

=====  ========  =========  ========  =====  =====  ======  =====  ====
Trial  Total mW  Top's own  Register  Clock  Logic  Repair  Port   Hold
                            cells     tree          + slew
=====  ========  =========  ========  =====  =====  ======  =====  ====
1.0.1  96.53     24.62      9.66      3.83   2.58   6.26    1.38   0.91
E5     96.22     24.30      9.87      3.95   3.16   5.36    1.72   0.25
E6     94.62     22.70      10.34     3.94   3.20   3.41    1.76   0.06
E8     95.20     23.28      10.19     3.93   3.14   3.98    1.78   0.27
E10    95.13     23.21      10.14     3.93   3.16   4.01    1.76   0.22
E10h   95.28     23.36      10.14     3.93   3.15   4.01    1.75   0.39
E12    94.92     23.00      10.15     3.85   3.73   2.98    1.65   0.63
E13    94.96     23.04      10.20     3.93   3.20   3.64    1.73   0.34
=====  ========  =========  ========  =====  =====  ======  =====  ====

The buffers' share of power is far below their share of cells. A repeater
that goes leaves its wire to the gate or register before it, so the
register and logic rows rose by up to 0.7 and 0.6 mW as the repair row fell,
and registers were sized up to drive the long wires themselves (853 SDFHx2
and 386 SDFHx3 in E8, against 684 and none). The registers' clock pins
(9.4 mW) and the clock tree (3.9 mW) are more than half of the top's own
power, and no trial changed them. The target of 22.1 mW was not reached;
the best trial, E6, came to 22.70 mW (7.7% below 1.0) but keeps only
+31.5 ps of setup in the flow under the flow's own constraints, and the
flows with sign-off's modes (E8 and E10) to 23.28 and 23.21 mW (5.4% and
5.7% below). E10 gave 4.27 mW in the shift workload, against 4.55 mW.

Two more trials aimed at power alone, on the taken flow. Barring the two
largest scan flops from repair (E12) left the registers' row where it was
(10.15 mW), since repair then drove the long wires with gates and hold cells
instead, and the top came to 23.00 mW. Taking the setup margin out of the
repairs (E13) saved 0.3 mW and left +27.1 ps in shift, under the block's
margin. The taken flow (E10h) is the release's, at 23.36 mW, 5.1% below
1.0.

What was not checked
--------------------

- The trials were judged by the flow's timer. Sign-off timing was run on E5
  (``--only slack,electrical``: setup +49.6 ps at SS in func and capture and
  +53.2 ps in shift, hold +5.4 ps at FF, both checks passed) and on E10
  (above). Their constraint audits were not run, as they take hours.
- A trial with a smaller clock-tree buffer list ran, but its layout was not
  read and it is not judged here.
- The R4 clock was not moved; with the padding gone it was not needed.
- No trial gave the OR chain from R4 to R5 or the tiles' north pins a layer
  or repeater rule of their own. With the rules' estimates the repair already
  prices those nets on the upper layers, and the buffers ending at the
  ``lane_data`` outputs fell from 1,893 to 1,016 (E10h, repair and slew
  together).
