Interface of the load-return network
====================================

``lrn_top`` takes rows from a shader core's eight L1 data banks and writes
them, lane by lane, to the lane write port of the register file. Bank ``i``
delivers its rows to tile ``u_tile<i>``. The issuer allocates each load on the
load-issue port before its rows arrive, the merged lane vectors leave on the
lane-write port, and loads retire in order on the retire port. Control and
status sit behind an APB slave on its own clock.

We number the rising edges of ``core_clk``. Cycle ``t`` is the period that
starts at edge ``t``, and a value driven in cycle ``t`` is sampled at edge
``t+1``. A transfer on a valid/ready pair takes place at an edge at which both
are 1.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 6 80

   * - Port
     - Dir
     - Function
   * - ``core_clk``
     - in
     - Core clock, 1.0 GHz. Every port below except APB and test is sampled
       and driven on its rising edge.
   * - ``rst_n``
     - in
     - Core reset, active low. It may be asserted at any time and is
       synchronized inside on ``core_clk`` (the top and each tile have their
       own synchronizer).
   * - ``apb_clk``
     - in
     - APB clock, 100 MHz, asynchronous to ``core_clk``.
   * - ``apb_rst_n``
     - in
     - APB reset, active low, asynchronous, synchronized inside on
       ``apb_clk``.
   * - ``scan_clk``
     - in
     - Shift clock, 100 MHz, duty cycle 50%. Used only while ``test_mode``
       is 1.

The two resets are independent. Each reset synchronizer releases at the
second rising edge of its clock after the reset input rises (the third if
the rise comes too close to an edge), and the logic behind it runs normally
from the edge after that.

Bank ports
----------

There are eight bank ports, ``bank<i>_*`` for ``i`` = 0 to 7. Each goes
straight to the tile of the same number, whose ports carry the same names
without the number.

.. list-table::
   :header-rows: 1
   :widths: 26 6 8 60

   * - Port
     - Dir
     - Width
     - Content
   * - ``bank<i>_valid``
     - in
     - 1
     - A row is offered.
   * - ``bank<i>_ready``
     - out
     - 1
     - The tile takes a row at the next edge.
   * - ``bank<i>_data``
     - in
     - 256
     - Eight words. Word ``w`` is ``data[32w+31:32w]``.
   * - ``bank<i>_sel``
     - in
     - 160
     - A 5-bit byte address for each lane. Lane ``l`` takes word
       ``sel[5l+4:5l+2]`` at byte offset ``sel[5l+1:5l]``.
   * - ``bank<i>_mask``
     - in
     - 32
     - Bit ``l`` set: lane ``l`` takes its data from this row.
   * - ``bank<i>_tag``
     - in
     - 4
     - Tag of the load that the row belongs to.
   * - ``bank<i>_size``
     - in
     - 2
     - For the whole row: 0 byte, 1 half word, 2 word, 3 reserved.
   * - ``bank<i>_signed``
     - in
     - 1
     - For the whole row: sub-word results are sign-extended.

Rules:

* ``bank<i>_ready`` comes from a register ANDed with the tile's reset
  synchronizer output. It never depends on ``bank<i>_valid`` in the same
  cycle.
* ``bank<i>_ready`` 1 in cycle ``t`` guarantees that a row offered in cycle
  ``t`` is taken at edge ``t+1``.
* The bank may raise or drop valid and change the row in any cycle. Only the
  values at an accepting edge count.
* ``bank<i>_ready`` is 0 in every cycle that follows an edge at which
  ``CTRL.ENABLE`` (core copy) was 0. Rows already taken still drain.
* A tile holds up to ``QUEUE_DEPTH`` + 2 rows (queue, R2 and R3).
  ``bank<i>_ready`` falls when the queue is full. ``QUEUE_DEPTH`` is a
  parameter of the tile, 4 as built (6 rows a tile) and 2 to 4 legal.
* A bank may send a row only for a load that has been allocated, at the same
  edge as the row or earlier.

Alignment and sign extension
----------------------------

