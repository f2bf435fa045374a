Runs
====

One row a run that reached a stage worth recording, oldest first. Setup WNS
and TNS are at SS, hold at FF, in ps. Overflow is the global route's overflow
in tracks, which the records judge against the router's reserve (the share of
tracks that it holds back). Area is the standard-cell area of the level
(the top's without the tiles) unless marked. A record (``.rst`` in this
folder) gives the cause and the fix where a run decided something.

RTL freeze is at commit 282b406, the register block's mend of ENABLE after a
core reset, which a failing unit-bench case asked for (``release-1.2``). The
runs t13, t14, p21 and p22 are of that RTL; every run from t3 and p7 to them is
of the RTL frozen at 695cf58. Release 1.3's runs t15, t16, p23 and p24
are of 282b406 too. A later RTL change needs a reason from a
report, a review or a failing test.

Five records have no row, because their runs reached no layout stage of
their own, and one keeps its own table. ``top-ir-floorplan`` is the grid analysis at floorplan
(``make top-ir``), ``top-mutants`` the function checks of
``top-function-cd0f31a`` (sign-off with ``--only`` on the bench, coverage,
mutants and gate-level simulation), ``tile-mutants`` the tile's function
checks with the shortest core resets in the bench, and ``top-tree-budgets``
a what-if timing study on the layout of p13, and ``top-audit-time`` the
timer's query cost behind the constraint audit's time (``make query-time`` on
the layout of p15). ``top-buffer-recovery`` keeps its trials of the top's
flow (E1 to E10, each run to the ECO and judged by the flow's timer, power
and some by sign-off with ``--only``) in a table of its own. The release runs
of ``make signoff`` are recorded in ``release-1.0``, ``release-1.0.1``,
``release-1.1``, ``release-1.2`` and ``release-1.3``.

