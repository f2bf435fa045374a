Top: first whole sign-off run, and the shift timing it showed
=============================================================

Stage reached: sign-off (func workload), runs p6 and p7. Level: ``lrn_top``.

The first whole run of the top failed five checks::

    FAIL  structure    fail unread_input: 24 unread inputs ... apb_paddr[0], apb_paddr[1], apb_pwdata[13] ...
    FAIL  design       fail macros: 1 macros of the RTL are missing from "macros": lrn_tile
    FAIL  crossings    fail unlisted/func: 1276 crossings with no [[crossing]] entry: scan_in[31] ... test_rst_n ...
    FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: ld_dest[3]
    FAIL  slack        fail setup/shift/SS: -0.17732 ns, scan_en to u_tile6/scan_en; 636 of 21934 endpoints miss
                       fail output_setup/shift/SS: -0.26614 ns, u_tile2/scan_out[1] to scan_out[9]

The configuration items were missing entries: the tile in the design's macro
list, the APB bits that no register uses (``paddr[1:0]``, ``pwdata[7:5]`` and
``pwdata[31:13]``), and crossing entries for ``rst_n`` into the tiles' own
synchronizers, for the tiles' ``scan_in`` and for the APB chain's last flop on
``scan_out``. ``test_rst_n`` is now held high in func as it is in the tile,
because synthesis folds its bypass into the reset logic.

The shift misses had one cause. Hold repair had put seven buffers (290 ps) on
the shared ``scan_en`` trunk to meet the odd tiles' rising-edge hold, and the
even tiles and the top, on the falling edge, have half a period for that
path. The flow had not seen the setup side, because ``mean_clock_arrival``
from the sign-off command's SDC procedures (``sdc.tcl``) returned 0 in the
router for the falling edge, so the flow timed the scan budgets 390 ps
lighter than sign-off. We split ``scan_en`` into an odd-tile branch and the
rest, let the flow measure the falling-edge arrival itself, and time each
``scan_in``/``scan_out`` on the edge its chain shifts on. The port buffer of
``ld_dest[3]`` had been removed by setup repair at placement, and port nets
whose only load is their buffer are now kept.

============================  ===========  ===========
Item                          First run    After
============================  ===========  ===========
Shift setup at SS             -177 ps      +65 ps
Shift output setup at SS      -266 ps      met
Electrical                    18 of 19     19 of 19
Crossings                     4 of 10      13 of 13
Structure, design             failed       passed
============================  ===========  ===========

The first rebuild (p7) then failed func setup by 873 ps from
``scan_in[39]``. The shift hold padding on the top chains' inputs was timed
as setup into SI pins that ``scan_en`` deselects in func and capture. Setup
from ``scan_in`` is no longer checked in those two modes, with that reason
written above it. The padding raised the top's hold buffers to 14.13% of its
cell area, which stays open (see the README). It was closed later, at 6.17%
in p10 (``top-hold-area``).