Each lane ``l`` in the row's mask takes word ``w = sel[5l+4:5l+2]`` and
rotates it right by 8 times the offset ``o = sel[5l+1:5l]``, giving ``r``.
Then:

* Size 0 gives ``r[7:0]``, sign-extended if ``signed`` is 1, else
  zero-extended.
* Size 1 gives ``r[15:0]``, extended in the same way.
* Sizes 2 and 3 give ``r`` unchanged.

A row is misaligned if its size is 3, if its size is 1 and a lane in its
mask has an odd offset, or if its size is 2 and a lane in its mask has a
nonzero offset. A misaligned row is still aligned by the rule above. It
raises ``ERR.ALIGN`` and counts once, however many lanes it has. Lanes
outside the row's mask are zero on ``lane_data``.

Example: word 5 of a row is ``0x80FF7F12`` (bytes 0 to 3 are ``0x12``,
``0x7F``, ``0xFF``, ``0x80``).

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 10 20 20 20

   * - Lane
     - ``sel`` (binary)
     - Size
     - Offset
     - ``r``
     - Result, signed
     - Result, unsigned
   * - 0
     - ``101_00``
     - byte
     - 0
     - ``0x80FF7F12``
     - ``0x00000012``
     - ``0x00000012``
   * - 1
     - ``101_01``
     - byte
     - 1
     - ``0x1280FF7F``
     - ``0x0000007F``
     - ``0x0000007F``
   * - 2
     - ``101_10``
     - byte
     - 2
     - ``0x7F1280FF``
     - ``0xFFFFFFFF``
     - ``0x000000FF``
   * - 3
     - ``101_11``
     - byte
     - 3
     - ``0xFF7F1280``
     - ``0xFFFFFF80``
     - ``0x00000080``
   * - 4
     - ``101_00``
     - half
     - 0
     - ``0x80FF7F12``
     - ``0x00007F12``
     - ``0x00007F12``
   * - 5
     - ``101_10``
     - half
     - 2
     - ``0x7F1280FF``
     - ``0xFFFF80FF``
     - ``0x000080FF``
   * - 6
     - ``101_01``
     - half
     - 1
     - ``0x1280FF7F``
     - ``0xFFFFFF7F``
     - ``0x0000FF7F``

Lanes 0 to 3 belong to one byte row and lanes 4 to 6 to one half-word row.
Lane 6 makes its row misaligned, so that row sets ``ERR.ALIGN`` once, and all
its lanes are still written as shown.

Load issue
----------

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - Port
     - Dir
     - Width
     - Content
   * - ``ld_valid``
     - in
     - 1
     - A load is issued.
   * - ``ld_ready``
     - out
     - 1
     - The scoreboard takes the load at the next edge.
   * - ``ld_mask``
     - in
     - 32
     - Lanes that the load expects.
   * - ``ld_dest``
     - in
     - 8
     - Destination register.
   * - ``ld_tag``
     - out
     - 4
     - Tag that the next allocation gets (a register).

Rules:

* A transfer allocates the entry named by ``ld_tag``. Tags are handed out in
  order 0, 1, ..., 15, 0, and ``ld_tag`` moves on at the same edge.
* ``ld_ready`` is 1 while fewer than 16 loads are in flight and the core is
  out of reset. It does not depend on ``ld_valid`` or on ``CTRL.ENABLE``.
* The issuer must not have two loads to one destination in flight (see the
  error cases).
* The issuer may raise or drop ``ld_valid`` in any cycle.
* A load with an empty ``ld_mask`` is complete at allocation.

Lane write
----------

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - Port
     - Dir
     - Width
     - Content
   * - ``lane_valid``
     - out
     - 1
     - A lane write is present.
   * - ``lane_mask``
     - out
     - 32
     - Lanes written.
   * - ``lane_data``
     - out
     - 1024
     - Lane ``l`` is ``lane_data[32l+31:32l]``.
   * - ``lane_tag``
     - out
     - 4
     - Tag of the load.
   * - ``lane_dest``
     - out
     - 8
     - Destination register of that load.