.. list-table::
   :header-rows: 1
   :widths: 6 8 10 9 7 8 9 6 12 25

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record, note
   * - t1
     - tile
     - sign-off
     - +28.0
     - 0
     - -
     - -
     - 0
     - 3,036
     - ``tile-grid-and-tree``: M1-only rails read 0.456% IR, LVT clock
       buffers 165 ps insertion
   * - t2
     - tile
     - sign-off
     - +28.0
     - 0
     - +4.9
     - 0 (75 first)
     - 0
     - 3,036
     - rails M1 and M2, SLVT clock buffers. IR 0.327%, insertion 126 ps.
       Only ``record`` failed (no figures recorded yet)
   * - p1
     - top
     - placement
     - +55.8 (ideal)
     - 0
     - -
     - 36,468
     - -
     - -
     - ``top-spine-or``: four-way OR at R5, rebalanced by synthesis
   * - p2
     - top
     - placement
     - +55.8 (ideal)
     - 0
     - -
     - 54
     - -
     - 47,358 with tiles
     - OR chained through the columns, ``top_column`` kept as a unit
   * - p3
     - top
     - clock tree
     - +5.1
     - 0
     - -92.9
     - -
     - -
     - 47,342 with tiles
     - ``top-shift-hold``: hold repair blocked on odd tiles' ``scan_in``
   * - p4
     - top
     - finish
     - +11.9
     - 0
     - +9.1
     - 80
     - 0
     - 47,967 with tiles
     - ``top-hold-margin``: hold buffers 8.4% of top cell area
   * - p5
     - top
     - finish
     - +42.5
     - 0
     - +6.3
     - 8
     - 0
     - 6,658
     - hold margin 5 ps. By mode: shift hold -366.9, capture setup -172.9
       (``top-shift-hold``, ``top-capture-apb``)
   * - p6
     - top
     - sign-off
     - see note
     - -
     - -
     - 5 (0 short)
     - 0
     - 6,658
     - ``top-signoff-1``, the first whole run. Crossings, structure, design
       and electrical (one port buffer) failed, and so did shift setup (-177
       at ``scan_en``, -266 at ``scan_out``)
   * - t3
     - tile
     - sign-off
     - +28.0
     - 0
     - +4.9
     - 0
     - 0
     - 3,036
     - ``lrn_tile-func`` SIGNOFF PASS, recorded. IR 0.327%, 8.99 mW
   * - t4
     - tile
     - sign-off
     - +28.0
     - 0
     - +4.9
     - 0
     - 0
     - 3,036
     - ``lrn_tile-shift`` SIGNOFF PASS, recorded. IR 0.074%, 1.66 mW. A
       first try failed power: the bench ran the tile's clock at 1 ns
   * - t5
     - tile
     - sign-off
     - +28.0
     - 0
     - +4.9
     - 0
     - 0
     - 3,036
     - ``lrn_tile-func`` SIGNOFF PASS against the limits with the outline
       goal (die area 5,119.1 of at most 5,120 um2), same layout as t3,
       bench of cd0f31a. About an hour, beside the top's runs
   * - t6
     - tile
     - sign-off
     - +28.0
     - 0
     - +4.9
     - 0
     - 0
     - 3,036
     - ``lrn_tile-shift`` SIGNOFF PASS, as t5. IR 0.074%, 1.66 mW
   * - p7
     - top
     - sign-off (partial)
     - -873
     - -
     - +4.8
     - -
     - -
     - 7,030
     - ``top-signoff-1``. Shift fixed (+65 ps). Func setup failed from
       ``scan_in[39]`` into SI pins. Hold buffers 14.13%
   * - p8
     - top
     - sign-off
     - +18.4
     - 0
     - +4.4
     - 5 (0 short)
     - 0
     - 7,030
     - ``lrn_top-func``, SIGNOFF FAIL. 25 checks passed (slack 63 of 63,
       drc, routing, ir 1.20% VDD and 1.40% VSS, levels). The audit behind
       sdc, constrained, exceptions and clocks timed out after 60 minutes,
       and ``patience = 3`` is set for the next run
   * - p9
     - top
     - sign-off (power, ir)
     - -
     - -
     - -
     - -
     - -
     - 7,030
     - ``lrn_top-shift``, power and ir only: IR 1.19%, 76.8 mW with each
       tile at its func power
   * - p10
     - top
     - sign-off (slack, electrical)
     - +56.3
     - 0
     - +5.0
     - 3 (0 short)
     - -
     - 6,398
     - ``top-hold-area``: hold repaired once, on the extracted layout, with
       delay cells. Hold buffers 6.17% of the top's cell area (was 14.13%)
   * - p11
     - top
     - sign-off
     - +56.3
     - 0
     - +5.0
     - 3 (0 short)
     - 0
     - 6,398
     - ``lrn_top-func``, SIGNOFF FAIL. 25 checks passed. The audit ran in
       every mode (``top-signoff-2``) and found two constraint misses. One is
       sdc in shift (port budgets against the mean arrival), the other
       constrained in func (``scan_in[39]`` into the APB chain unbounded).
       Exceptions and clocks failed only because the pending list still
       named them. 96.5 mW, IR 1.20% / 1.37%
   * - p12
     - top
     - sign-off
     - +56.3
     - 0
     - +5.0
     - 3 (0 short)
     - 0
     - 6,398
     - ``lrn_top-shift``, SIGNOFF FAIL on the same four checks as p11 (sdc,
       constrained, exceptions and clocks). Tiles at their shift power:
       17.8 mW, IR 0.22% / 0.24%
   * - p13
     - top
     - sign-off
     - +42.6
     - 0
     - +5.0
     - 3 (0 short)
     - 0
     - 6,398
     - ``lrn_top-func`` SIGNOFF PASS (``top-signoff-3``): shift budgets from
       the extracted mean arrival, ``scan_in[39]`` on ``apb_clk``. Same
       layout as p11, constraints of 435eaaa. 96.5 mW, IR 1.37%
   * - p14
     - top
     - sign-off
     - +42.6
     - 0
     - +5.0
     - 3 (0 short)
     - 0
     - 6,398
     - ``lrn_top-shift`` SIGNOFF PASS, as p13. 17.8 mW, IR 0.24%
   * - t7
     - tile
     - sign-off (release)
     - +28.0
     - 0
     - +4.9
     - 0
     - 0
     - 3,036
     - ``lrn_tile-func`` SIGNOFF PASS under the release bars
       (``release-1.0``), built from a clean checkout at abc4a43. Same
       figures as t5. 42 minutes, beside the top's layout
   * - t8
     - tile
     - sign-off (release)
     - +28.0
     - 0
     - +4.9
     - 0
     - 0
     - 3,036
     - ``lrn_tile-shift`` SIGNOFF PASS under the release bars, as t7.
       IR 0.074%, 1.66 mW
   * - p15
     - top
     - sign-off (release)
     - +42.6
     - 0
     - +5.0
     - 3 (0 short)
     - 0
     - 6,398
     - ``lrn_top-func`` SIGNOFF PASS under the release bars
       (``release-1.0``), built from a clean checkout at abc4a43. Same
       figures as p13. 4 h 12 min at five cores. 96.5 mW, IR 1.37%
   * - p16
     - top
     - sign-off (release)
     - +42.6
     - 0
     - +5.0
     - 3 (0 short)
     - 0
     - 6,398
     - ``lrn_top-shift`` SIGNOFF PASS under the release bars, as p15.
       17.8 mW, IR 0.24%
   * - t9
     - tile
     - sign-off (release)
     - +28.0
     - 0
     - +4.9
     - 0
     - 0
     - 3,036
     - ``lrn_tile-func`` SIGNOFF PASS under the release bars
       (``release-1.0.1``), built from a clean checkout at 4304971. Same
       figures as t7. 39 minutes, beside the top's layout
   * - t10
     - tile
     - sign-off (release)
     - +28.0
     - 0
     - +4.9
     - 0
     - 0
     - 3,036
     - ``lrn_tile-shift`` SIGNOFF PASS under the release bars, as t9.
       IR 0.074%, 1.66 mW
   * - p17
     - top
     - sign-off (release)
     - +42.6
     - 0
     - +5.0
     - 3 (0 short)
     - 0
     - 6,398
     - ``lrn_top-func`` SIGNOFF PASS under the release bars
       (``release-1.0.1``), built from a clean checkout at 4304971 with
       ``patience = 6``. Same figures as p15. 4 h 19 min at five cores;
       slowest audit 178 min, 49% of its time-out
   * - p18
     - top
     - sign-off (release)
     - +42.6
     - 0
     - +5.0
     - 3 (0 short)
     - 0
     - 6,398
     - ``lrn_top-shift`` SIGNOFF PASS under the release bars, as p17.
       17.8 mW, IR 0.24%
   * - t11
     - tile
     - sign-off (release)
     - +28.0
     - 0
     - +4.9
     - 0
     - 0
     - 3,036
     - ``lrn_tile-func`` SIGNOFF PASS under the release bars
       (``release-1.1``), built from a clean checkout at e674664. The tile's
       layout of 1.0.1; 8.99 mW
   * - t12
     - tile
     - sign-off (release)
     - +28.0
     - 0
     - +4.9
     - 0
     - 0
     - 3,036
     - ``lrn_tile-shift`` SIGNOFF PASS under the release bars, as t11.
       1.66 mW
   * - p19
     - top
     - sign-off (release)
     - +38.6
     - 0
     - +5.4
     - not kept
     - 0
     - 5,742
     - ``lrn_top-func`` SIGNOFF PASS under the release bars
       (``release-1.1``), built from a clean checkout at e674664 with the
       buffer-recovery flow. 43,126 placed cells, 95.3 mW (top's own
       23.4 mW); slowest audit of the release 136 min, 38% of its time-out.
       The run's folder was lost before its IR figure was taken down
   * - p20
     - top
     - sign-off (release)
     - +38.6
     - 0
     - +5.4
     - not kept
     - 0
     - 5,742
     - ``lrn_top-shift`` SIGNOFF PASS under the release bars, as p19.
       17.5 mW (top's own 4.29 mW)
   * - t13
     - tile
     - sign-off (release)
     - +28.0
     - 0
     - +4.9
     - 0
     - 0
     - 3,036
     - ``lrn_tile-func`` SIGNOFF PASS under the release bars
       (``release-1.2``), built from a clean checkout at cef8337. The tile's
       RTL and flow of 1.1, every recorded figure equal to t11's; 8.99 mW,
       IR 0.327%
   * - t14
     - tile
     - sign-off (release)
     - +28.0
     - 0
     - +4.9
     - 0
     - 0
     - 3,036
     - ``lrn_tile-shift`` SIGNOFF PASS under the release bars, as t13.
       1.66 mW, IR 0.074%
   * - p21
     - top
     - sign-off (release)
     - +39.7
     - 0
     - +6.8
     - 6 (0 short)
     - 0
     - 5,604
     - ``lrn_top-func`` SIGNOFF PASS under the release bars
       (``release-1.2``), built from a clean checkout at cef8337 with the
       register block's mend (RTL 282b406), laid out again by the committed
       flow. 41,414 placed cells, 94.85 mW (top's own 22.93 mW), IR 1.20%
       (VDD) and 1.60% (VSS); slowest audit of the release 64 min, 18% of
       its time-out
   * - p22
     - top
     - sign-off (release)
     - +39.7
     - 0
     - +6.8
     - 6 (0 short)
     - 0
     - 5,604
     - ``lrn_top-shift`` SIGNOFF PASS under the release bars, as p21.
       17.20 mW (top's own 3.94 mW), IR 0.22% and 0.26%
   * - t15
     - tile
     - sign-off (release)
     - +28.0
     - 0
     - +4.9
     - 0
     - 0
     - 3,036
     - ``lrn_tile-func`` SIGNOFF PASS under the release bars
       (``release-1.3``), built from a clean checkout at 45f9c28. Design
       and flow of 1.2, every figure equal to t13's; 8.99 mW, IR 0.327%
   * - t16
     - tile
     - sign-off (release)
     - +28.0
     - 0
     - +4.9
     - 0
     - 0
     - 3,036
     - ``lrn_tile-shift`` SIGNOFF PASS under the release bars, as t15.
       1.66 mW, IR 0.074%
   * - p23
     - top
     - sign-off (release)
     - +39.7
     - 0
     - +6.8
     - 6 (0 short)
     - 0
     - 5,604
     - ``lrn_top-func`` SIGNOFF PASS under the release bars
       (``release-1.3``), built from a clean checkout at 45f9c28: the RTL,
       bench, constraints and flow of 1.2 with a top-port unit bench added.
       Every figure equal to p21's; slowest audit of the release 60 min,
       17% of its time-out
   * - p24
     - top
     - sign-off (release)
     - +39.7
     - 0
     - +6.8
     - 6 (0 short)
     - 0
     - 5,604
     - ``lrn_top-shift`` SIGNOFF PASS under the release bars, as p23.
       17.20 mW, IR 0.22% and 0.26%
