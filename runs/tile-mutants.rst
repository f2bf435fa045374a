Tile: three reset mutants that no port of the top can see
=========================================================

Stage: function (bench, coverage and mutants through the sign-off command).
Level: ``lrn_tile``, tested through the top bench.

The tile's mutant draw leaves three control mutants alive. Each removes the
synchronous reset from one control register:

=======  ==================================================================
Mutant   Change
=======  ==================================================================
94       ``rtl/tile_rotate.sv:61``: R2's valid bit is not reset. While the
         gate is forced open it loads ``head_valid`` at every edge.
103      ``rtl/tile_align.sv:94``: R3's valid bit is not reset. It loads
         R2's valid at every edge.
108      ``rtl/tile_queue.sv:120``: the ready register of the queue is not
         reset. It loads ``cfg_enable`` AND not full at every edge. The
         occupancy and the pointers still reset.
=======  ==================================================================

How many edges a reset covers
-----------------------------

``u_rst`` clears both flops as soon as ``rst_n`` falls. Call E1 the first
rising edge after the fall. If ``rst_n`` is back high before E1, the first
flop loads 1 at E1 and the second at E2, so the logic behind the
synchronizer sees reset at E1 and E2 and at no other edge. A longer pulse
only adds edges. Every core reset therefore covers at least two edges, and
the top's ``u_core_rst`` covers the same ones. In test mode ``rst_n`` does
nothing and ``test_rst_n`` is held at 1, so no legal reset covers a single
edge.

Mutants 94 and 103
------------------

Take a stall with tile 0 holding rows in R3 and R2 and a full queue, and the
shortest reset:

#. At E1 the queue clears, so ``head_valid`` is 0 after it. The design
   clears the R2 and R3 valid bits. Mutant 94 loads the old ``head_valid``
   (1) into R2, and mutant 103 loads R2's old valid (1) into R3.
#. Between E1 and E2 the mutant shows the stale bit on ``vec_next_valid``
   or ``vec_valid``. The top is in reset too: the grant flops were cleared
   at E1, so ``vec_ready`` is 0 and nothing is taken, and the select's
   result goes to grant flops that E2 clears again. R4 takes data and
   tag only from granted rows. Inside the tile, R3 is empty (94) or
   ``vec_ready`` is 0 (103), and R2 loads in both designs, so the queue
   sees the same pops.
#. At E2 the mutant loads a 0, because the head and R2 were cleared at E1.
   From E2 on every register of the design and the mutant agrees.

A start from unknown values gives the same picture, with the stale bit
unknown instead of 1 between E1 and E2.

Mutant 108
----------

``bank_ready`` is the ready register ANDed with the synchronizer output, so
it is 0 throughout the reset in both. After the tile's last reset edge the
mutant's register holds the value of ``cfg_enable`` just before that edge.
``cfg_enable`` is the top's core copy of ENABLE, cleared at the top's first
reset edge and loaded again only at a capture after the top's synchronizer
has released. That cannot happen before the tile's last reset edge, even
where the tile releases one edge after the top, so the register holds 0, as
in the design.

At the tile's own ports, with ``cfg_enable`` held at 1 through the reset,
the mutant raises ``bank_ready`` in the cycle that starts at the release
edge, one cycle sooner than the design. The queue is empty then and runs
normally from the next edge, and the interface only asks that ready rise
once the synchronizer has released, so no requirement tells the two apart.

What the bench does now
-----------------------

The bench had applied only resets of four core cycles or more, and its
model could not follow a pulse that ended before its sample point. It now
takes that pulse, and ``core_reset`` runs four rounds of the stall above,
two with ``rst_n`` low for part of one cycle and two across a single edge,
each round reusing the tags 0 and 1 that the previous one lost. The design
passes. The same rounds alone fail on a tile whose R2 and R3 gates stay
closed in reset, with TAG_FREE set after the reset. The three mutants,
applied by hand, pass the whole bench, in the two-state runs and in a
four-state run of ``core_reset`` from unknown values.

A one-off comparison of each mutant against the design in one simulation,
both tops driven alike with random rows, loads, CTRL writes, APB resets and
2,207 core resets of random phase and length (538 under a cycle, 553 across
one edge), found no difference at any port of ``lrn_top`` in 150,000
cycles. Tile 0's own valid bits or ready register differed in 6,000 to
8,000 samples of each run, so the mutants were active.

Where they can be seen
----------------------

Mutants 94 and 103 break a stated rule at the tile's ports: R2 and R3 valid
bits clear at the first edge in reset, and ``vec_next_valid`` and
``vec_valid`` show them. The tile's unit bench (``make unit``) checks this
and fails on both. It also fails on 108, because it holds ``cfg_enable`` at
1 through the reset and asks for ``bank_ready`` 0 in the cycle after the
release edge, which is stricter than the interface. The sign-off checks run
only the top bench, which cannot reach inside the top.

In hardware the reset branches still matter. If ``rst_n`` falls shortly
before E1, the assertion may reach the R2 and R3 gates and valid bits too
late for E1, and only E2 is sure to clear them. The design then clears the
stalled rows at E2, while mutants 94 and 103 would keep a row after the
release. Zero-delay simulation cannot show this.

Results
-------

``signoff run signoff/lrn_tile.toml --only lock,design,bench,coverage,mutants``
at the bench of commit 0a9f9a0, against the tile's sign-off at commit abc4a43,
the same draw:

=======================  ==========  ==========
Figure                   Before      After
=======================  ==========  ==========
Mutants, all             30 of 30    30 of 30
Mutants, control         17 of 20    17 of 20
Coverage, lines          117 of 117  117 of 117
Coverage, branches       31 of 31    31 of 31
=======================  ==========  ==========

Mutants 94, 103 and 108 survive for the reasons above. The bench's runs
take 5.9 s together. The top shares the bench, and its run of the same
checks still catches 30 of 30 and 19 of 20, with 91 the only survivor
(``top-mutants``), at 347 of 347 lines and 113 of 113 branches.