Rules:

* There is no ready. The register file takes a write in every cycle in which
  ``lane_valid`` is 1.
* While ``lane_valid`` is 1, lanes outside ``lane_mask`` are zero.
* A write may have an empty ``lane_mask``, when every row merged into it had
  an empty mask. The banks must not send such rows in normal traffic: each row
  carries at least one lane that its load still expects. A row with an empty
  mask can outlive its load, and is then dropped with TAG_FREE or counted for
  the tag's next load.
* Each write carries rows of exactly one load. Lanes of one load may arrive
  over several writes, in the order their rows reach the top.

Retire
------

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - Port
     - Dir
     - Width
     - Content
   * - ``ret_valid``
     - out
     - 1
     - A load retires.
   * - ``ret_tag``
     - out
     - 4
     - Its tag.
   * - ``ret_dest``
     - out
     - 8
     - Its destination register.

Rules:

* Loads retire in allocation order, at most one per cycle, and there is no
  ready.
* A load is complete once every lane of its ``ld_mask`` has been written. A
  load that is complete and oldest in cycle ``t`` retires with ``ret_valid``
  in cycle ``t+1``, and its tag is free from edge ``t+1``.
* This puts the retire in the cycle after the one in which its last lane
  write is on ``lane_*``. A load with an empty mask retires at the earliest
  in the cycle after its first cycle as an allocated entry.

Latency and rate
----------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Event
     - Timing
   * - Row taken at edge ``k``, queue empty, no older load competing
     - On ``lane_*`` in cycle ``k+4``, sampled at edge ``k+5`` (5 cycles)
   * - Last lane write of a load in cycle ``t``
     - ``ret_valid`` in cycle ``t+1``
   * - Load taken at edge ``a``
     - ``ld_tag`` shows the next tag from edge ``a``
   * - Peak rate
     - One lane write (32 lanes, 1,024 bits) per cycle, one row per bank per
       cycle, one allocation and one retire per cycle

The workload run measures the rate on a conflict-free stream of full
wavefronts.

Which rows are merged
---------------------

Each cycle the top picks the load to write next among the rows that will sit
at the tiles' outputs in the following cycle:

* Only rows whose tag is allocated compete, and the oldest load wins. Age is
  ``(tag - head) mod 16``, where ``head`` is the tag of the oldest load.
* Every tile whose row carries the winning tag is granted, and those rows
  are merged into one write.
* A row whose tag is not allocated is taken and dropped in the same cycle,
  whatever the winner.

A row that loses waits at its tile's output and competes again in the next
cycle. Because only present rows compete, a younger load's row is written
while an older load's rows are still on their way. Lane writes therefore
follow row arrival, and only retires keep load order.

APB
---

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Content
   * - ``apb_psel``
     - in
     - 1
     -
   * - ``apb_penable``
     - in
     - 1
     -
   * - ``apb_pwrite``
     - in
     - 1
     -
   * - ``apb_paddr``
     - in
     - 12
     - Byte address. Bits 1:0 are ignored.
   * - ``apb_pwdata``
     - in
     - 32
     -
   * - ``apb_prdata``
     - out
     - 32
     -
   * - ``apb_pready``
     - out
     - 1
     - 0 while the APB domain is in reset.
   * - ``apb_pslverr``
     - out
     - 1
     -
   * - ``irq``
     - out
     - 1
     - Level interrupt, registered on ``apb_clk``.

