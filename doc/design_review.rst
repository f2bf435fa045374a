Design review
=============

The plan was reviewed before any design work, from the requirements and the
plan alone. The review worked concrete cases through it and recomputed its
budgets, and it showed eleven faults, each with a failing case (rows 1 to
11). A second review of the fixed plan showed three more, in the clock
selectors and in the reset of gated registers (rows 12 to 14). The plan was
fixed for all fourteen, and the fixes are part of the specification.

Figures in the failing cases are estimates from the kit's Liberty and RC
values, not results of runs. A fault is serious where it breaks function or
a target outright, and moderate where it breaks a check or holds only in a
narrower case. A row is closed once the run that covers it passed. The
status names that run, and the runs themselves are recorded in ``runs/``.
Release 1.0's runs are p15 and p16 (``lrn_top``) and t7 and t8 (``lrn_tile``),
with the own scripts that ``make signoff`` runs beside them, and the figures
in the rows are theirs. The checks that close each row passed again in the
release 1.2 runs (p21, p22, t13 and t14, with the own scripts beside them)
and, for the unit benches, in CI at 282b406.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 22 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - With ``vec_ready`` chosen in the cycle it is used, tile 3's tag
       travels about 300 um to the select at column 0 and then through about
       ten logic levels to tile 0's gate enables, about 400 ps of top work
       against the 300 ps it was given. Registering ``vec_ready`` halves the
       rate, and an extra stage makes the latency 6.
     - serious
     - The grant is chosen a cycle ahead from ``vec_next_*`` into grant flops
       at each column, with the select replicated at every column. Tile
       outputs are budgeted at 800 ps and ``vec_ready`` at 300 ps.
     - Flat timing and skew script (tile 3's ``vec_next_tag`` to column 0's
       grants). Bench runs workload and latency.
     - Closed. The workload run reads 100% and the latency run 5 cycles
       (p15). In ``make check-flat``, tile 3's tag reaches column 0's grants
       with +109.3 ps at SS.
   * - 2
     - On a west-to-east trunk, tile 3's clock pin sees the edge 120 to
       150 ps after tile 0's. A path from tile 3 into tile 0's gate enables
       then fails by up to 65 ps, and the 100 ps skew limit is broken.
     - serious
     - Clocks run to the middle of the spine and feed the selectors through
       a balanced tree. Each tile's clock pin moves to the middle of its
       spine-facing edge, and the top's insertion is budgeted from the
       farthest tap.
     - Flat timing and skew script after the top's clock tree.
     - Closed. Flat register clock skew is 34.8 ps at SS and 29.4 ps at FF
       (``make check-flat``).
   * - 3
     - Behind a plain clock multiplexer the inverted scan branch rests high,
       so raising ``scan_en`` gives the even tiles and the top a rising edge
       that races ``scan_en`` to about 21,600 flops. ``scan_en`` was also
       held constant in every mode, so its tree was timed nowhere.
     - serious
     - Each selector gates its two branches and ORs them, so an idle branch
       rests low. The tester parks both clocks low while ``scan_en`` changes
       and gives one ``scan_clk`` pulse before capture. ``scan_en`` is left
       free and timed in shift.
     - Chain simulation over whole patterns on the final netlists.
       ``tests/cases/clk_sel_tb.sv``.
     - Closed. The chain simulation passes on the final netlists
       (``make chain-sim-tile chain-sim-top``). The tile's chain bench, run
       as an even tile with a plain multiplexer model for the selector,
       fails (``make chain-sim-cases``).
   * - 4
     - After an even number of CTRL writes the request toggle is back at 0.
       A core reset alone clears the core's ENABLE, sees no toggle and never
       reloads it, so every ``bank_ready`` stays low while APB reads ENABLE
       as 1. An APB reset alone gives the mirror case.
     - serious
     - CTRL is sent again whenever either domain leaves reset, and the APB
       copy is the master.
     - Bench runs core_reset and apb_reset, each after an even and an odd
       number of writes. ``tests/cases/top_regs_tb.sv``.
     - Closed. Both runs (p15) and the unit bench (``make unit``) pass.
   * - 5
     - With interleaved bumps each rail has a bump every 100 um, twice the
       area per bump of the kit's measured case. At about 1.4 W/mm2 the top
       alone drops an estimated 2.2 to 3.5%, over its 1.8% share.
     - serious
     - The split is now 0.4% in the tile and 2.0% at the top. M8 and M9
       carry straps as wide as a bump on every bump row and column, and a
       top IR run at floorplan comes before the grid is frozen.
     - Signoff ir in both workload variants, first with estimated tile
       power at floorplan.
     - Closed. The top drops 1.20% on VDD and 1.37% on VSS in the func
       workload (p15) and 0.22% and 0.24% in the shift workload (p16), with
       each tile at its own shift power, against its 2.0% share.
   * - 6
     - ``rst_n`` falls 300 ps before an edge while ``bank0_valid`` and
       ``bank0_ready`` are 1. The ready flop, reset synchronously, is still
       1 at that edge, so a row is handed over as the queue is cleared and
       is lost. ``ld_ready`` loses a tag the same way.
     - moderate
     - ``bank_ready`` and ``ld_ready`` are ANDed with the reset
       synchronizer's output.
     - Bench run core_reset, with ``rst_n`` asserted mid-cycle while rows
       stream, and its check that no port takes a transfer in reset.
     - Closed. core_reset passes (p15).
   * - 7
     - In shift the APB and core flops take the inverted scan clock through
       branches about 200 ps apart. A chain hop from an APB flop to a core
       flop fails hold at FF, and func hold repair never sees it because the
       path is an asynchronous crossing there.
     - moderate
     - The APB flops get a chain of their own, and hold is repaired in shift
       as well as in func.
     - Shift hold at the fast corner on ``lrn_top``. The floorplan and scan
       target check.
     - Closed. Chain 39 holds the APB flops alone (``make floorplan-check``),
       and shift hold at FF is met (p16).
   * - 8
     - Stitching by placement in the west region can put a synchronizer's
       first stage last on a chain, beside ``scan_out``, which the crossing
       check fails.
     - moderate
     - Stitching keeps first stages off chain ends and keeps the stages of
       each synchronizer adjacent.
     - Signoff crossings in every mode. The floorplan and scan target check.
     - Closed. Crossings pass in every mode at both levels (p15, p16, t7,
       t8).
   * - 9
     - Load A to register 8 has half its lanes delayed by a bank conflict,
       load B to register 8 is written in full, and A's late lanes then
       overwrite B's. After both retire the register holds a mix.
     - moderate
     - The issuer must not have two loads to one destination in flight. The
       block detects it and sets ``ERR.DEST_BUSY``.
     - Bench run errors, with the older load delayed.
     - Closed. errors passes (p15).
   * - 10
     - With the four column vectors ORed only at R5, the spine's cuts carry
       1,056 to 4,224 wires, and the last needs about 211% of the 2,005 M4
       and M6 tracks in a 55 um spine.
     - moderate
     - The R4 vectors are ORed column by column on their way east, so every
       cut carries one vector and the select inputs, about 1,170 wires.
     - The top's global-route congestion map.
     - Closed. The top's global route reports an overflow of 3 tracks, within
       the router's reserve, and detailed routing ends with 0 violations
       (``make top``).
   * - 11
     - About 7,200 flops, 4,224 AO22, 3,168 OR2 and 5,000 control cells make
       about 20,000 top cells against the 16,000 planned, and a synchronous
       reset on every flop adds up to 7,200 more.
     - moderate
     - Only control state is reset. The planned size is corrected from the
       first synthesis, without padding or cutting function.
     - First synthesis cell count.
     - Closed, with sizes off the plan. Synthesis gives 13,630 cells a tile
       and 27,479 at the top besides its eight tile instances
       (``make tile-synth top-synth``).
   * - 12
     - In func ``scan_clk`` rests low, so a bare inverted scan branch rests
       high and its gate's latch never opens. A latch that powers up at 1
       then holds the selector output high, and the even tiles and the top
       get no clock.
     - serious
     - ``scan_clk_n`` is NOT ``scan_clk`` AND ``test_mode``, so the branch
       rests low in func and the latch clears.
     - ``tests/cases/clk_sel_tb.sv``.
     - Closed. The unit bench passes, and fails with a plain inverter
       (``make unit``).
   * - 13
     - With the APB flops' scan branch enabled by ``test_mode`` alone, the
       closing ``scan_clk`` pulse before capture reaches them as a rising
       edge, and they capture although they are meant to hold.
     - moderate
     - The scan branch of ``u_apb_clk`` is enabled by ``test_mode`` AND
       ``scan_en``, so the APB flops get no clock in capture.
     - ``tests/cases/clk_sel_tb.sv``. Chain simulation over whole patterns on
       the final netlists.
     - Closed. The unit bench and the chain simulation pass (``make unit``,
       ``make chain-sim-top``). No case runs with the gate on ``test_mode``
       alone, so that failure is argued, not shown.
   * - 14
     - A row stalled in R3 sits behind a closed clock gate. A core reset
       clears the grants but never reaches the row's valid bit, so after the
       reset the old row is merged into the new load that reuses its tag.
     - serious
     - The gate enables of R2, R3 and every other gated control register
       are forced open while the reset synchronizer's output is asserted.
     - Bench run core_reset, with the reset asserted during a stall.
     - Closed. core_reset passes (p15). No bench variant removes the
       forcing, so its failure without it is shown only by the pipeline
       model's run with ``FLAWED_RESET`` (``pipeline_closed_gates``,
       counterexample 1 in the protocol notes).
