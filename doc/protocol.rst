Scoreboard protocol models
==========================

The scoreboard, the winner select and the merge of ``lrn_top`` decide which
row writes which lane of which load, and when a load retires. We check that
protocol with two Murphi models in ``protocol/``:

* ``messages.m`` treats every step as a message that is handled in any
  order, and a message that the receiving state does not expect is an error.
* ``pipeline.m`` steps the tiles' R1 to R3, the grant flops, R4 and the
  scoreboard cycle by cycle, with core reset at any cycle.

``make model`` runs both outside CI. It needs Rumur (Debian package
``rumur``), compiles the generated C with ``-O2 -mcx16``, gives each run five
minutes, and fails on a missing tool, an error, a counterexample that is not
the expected one, a cover point never reached or a time-out. Idle fields
(invalid rows, free entries, grant tags) are undefined so that they do not
multiply the states.

Both models are cut to the smallest size at which requests collide: two
tiles, two lanes and two or three tags. Each tile serves the bank of the same
number, and a load names, for each lane, the bank that owes it. Data is
modelled as the identity of the row that carries it: its load, its bank and
whether its load is still in flight.

Message model
-------------

The model holds the scoreboard (per tag: allocated, the owner of each lane,
the lanes sent and the lanes done), the head and the occupancy, and for each
tile a one-entry R1, R2, R3 and the grant from the select. Its steps are:

* allocate at the tail, with a lane owner for each lane,
* a bank row into R1,
* R1 to R2 and R2 to R3,
* select over the R3s: the oldest allocated tag by age wins, every R3 with
  that tag is granted, and every R3 with a free tag is granted for dropping,
* merge: the granted tiles hand over their rows and the lane write reaches
  the scoreboard,
* retire of the head once it is complete.

Retire and allocation can fall between a select and its merge, which is where
a tag can change hands under a granted row. A legal bank sends a nonempty
part of the lanes it owes a load, one row at a time.

The states that reject a message are checks:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Message
     - Rejected when
   * - grant
     - R3 of that tile is empty or holds another tag
   * - drop
     - the row was sent under the bank rules
   * - lane write
     - its tag is free, a lane is outside the load's mask or already done, two
       rows claim a lane, the row belongs to another load (or to an earlier
       load on the same tag), or the lane comes from a bank that does not own it
   * - retire
     - a row of the load is still in flight, or a bank has not sent every
       lane it owes

The retire step only ever takes the head, as the hardware does, so a retire
of another load cannot be sent. Order rests on the checks above and on the
invariant that the allocated entries are exactly the run of ``count`` tags
from the head.

For deadlock the model may stop issuing at any point. In this drain no load
is issued and no error is committed, and every step left sends an owed lane,
moves or grants a row, or retires a load. No step undoes another, so a drain
cannot cycle, and Rumur's deadlock detection reports any drain that stops
short of the idle state. From every reachable state, with the banks willing,
every load therefore retires.