The slave follows APB with wait states and error response (``pready`` and
``pslverr``). ID, CTRL and unmapped addresses complete with ``pready`` 1 in
the first access cycle. The other registers live in the core domain and are
reached by a request and acknowledge handshake, so ``pready`` stays low
until the core answers.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 8 8 14 44

   * - Address
     - Name
     - Access
     - Domain
     - Reset
     - Content
   * - ``0x000``
     - ID
     - RO
     - APB
     - ``0x4C524E01``
     - Constant.
   * - ``0x004``
     - CTRL
     - RW
     - APB
     - ``0x00000001``
     - Bit 0 ENABLE, bits 12:8 IRQ_EN.
   * - ``0x008``
     - ERR
     - RW1C
     - core
     - 0
     - Sticky error bits, see below.
   * - ``0x00C``
     - STATUS
     - RO
     - core
     - 0
     - Bits 4:0 loads in flight (0 to 16), bit 8 core copy of ENABLE.
   * - ``0x010``
     - RETIRED
     - RO
     - core
     - 0
     - Loads retired.
   * - ``0x014``
     - LANE_WRITES
     - RO
     - core
     - 0
     - Cycles with ``lane_valid`` 1.
   * - ``0x020 + 4i``
     - ROWS[i]
     - RO
     - core
     - 0
     - Rows taken by bank ``i``, ``i`` = 0 to 7.
   * - ``0x040 + 4i``
     - STALLS[i]
     - RO
     - core
     - 0
     - Cycles with ``bank<i>_valid`` 1 and ``bank<i>_ready`` 0, ``i`` = 0 to
       7.

Counters are 32 bits wide and wrap. Unused bits read 0 and ignore writes.

.. list-table:: ERR bits (sticky, write 1 to clear)
   :header-rows: 1
   :widths: 8 18 74

   * - Bit
     - Name
     - Set by
   * - 0
     - ALIGN
     - A misaligned row in any tile.
   * - 1
     - TAG_FREE
     - A row dropped because its tag is not allocated.
   * - 2
     - LANE_CLASH
     - Two rows merged into one write claim the same lane.
   * - 3
     - LANE_EXTRA
     - A lane written outside its load's ``ld_mask``, or written again.
   * - 4
     - DEST_BUSY
     - An allocation whose ``ld_dest`` equals that of a load in flight. A
       load that retires at the allocation's edge counts as in flight.

``CTRL.ENABLE`` drives every tile's ``cfg_enable`` through its core copy.
``CTRL.IRQ_EN[b]`` enables ``ERR`` bit ``b`` onto ``irq``. ``irq`` is the OR
of ``ERR[b]`` (synchronized into the APB domain) AND ``IRQ_EN[b]``, and it
stays high until software clears the bit or the enable.

Access rules:

* Unmapped addresses (``0x018``, ``0x01C``, ``0x060`` and above) read 0,
  ignore writes and answer with ``pslverr`` 1.
* Writes to ID, STATUS and the counters are ignored and answer with
  ``pslverr`` 0.
* Reads of a counter return its value at one core cycle during the access.
* An error event and a clear of the same ERR bit in the same core cycle leave
  the bit set.
* The core-domain rules under Resets below apply to every access to
  ``0x008`` and above that is mapped, reads and writes alike.

Crossing bounds
---------------

The bench checks these bounds. Cycles of the two clocks add. They leave
room for a four-phase handshake that has to finish returning before it can
start again.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - From
     - Within
   * - The access phase of a core-register access, to ``pready`` 1
     - 10 ``apb_clk`` cycles
   * - The last CTRL write or release of either reset synchronizer, to the
       core copy of ENABLE equal to ``CTRL.ENABLE``
     - 8 ``apb_clk`` + 8 ``core_clk`` cycles
   * - The assertion of ``rst_n``, to core-register accesses answering with
       ``pslverr`` 1
     - 4 ``apb_clk`` cycles
   * - The release of the core reset synchronizer, to core-register accesses
       answering normally
     - 12 ``apb_clk`` + 8 ``core_clk`` cycles
   * - A change of an ERR bit or of IRQ_EN, to ``irq``
     - 4 ``apb_clk`` cycles
   * - The edge of a counted event, or of the R3 load of a misaligned row,
       drop, lane write or allocation that raises an ERR bit, to the counter
       or bit changing
     - 4 ``core_clk`` cycles

A read of a core register also returns a value of a minimum age. The core
takes the value at the ``core_clk`` edge at which it raises its
acknowledge, and holds it until the next access. The acknowledge needs two
``apb_clk`` edges through its synchronizer and a third to load the
response ahead of ``pready``, so the value is taken at least 3 ``apb_clk``
cycles before the edge at which the transfer completes. At the bench's
clock ratio (1.0 ns and 10.03 ns) a counter that counts in every cycle
therefore reads at least 30 short of its value at completion.

Error cases
-----------

No error stops the traffic. Each case below has a defined outcome, and
where it sets an ERR bit, ``irq`` follows if the bit is enabled.

.. list-table::
   :header-rows: 1
   :widths: 30 56 14

   * - Case
     - Outcome
     - ERR bit
   * - Misaligned row
     - Aligned by the rule above and written normally.
     - ALIGN
   * - Row whose tag is not allocated when it competes
     - Taken from the tile and dropped, no lane write. This includes a row
       for a load that has already retired, unless its tag has been
       allocated again, in which case the row counts for the new load.
     - TAG_FREE
   * - A row granted for a load that retires, and whose tag is allocated
       again, before the row's write reaches the scoreboard
     - Written on ``lane_*`` with the new load's tag and destination. The
       new load's completion is unchanged.
     - LANE_EXTRA
   * - Two rows in one write claim one lane
     - The lane gets the bitwise OR of the two words.
     - LANE_CLASH
   * - A lane outside the load's ``ld_mask``, or one already written
     - Written again on ``lane_*``. The load's completion is unchanged.
     - LANE_EXTRA
   * - Two loads to one destination in flight
     - Both are allocated and retire in order. Their lane writes leave in
       arrival order, so the register may end with a mix of the two.
     - DEST_BUSY
   * - Queue full
     - ``bank<i>_ready`` 0, the bank holds its row, ``STALLS[i]`` counts.
     - none
   * - 16 loads in flight
     - ``ld_ready`` 0 until the oldest retires. A retire at edge ``e``
       allows an allocation at edge ``e+1``.
     - none
   * - ``CTRL.ENABLE`` 0
     - Banks see ready 0 and stall, rows already taken are written, and loads
       are still allocated. A load whose rows were not all taken retires only
       after ENABLE is set again.
     - none
   * - A load's rows never all arrive
     - The load never retires, and the loads behind it wait. Lane writes of
       younger loads go on until 16 loads are in flight.
     - none

Resets
------

Core reset alone (``rst_n`` low, asserted at any time):

* ``bank<i>_ready`` and ``ld_ready`` fall before the next edge, so no row or
  load is taken while the core is in reset.
* From the first edge in reset, ``lane_valid`` and ``ret_valid`` are 0. A
  write or retire that was on the port when ``rst_n`` fell is still sampled
  at that edge.
* Every row in the tiles, every grant, the scoreboard, the counters, ERR and
  the core copy of ENABLE are cleared, and the tag pointers return to 0.
  Loads in flight are lost without a retire. Stalled rows are cleared too.
* ID and CTRL keep their values, and a CTRL write still completes normally.
* An access to a core register while the APB domain sees the core in reset
  completes at once with ``pslverr`` 1 and read data 0. An access that is
  waiting when the core enters reset completes with ``pslverr`` 1, unless the
  core answered it before the reset, in which case it completes normally with
  that answer.
* ``irq`` falls once the cleared ERR bits reach the APB domain.

APB reset alone (``apb_rst_n`` low):

* CTRL returns to ``0x00000001`` (ENABLE 1, IRQ_EN 0), ``irq`` is 0 and
  ``apb_pready`` is 0.
* An access that was waiting for the core is abandoned. If it was a write to
  ERR, the clear may or may not have taken effect.
* Core traffic goes on. The core copy of ENABLE keeps its value until CTRL
  is sent again after the release, then follows CTRL.ENABLE.

First cycle after a reset ends:

* In the core, ``ld_ready`` is 1 from the edge at which the top's
  synchronizer releases, so the first load can be taken at the next edge,
  with tag 0.