With ``FAULTS=1`` the environment may commit one interface error per run:
any row that the bank rules do not allow (a free or future tag, a lane it
does not own or has sent, another bank's lane, an empty mask), or a load to
a destination in flight. The data checks are then off, and these hold
instead:

* no ERR bit is set without an interface error,
* every error that carries a lane has set an ERR bit by the time the block
  is idle,
* the drain still reaches the idle state, and the allocated entries stay one
  run from the head.

A bank may still send lanes of a load that retired early because another
bank's row supplied them. The issuer does not reuse that tag until they are
sent, because after the reuse such a row looks exactly like an extra row of
the new load, which the faults already cover.

Pipeline model
--------------

One rule computes each clock cycle from its inputs: a load with a lane owner
per lane, and one row offer per tile. A second rule is a cycle in which core
reset is asserted. The registers are:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Register
     - Model
   * - R1
     - two entries in order, ``bank_ready`` flop set when an entry is free
       next cycle
   * - R2, R3
     - valid, tag, lane mask
   * - grant flops
     - idle, merge or drop for each tile
   * - R4
     - one per column, valid, tag, lane mask
   * - scoreboard
     - allocated, lane owners (expected), lanes done, head, occupancy, and
       the flag of an allocation at the last edge

The next state follows the design:

* The select takes as next R3 the R2 of a tile whose R3 is empty or granted
  now, and the R3 otherwise. The oldest allocated tag among them wins, and a
  free tag is granted for dropping. The replicated select is one function of
  the same registers, so one copy is modelled.
* R3 loads when it is empty or granted. R2 loads when it is empty or R3
  loads, and then takes the head of R1.
* R4 takes the granted R3s of its column. At the next edge the lane write
  updates the done masks, which is the edge that loads R5. R5 itself is not
  a register of the model.
* The head retires at the edge after the cycle in which it is complete, and
  its tag is free from that edge.
* A bank offers every lane it still owes a load in one row, or the lowest of
  them alone. It may also send the lanes of the load allocated at the same
  edge, with the tag shown on ``ld_tag``.
* Core reset blocks every transfer in the cycle in which it is asserted,
  lasts two edges, and each synchronizer (the top's and each tile's) may
  release one edge later than the others. At each edge in reset R1, R2, R3,
  the grants, R4 and the scoreboard clear.

The checks are those of the message model, taken at the cycle in which each
event happens, and in addition:

* the grant flops always match R3: a tile with ``vec_ready`` 1 holds a valid
  R3 with the granted tag (invariant, and at every take),
* R4s that write in one cycle carry one tag, in a column and across columns,
* in a drain, where every bank with an owed lane and ``bank_ready`` 1 must
  offer a row, a weighted count of the work left (owed lanes, rows by stage,
  allocated entries) must fall within every four cycles. The count cannot
  fall forever, so every drain reaches the idle state.

Switches select the variants:

* ``FLAWED_RESET`` leaves the R2 and R3 clock gates as in normal operation
  during reset, so a stalled row keeps its valid bit.
* ``DROP_CHECK`` off lets the first symptom of that pass, so that the second
  one can be reached.
* ``FAULTS`` lets tile 1 send one row that breaks the bank rules (the two
  tiles are alike). The data checks are then off, and the run checks the
  guard of finding 3, the grant flops and the drain.
* ``FRESH_GUARD`` off removes the guard of finding 3.

Runs
----

``make model`` takes about six minutes on a busy machine. The table gives
the run of ``make model`` at commit 5100fd4, the models' last change. Runs that
pass use four threads, and counterexample runs use one, so that they stop
at the same trace every time.

.. list-table::
   :header-rows: 1
   :widths: 28 34 14 8 16

   * - Run
     - Size and switches
     - States
     - Time
     - Result
   * - messages
     - 3 tags, legal traffic
     - 4,141,656
     - 21 s
     - pass
   * - messages_faults
     - 2 tags, one error
     - 8,912,420
     - 34 s
     - pass
   * - messages_empty_rows
     - 2 tags, empty rows legal
     - 437
     - 0 s
     - counterexample 4
   * - pipeline
     - 3 tags, one tile per column
     - 2,870,780
     - 147 s
     - pass
   * - pipeline_one_column
     - 2 tags, both tiles in one column
     - 31,110
     - 2 s
     - pass
   * - pipeline_faults
     - 2 tags, one error
     - 919,888
     - 47 s
     - pass
   * - pipeline_no_guard
     - 2 tags, one error, no guard
     - 161,734
     - 14 s
     - counterexample 3
   * - pipeline_closed_gates
     - 2 tags, flawed reset
     - 26,877
     - 3 s
     - counterexample 1
   * - pipeline_closed_gates_merge
     - 2 tags, flawed reset, drop check off
     - 37,640
     - 6 s
     - counterexample 2

The pipeline run is the longest, at half the limit with the machine busy.
The message model with three tags and one error passed 137 million states in
ten minutes without finishing, so errors are checked with two tags. Every
cover point in the models (two loads meeting at the select, the age search
wrapping, a tile granted twice in a row, reset during a stall, a row taken
at its allocation edge, a row of a retired load merged into a new load, and
others) is reached in the runs that pass.

The deadlock checks were seen to fail once on a select that grants only the
head's rows (deadlock in the message model, no progress in the pipeline),
and the grant check on a select that always predicts R2. Those edits are not
kept.

Findings and decisions
----------------------

1. In legal traffic both models pass. No row of a load outlives it, so a row
   can only meet a later load on its tag after an interface error or a
   reset that does not clear the tiles.
2. Reset must clear R2 and R3 even while they stall, so their clock-gate
   enables must be forced open in reset. With the gates left closed, a row
   held in a stalled R3 is dropped after the release and sets TAG_FREE on
   legal traffic (counterexample 1), and a row held in R2 behind it is merged
   into the first load issued after the release (counterexample 2).
3. A row granted in the cycle in which its load retires reaches the
   scoreboard two edges later, and the tag can be allocated again one edge
   before that when the other 15 tags are in flight. Without a guard its
   lanes are marked done in the new load (counterexample 3). The design
   ignores a lane write to the entry allocated at the last edge and sets
   LANE_EXTRA. An allocation one edge later meets the write at the same edge
   and finds the entry free, so this is the only window, and with the guard a
   row granted while its load is allocated never writes into a later load.
   The write still leaves on ``lane_*`` with the new load's tag and
   destination.
4. A row with an empty lane mask writes nothing, but it can outlive its load
   (counterexample 4). After the load retires it is dropped with TAG_FREE, or
   counted for the next load on the tag. We take a row with an empty mask as
   an interface error that need not be reported, so every row a bank sends
   must carry at least one lane that it owes.
5. An error can corrupt a load that then retires before any ERR bit is set.
   A lane written by a bank that does not own it completes the load and the
   load retires. The owner's row arrives later and sets TAG_FREE, or, if the
   tag is in use again, counts for the new load, whose own row for that lane
   then sets LANE_EXTRA. ERR reports every error that carries a lane by the
   time the block is idle, but it does not say which load was hit.
6. A lane write whose tag was freed after the select is dropped from the done
   masks and sets LANE_EXTRA. A row whose tag is free when it competes is
   dropped with TAG_FREE, and one whose tag has been allocated again counts
   for the new load.
7. A row may be taken at the edge that allocates its load, with the tag shown
   on ``ld_tag``. It reaches the select two edges later and is never dropped.
8. The plan says that R2 holds whenever R3 holds. The design, and the model,
   also let an empty R2 take the head of R1 while R3 holds. The select reads
   only R2 and R3, so the grant one cycle ahead is not affected. The
   specification now says that R2 keeps its row while R3 holds.
9. The synchronizers of the tiles and the top may release one cycle apart
   with no effect on the protocol, because a tile holds nothing after reset
   and the banks have no load to send for until the top allocates.
10. The banks and the issuer must forget every load issued before a core
    reset. A row of such a load taken after the release has the outcomes of
    counterexamples 1 and 2 even with the gates forced open.
11. With ``CTRL.ENABLE`` 0 the banks see ready 0, but ``ld_ready`` does not
    depend on it, so loads are still allocated. Those whose rows have not
    been taken do not retire until ENABLE is set again. The models hold
    ENABLE at 1.

Counterexamples and bench cases
-------------------------------

Each counterexample is a case in the top bench run named below. The
traces are in ``build/protocol/NAME.log`` after ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 8 48 44

   * - Case
     - Trace
     - Bench case
   * - 1
     - Two loads, tag 0 and tag 1, and one row of each, taken by two tiles
       at the same edge. The rows reach R3 in one cycle, so the tag 1 row
       waits. Core reset is asserted in that cycle. After the release the
       held row (tag 1, now free) is granted for dropping.
     - ``core_reset`` run: assert ``rst_n`` while a younger load's row waits
       in R3. After the release, ERR stays 0 and the first lane write
       belongs to a load issued after the release.
   * - 2
     - As in 1, but the waiting tile also holds a row of the tag 0 load in
       R2. A load is issued in the first cycle after the release and gets
       tag 0. The held tag 1 row is dropped, then the held tag 0 row moves
       to R3, is granted and is merged into the new load's lane 0.
     - ``core_reset`` run: tile 0 holds load 1's row in R3 and load 0's row in
       R2 while tile 1's load 0 row is granted. Reset, then issue a load in
       the first cycle ``ld_ready`` is 1. Its lanes carry its own data, and
       it retires only after its own rows.
   * - 3
     - A row with tag 0 is taken before load 0 exists. Load 0 (empty mask)
       is allocated and retires in the cycle in which the row is granted,
       load 1 is allocated, and tag 0 is allocated again at the next edge,
       one edge before the row's lane write.
     - ``errors`` run: fill the scoreboard, complete the head with a row from its
       owner (taken at edge k), and have another bank send a duplicate of
       that lane (taken at edge k+3), with ``ld_valid`` held high so that
       the tag is allocated again at edge k+6. LANE_EXTRA is set and the new
       load on that tag retires only after its own lanes.
   * - 4
     - A load with an empty mask, a bank row with an empty mask for it, and
       the load retires while the row is still in the tile.
     - ``errors`` run: send a row with an empty mask after its load retired. It sets
       TAG_FREE, or, if the tag is in use again, gives a lane write with an
       empty ``lane_mask`` and no ERR bit.

The ``errors`` run also has a case for finding 5, in which a bank that does not own a lane
writes it first, the load retires with that data, and the owner's late row
sets TAG_FREE.

What the models leave out
-------------------------

* Full size: the design has 16 tags, eight tiles in four columns, 32 lanes
  and an R1 of four (two to four are legal). The models have two or three tags, two
  tiles (in two columns, or in one), two lanes, and an R1 of one (messages)
  or two (pipeline).
* Data values, alignment, size and sign. A lane's data is the identity of
  the row that wrote it, and the OR of a clash is not evaluated.
* Destinations and the register file. DEST_BUSY is only a flag, and the mix
  of two loads to one destination (review fault 9) is not modelled.
* R5, ``lane_dest``, the ``ret_*`` register, the counters, APB, the control
  crossing and ``CTRL.ENABLE``, which is held at 1.
* Reset in the message model, where an instant clear adds nothing without
  timing.
* More than one error per run, errors with three tags, and in the pipeline
  errors from tile 0.
* Loads whose lane 0 owner is above their lane 1 owner. Lanes of one load
  never meet lanes of another, so such a load behaves like its mirror image.
* In the pipeline, rows that split a bank's owed lanes other than lowest
  lane first.