* ``bank<i>_ready`` rises once its tile's synchronizer has released and the
  core copy of ENABLE has been sent again, with a value that CTRL holds at or
  after the release of the core reset. A row offered in the first cycle
  with ready 1 is taken. Because ready also waits for ENABLE, a tile whose
  synchronizer releases one cycle before the top's never takes a row early.
* ``STALLS[i]`` counts from the cycle that starts at the edge at which tile
  ``i``'s synchronizer releases. A bank that holds its row through the
  release is counted from that cycle on, for as long as its ready stays 0.
* After a core reset, core-register accesses seen from APB still answer
  with ``pslverr`` 1 until the core has taken a fresh copy of CTRL and the
  APB domain has seen it (bound above). An APB reset alone leaves their
  answers normal.
* On APB, an access may start in the first ``apb_clk`` cycle after
  ``apb_rst_n`` rises. Its access phase waits with ``pready`` 0 until the
  APB domain leaves reset, and then completes as usual.

Where the order is free
-----------------------

* Rows of one load may come from any banks, in any cycles and in any order.
* Loads with no common destination may have their lane writes interleaved in
  any order. Retire order is fixed.
* A row and its load's allocation may come at the same edge.
* An allocation and a retire may fall on the same edge, unless 16 loads are
  in flight.
* A CTRL write and traffic in the core domain have no fixed order. Rows
  offered while the new ENABLE crosses may stall or pass.
* A counter read and the events it counts have no fixed order within the
  access.

Test ports
----------

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - Port
     - Dir
     - Width
     - Function
   * - ``test_mode``
     - in
     - 1
     - 1 in shift and capture, 0 in functional mode.
   * - ``scan_en``
     - in
     - 1
     - 1 in shift. Must be 0 whenever ``test_mode`` is 0.
   * - ``test_rst_n``
     - in
     - 1
     - Replaces every reset synchronizer output while ``test_mode`` is 1.
       Held at 1 in shift and capture.
   * - ``scan_in``
     - in
     - 40
     - Chain inputs.
   * - ``scan_out``
     - out
     - 40
     - Chain outputs.

.. list-table:: Modes
   :header-rows: 1
   :widths: 16 12 12 20 20 20

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Odd tiles
     - Even tiles, top core flops
     - APB flops
   * - func
     - 0
     - 0
     - ``core_clk``
     - ``core_clk``
     - ``apb_clk``
   * - shift
     - 1
     - 1
     - ``scan_clk``, shift on its rising edge
     - inverted ``scan_clk``, shift on its falling edge
     - inverted ``scan_clk``, shift on its falling edge
   * - capture
     - 1
     - 0
     - ``core_clk``
     - ``core_clk``
     - no clock

In test mode the APB flops never capture, the APB-to-core synchronizers
present their idle value, ``rst_n`` and ``apb_rst_n`` have no effect, and
the functional clock gates are forced on while ``scan_en`` is 1.

Tester protocol:

#. Park ``core_clk`` and ``scan_clk`` low, with ``scan_en`` 0, before
   changing ``test_mode``. ``test_mode`` changes only while ``scan_en`` is 0.
#. With both clocks parked low, raise ``scan_en``.
#. Shift with ``scan_clk`` pulses, ``core_clk`` parked low. End with
   ``scan_clk`` low.
#. With both clocks parked low, lower ``scan_en``.
#. Give one ``scan_clk`` pulse with ``scan_en`` 0. After the last shift
   edge the inverted branch rests high with its gate still open, and this
   pulse brings it low and closes the gate. Without it the even tiles and the
   top would keep their clock high and miss the capture pulse. No flop takes
   a rising edge from this pulse.
#. Give the capture pulse on ``core_clk``, then park it low.
#. Return to step 2 to unload and load the next pattern.

.. list-table:: Chains
   :header-rows: 1
   :widths: 28 36 36

   * - Bits of ``scan_in``/``scan_out``
     - Chain
     - Shift edge of ``scan_clk``
   * - ``4i+c``, ``i`` odd
     - chain ``c`` of tile ``i``
     - rising
   * - ``4i+c``, ``i`` even
     - chain ``c`` of tile ``i``
     - falling
   * - 32 to 38
     - top core flops
     - falling
   * - 39
     - top APB flops
     - falling

Each chain stays within one partition and one clock branch. The scan flops
of the kit have only an inverted output, so a chain may invert its data. The
chain definitions delivered with the netlists give each chain's length, its
shift edge and where it inverts. Until stitching, ``scan_out`` of the tiles
and bits 32 to 39 of the top are tied low.

Port timing
-----------

External input and output delays at the ports of ``lrn_top``:

.. list-table::
   :header-rows: 1
   :widths: 40 15 20 25

   * - Ports
     - Clock
     - Input and output delay
     - Modes
   * - ``bank<i>_*``
     - ``core_clk``
     - 400 ps
     - func, capture
   * - ``ld_*``, ``lane_*``, ``ret_*``
     - ``core_clk``
     - 500 ps
     - func, capture
   * - ``apb_*``, ``irq``
     - ``apb_clk``
     - 4.5 ns
     - func
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - ``scan_clk``, on the chain's shift edge
     - 4 ns
     - shift

Like every budget, the scan budgets count from the mean arrival of the
clock at the block's registers (the integration notes give the figures).
So the tester drives a chain's ``scan_in`` at most 4 ns after that arrival
of the chain's shift edge, and strobes its ``scan_out`` in the last 4 ns
before the next one.
Every port is modelled with a ``BUFx4_ASAP7_75t_R`` driver and a 4 fF load.

Tile boundary
-------------

``lrn_tile`` is hardened once and placed eight times. Its ports, in this
order:

.. list-table::
   :header-rows: 1
   :widths: 26 6 8 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - From the top's clock selector for this tile.
   * - ``rst_n``
     - in
     - 1
     - Core reset, into the tile's own synchronizer.
   * - ``cfg_enable``
     - in
     - 1
     - 0 holds ``bank_ready`` at 0.
   * - ``bank_valid``, ``bank_ready`` (out), ``bank_data``, ``bank_sel``,
       ``bank_mask``, ``bank_tag``, ``bank_size``, ``bank_signed``
     -
     - 457
     - As the top's bank port.
   * - ``vec_valid``
     - out
     - 1
     - R3 holds a row.
   * - ``vec_ready``
     - in
     - 1
     - R3's row is taken (merged or dropped) at the end of this cycle.
   * - ``vec_data``
     - out
     - 1024
     - Aligned lanes, zero outside ``vec_mask``.
   * - ``vec_mask``
     - out
     - 32
     - The row's lane mask.
   * - ``vec_tag``
     - out
     - 4
     - The row's tag.
   * - ``vec_next_valid``
     - out
     - 1
     - R2 holds a row.
   * - ``vec_next_tag``
     - out
     - 4
     - Tag of R2's row.
   * - ``evt_row``, ``evt_stall``, ``evt_err``
     - out
     - 1 each
     - Registered one-cycle pulses: a row taken, a cycle with
       ``bank_valid`` 1 and ``bank_ready`` 0 out of reset, a misaligned row.
       Each is 1 in the cycle that starts at its event's edge: the edge that
       takes the row, the edge that ends the stalled cycle, and the edge at
       which R3 loads the misaligned row.
   * - ``test_mode``, ``scan_en``, ``test_rst_n``
     - in
     - 1 each
     - As at the top.
   * - ``scan_in``, ``scan_out`` (out)
     -
     - 4 each
     - The tile's four chains.

Rules:

* A row taken at edge ``k`` into an empty queue is in R2 from edge ``k+1``
  and in R3 from edge ``k+2``.
* R3 loads when it is empty or ``vec_ready`` is 1. A full R2 holds its row
  whenever R3 holds. An empty R2 takes the queue head even while R3 holds.
* The top raises ``vec_ready`` only for a row that it granted. With R3
  empty, ``vec_ready`` has no effect.
* ``vec_*`` and ``vec_next_*`` come straight from registers.
