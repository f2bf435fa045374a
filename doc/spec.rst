L1 load-return network
======================

The load-return network sits between a shader core's eight L1 data banks
and the lane write port of its register file. Each bank returns one 256-bit
row per cycle. The network places the row's words into a 32-lane vector,
aligns sub-word loads, merges the eight banks' vectors lane by lane and
tracks up to 16 loads until all their lanes are written. Each of the GPU's
96 shader cores has one.

We build it in ASAP7 for 1.0 GHz at SS (0.63 V, 100 C) as two levels:

* ``lrn_tile``, the return tile, hardened once and placed eight times
  (``u_tile0`` to ``u_tile7``, tile ``i`` serving bank ``i``). It holds the
  return queue, the rotator and the alignment.
* ``lrn_top``, which holds the select and merge, the scoreboard, the APB
  slave and the clock and test control.

The ports, the registers and the outcome of every case at them are
specified in the interface document (``doc/interface.rst``).

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Target
   * - Core clock
     - 1.0 GHz at SS, 0.63 V, 100 C. Setup uncertainty 30 ps, hold 10 ps.
   * - Timing
     - Setup and hold in func, shift and capture at SS and FF, 5% OCV
   * - Latency
     - At most 5 core cycles from a row at the tile input to its lane data
       at the top output, queue empty
   * - Throughput
     - One full 32-lane wavefront per cycle (workload run at least 99%)
   * - Clock skew
     - 100 ps across the hierarchy, measured flat
   * - Static IR drop
     - 3% per rail at 1.25 times the power of each workload
   * - SLVT cells
     - At most 35% of cells
   * - Hold buffers
     - Under 8% of cell area
   * - Size
     - 13,630 cells a tile and 27,479 at the top after synthesis, at
       ``QUEUE_DEPTH`` 4; 198,266 placed in all (8 tiles of 18,247 and a
       top of 52,290 with its clock tree and hold buffers, ``make
       check-hold`` in the release run). The plan's
       first figures (24,000 a tile, 16,000 to 20,000 at the top, about
       208,000 placed) were estimates made before synthesis.

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 8 22 44 26

   * - Stage
     - Instance
     - Content
     - Loads when
   * - R1
     - ``u_tile<i>.u_queue``
     - ``QUEUE_DEPTH`` raw rows of 455 bits (data 256, sel 160, mask 32,
       tag 4, size 2, signed 1)
     - a row is taken
   * - R2
     - ``u_tile<i>.u_rotate``
     - 32 selected words with their byte offsets, mask, tag, size, signed
     - R3 loads
   * - R3
     - ``u_tile<i>.u_align``
     - 32 aligned lanes, mask, tag. Drives ``vec_*``
     - R3 is empty or ``vec_ready`` is 1
   * - grant
     - ``u_col0`` to ``u_col3``
     - the grants of the column's two tiles
     - every cycle
   * - R4
     - ``u_col0`` to ``u_col3``
     - the column's two granted rows merged, with mask, tag, valid
     - every cycle
   * - R5
     - ``u_out``
     - ``lane_*``, the OR of the four R4 vectors, with the destination
     - every cycle

Column ``c`` serves tile ``c`` in the south row and tile ``c+4`` in the
north row. The latency count for a row taken at edge ``k`` into an empty
queue, with no older load competing:

#. At edge ``k`` the row is written into the queue and is at its head.
#. At edge ``k+1`` R2 loads the rotated words. In cycle ``k+1`` the columns
   see the row on ``vec_next_*`` and choose the winner for cycle ``k+2``.
#. At edge ``k+2`` R3 loads the aligned lanes and the grant flops are set,
   so ``vec_ready`` is 1 in cycle ``k+2``.
#. At edge ``k+3`` R4 loads the column's merged pair. In cycle ``k+3`` the
   R4 vectors are ORed on their way east.
#. At edge ``k+4`` R5 loads and the scoreboard's done masks are updated.
#. At edge ``k+5`` the register file samples ``lane_*``, 5 cycles after the
   row was taken. The load retires in cycle ``k+5`` if it is complete and
   oldest.

Five cycles is the bound, so no stage may be added on this path. Every
stage takes a new row each cycle, which gives one lane write per cycle.

Tile
----

Queue
~~~~~

The queue holds ``QUEUE_DEPTH`` rows in flops. The design is built with 4
entries, and 2 to 4 are legal. This parameter moves the tile size most (455
flops an entry). ``bank_ready`` is a register, set when an
entry will be free at the next edge, and ANDed with the output of the tile's
reset synchronizer ``u_rst``. It also falls after ``cfg_enable`` falls. A
row taken into an empty queue is at the head in the following cycle. There
is no bypass from the bank port into R2, because that would put the bank
inputs' late arrival (450 ps) in front of the rotator.

Rotator
~~~~~~~

Lane ``l`` takes word ``bank_sel[5l+4:5l+2]`` of the head row, which is
1,024 eight-to-one multiplexers. The lane's byte offset
``bank_sel[5l+1:5l]``, the row's mask, tag, size and sign travel along
into R2.

Alignment
~~~~~~~~~

Each lane's word is rotated right by its byte offset, then cut to a byte or
half word, sign- or zero-extended by the row's size and sign, and ANDed
with the mask, so lanes outside the mask leave the tile as zero. The
misalignment test runs in the same cycle over the lanes in the mask and
gives one ``evt_err`` pulse per misaligned row. The rules are in
the interface document.

Stalls and clock gates
~~~~~~~~~~~~~~~~~~~~~~

R3 loads when it is empty or ``vec_ready`` is 1. R2 keeps its row while R3
holds, and an empty R2 takes the queue's head even then. The head advances
whenever R2 takes it. The enables of R2 and
R3 drive clock gates (``clk_gate``, test enable on ``scan_en``).

While ``u_rst`` asserts the tile's reset, the R2 and R3 gate enables are
forced open, and so is the enable of every other gated control
register in the tile and the top. A stalled row sits behind a closed gate,
and without this its valid bit would miss the synchronous reset and the
row would reappear after a core reset, to be merged into a new load that
reuses its tag.

Only control state has a reset (valid bits, pointers, counters, status and
scoreboard flags). Row data, rotated words, lane data and the tags and
masks that travel with a valid bit have none.

Top
---

Winner select
~~~~~~~~~~~~~

The grant for a cycle is chosen one cycle ahead. In cycle ``t`` each column
works out what every tile's R3 will hold in cycle ``t+1``, which is R2's
row if R3 is empty or granted in cycle ``t``, and R3's row otherwise.
Among those next rows that are valid and carry an allocated tag, the oldest
load wins, by age
``(tag - head) mod 16``. Every tile whose next row carries the winning tag
is granted for merging. A next row whose tag is not allocated is granted for
dropping, independently of the winner.

The column registers the grants for its own two tiles. The grant flops
drive ``vec_ready`` and the merge gating directly, so neither waits on
select logic in the cycle it is used. The select logic is replicated at
each column, fed along the spine with the eight tiles' ``vec_next_*`` and
``vec_valid``/``vec_tag``, the eight grant states, the head pointer and the
allocated vector. Each column reaches the same winner, and no path makes a
round trip along the spine.

Only rows that are present compete, so an older load whose row is still in
a queue never blocks a younger load's row at an output. The oldest present
load always wins, and a new allocation is always the youngest, so a waiting
row gives way only to rows of the at most 15 loads older than it and cannot
starve.

Merge and the OR chain
~~~~~~~~~~~~~~~~~~~~~~

At each column, R4 takes the AND-OR of the two tiles' granted rows under
their grants, the OR of their masks, the winner's tag and a valid bit.
Lanes outside a mask are already zero, so no per-lane multiplexer is
needed. The four R4 vectors are ORed into one vector column by column on
the way east, and R5 (``u_out``) registers it at the east end with the
destination of the winner's tag from the scoreboard. Each spine cut
therefore carries one vector.

A lane set in two merged masks is a clash. Each column checks its pair, and
each stage of the OR chain checks its column's mask against the mask coming
from the west, so the clash flag travels with the vector.

Scoreboard
~~~~~~~~~~

``u_sb`` sits in the middle of the spine and holds 16 entries, each with an
allocated flag, the expected mask, the done mask and the destination. Head
and tail pointers are 4-bit registers, and ``ld_tag`` is the tail.

* A load transfer writes the tail entry and advances the tail. Its
  ``ld_dest`` is compared with every allocated entry, and a match raises
  DEST_BUSY.
* At the edge that loads R5, the merged mask is ORed into the done mask of
  the winner's entry. Lanes outside the expected mask, or already done,
  raise LANE_EXTRA.
* An entry whose expected lanes are all done is complete. When the head is
  complete, the next edge loads ``ret_*``, frees the entry and advances the
  head. At most one load retires per cycle, in order.

Registers
~~~~~~~~~

``u_regs`` holds the APB slave. ID and CTRL live in the APB domain, and the
APB copy of CTRL is the master. The core copy of ENABLE drives every tile's
``cfg_enable``. CTRL crosses to the core by a handshake with held data. The
APB side sends it after every write and after its own reset, and keeps
sending it while the core looks dead, so after a reset of either domain the
two copies agree within the bound given in the interface document. A send
that is out when the core leaves reset may hold a value that CTRL no longer
has, so the core acknowledges it without taking it and takes the next one.

ERR, STATUS and the counters live in the core domain. They are read and
written by a request and acknowledge handshake with held data. A
core-alive flag, cleared by the core reset and set when the core takes a
fresh copy of CTRL, is synchronized into the APB domain. While it is low a
core-register access ends at once with ``pslverr``.
The counters count the tiles' registered event pulses one cycle later, and
``irq`` is formed on ``apb_clk`` from the synchronized ERR bits.

Error detection
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - ERR bit
     - Detected
     - Effect on traffic
   * - ALIGN
     - in the tile, at R3 load (``evt_err``)
     - none
   * - TAG_FREE
     - at the select, for a next row with an unallocated tag
     - the row is dropped
   * - LANE_CLASH
     - at R4 and along the OR chain
     - the lane carries the OR of the words
   * - LANE_EXTRA
     - at the done update
     - the lane is written again
   * - DEST_BUSY
     - at allocation
     - none

No error stops the traffic. A destination held by two loads is an error
because lane writes leave in arrival order while loads retire in order, so
a delayed row of the older load would overwrite the younger one.

Resets
------

``rst_n`` feeds ``u_core_rst`` and the ``u_rst`` of every tile, and
``apb_rst_n`` feeds ``u_apb_rst``. Each synchronizer is two flops with an
asynchronous reset, so its output falls at once and rises two edges after
the release. Its output is a synchronous, active-low reset for the logic
behind it.

Core domain alone:

* ``bank<i>_ready`` and ``ld_ready`` are ANDed with the synchronizer outputs,
  so they fall in the cycle in which reset is asserted and no transfer is
  taken at the edge that clears the state.
* Queues, R2 to R5 valid bits, grants, scoreboard, pointers, counters, ERR
  and the core copy of ENABLE clear at the first edge in reset. The forced
  gate enables make this hold for stalled rows.
* Banks stay stalled after the release until ENABLE has been sent again.

APB domain alone:

* CTRL returns to its reset value, the handshakes go idle and ``pready`` is
  held low by the synchronizer output.
* Core traffic goes on. The core copy of ENABLE keeps its value until CTRL
  is sent again.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Clock (SDC name)
     - Period
     - Use
   * - ``core_clk``
     - 1.000 ns
     - tiles and top core flops in func and capture
   * - ``apb_clk``
     - 10 ns
     - APB flops in func, asynchronous to ``core_clk``
   * - ``scan_clk``
     - 10 ns
     - every chain in shift

The tile has one clock port, ``clk``. Its SDC names the clock on it
``core_clk`` in func and capture and ``scan_clk`` in shift, so one set of
limits binds both levels.

``core_clk`` and ``scan_clk`` enter at the west end of the spine and run to
its middle, and from there a balanced tree feeds the eight tile clock
selectors and the top's own roots. Each tile's clock pin is at the middle of
its spine-facing edge, with its selector beside it. Tile 0 and tile 3 are
therefore the same distance from the tap, about 150 um (estimate). The top's
insertion is budgeted from the farthest tap.

Clock selectors
~~~~~~~~~~~~~~~

A plain multiplexer would give one group an extra edge at every change
between capture and shift, because an inverted branch rests at the other
level. Each selector (``clk_sel``) therefore gates its functional and scan
branch with a clock gate of its own (test enable tied low) and ORs the two
gated clocks, so a disabled branch rests low.

.. list-table::
   :header-rows: 1
   :widths: 22 18 22 16 22

   * - Instance
     - Functional branch
     - Its enable
     - Scan branch
     - Its enable
   * - ``u_tile_clk<i>``, ``i`` odd
     - ``core_clk``
     - NOT (``test_mode`` AND ``scan_en``)
     - ``scan_clk``
     - ``test_mode`` AND ``scan_en``
   * - ``u_tile_clk<i>``, ``i`` even, and ``u_core_clk``
     - ``core_clk``
     - NOT (``test_mode`` AND ``scan_en``)
     - ``scan_clk_n``
     - ``test_mode`` AND ``scan_en``
   * - ``u_apb_clk``
     - ``apb_clk``
     - NOT ``test_mode``
     - ``scan_clk_n``
     - ``test_mode`` AND ``scan_en``

Rules:

* ``u_scan_clk_inv`` forms ``scan_clk_n`` as NOT ``scan_clk`` AND
  ``test_mode``, so the inverted branch rests low whenever ``test_mode`` is
  0. With a bare inverter it would rest high in func, its gate's latch would
  never open, and a latch that powered up at 1 would hold the selector
  output high, leaving the even tiles and the top without a clock.
* The APB flops' scan branch is enabled by ``test_mode`` AND ``scan_en``,
  not by ``test_mode`` alone. The closing ``scan_clk`` pulse before capture
  would otherwise give them a rising edge, so they would capture although
  they are meant to hold. With this enable they get no clock at all in
  capture.
* The tile's R2 and R3 gate enables are forced open while its reset is
  asserted (see Stalls and clock gates).

The tester protocol that goes with the selectors is in the interface
document.

Test
----

Each mode has its own SDC, which sets the test ports by case analysis:

* func holds ``test_mode`` and ``scan_en`` at 0.
* shift holds ``test_mode`` at 1 and leaves ``scan_en`` free, so that its
  tree to the scan enables and clock gates is timed against ``scan_clk``.
* capture holds ``test_mode`` at 1 and ``scan_en`` at 0.

``test_rst_n`` is held at 1 in shift and capture.

Scan rules:

* The two flops of each reset synchronizer stay off the chains. In test mode
  ``rst_sync`` replaces its output by ``test_rst_n``, following the second
  strategy in *Isolating Reset Synchronizer Flip-Flops from the Scan Chain*,
  section 4.2, so shift and capture never depend on ``rst_n`` or
  ``apb_rst_n`` (the conflict described in section 2.1 of that text).
* Functional clock gates have their test enable on ``scan_en``, so they are
  open in shift. A gate left to its functional enable loses shift edges
  (*Scan Design Rule Checks: DFT Rules, Violation Types and Fixes*, section
  4.3, problem 1).
* The APB-to-core synchronizer outputs are forced to their idle value while
  ``test_mode`` is 1, so capture never depends on APB state (same text,
  section 4.1 on crossings, and section 4.3, problem 3).
* Every other flop is swapped for a scan flop after the floorplan and
  stitched by placement after a first global placement.

Chains
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 14 30 30

   * - Partition
     - Chains
     - Flops each
     - Shift edge of ``scan_clk``
   * - Odd tiles
     - 4 each
     - 1,006 or 1,007
     - rising
   * - Even tiles
     - 4 each
     - 1,006 or 1,007
     - falling
   * - Top core flops
     - 7 (bits 32 to 38)
     - 1,029 or 1,030
     - falling
   * - Top APB flops
     - 1 (bit 39)
     - 72
     - falling

The lengths are those of the built design, as the hand-off chain file gives
them (see the integration notes). A tile holds 4,025 scan flops and the top
7,276, 39,476 in all. Before synthesis we had estimated about 890 flops a
tile chain at three queue entries. The longest chain sets the shift length,
1,030 ``scan_clk`` cycles or about 10 us a pattern. 16,100 flops shift on the
rising edge and 23,376 on the falling edge, so the shift current is split
about 40 to 60 between the two edges.

* A chain never leaves its partition or its clock branch, so it keeps one
  shift edge and needs no lockup latch.
* The APB flops have a chain of their own, because their clock branch is not
  balanced with the core's.
* No chain ends on the first stage of a synchronizer, and the stages of each
  synchronizer stay adjacent.
* The kit's scan flops have only an inverted output, so chains invert. The
  chain definitions record where.
* Hold is repaired in shift as well as in func, at FF, because the inverted
  branch adds insertion delay and short same-edge hops are fast there.

Floorplan
---------

::

       0   24        112  122       210  220       308  318       406    440
  175  +-----------------------------------------------------------------+
       |       bank4           bank5           bank6           bank7      |
  170  |   +----------+    +----------+    +----------+    +----------+   |
       |   | u_tile4  |    | u_tile5  |    | u_tile6  |    | u_tile7  |   |
       |   | MX       |    | MX       |    | MX       |    | MX       |   |
  115  |   +----x-----+    +----x-----+    +----x-----+    +----x-----+   |
       | W   u_col0          u_col1     u_sb   u_col2          u_col3   E |
       |     ----- R4 vector ORed east ------------------------> u_out    |
   60  |   +----x-----+    +----x-----+    +----x-----+    +----x-----+   |
       |   | u_tile0  |    | u_tile1  |    | u_tile2  |    | u_tile3  |   |
       |   | R0       |    | R0       |    | R0       |    | R0       |   |
    5  |   +----------+    +----------+    +----------+    +----------+   |
       |       bank0           bank1           bank2           bank3      |
    0  +-----------------------------------------------------------------+

   x: tile clock pin with its selector.  W: APB, clock and reset entry, test
   ports.  E: R5 and the ld, lane and ret ports.  Units: um.

Tiles 0 to 3 form the south row and tiles 4 to 7 the north row, west to
east. The north row is mirrored about the x axis (MX), so every tile's lane
pins face the spine and its bank pins face the die edge. Plain channels of
10 um separate the tiles of a row.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - First figure (estimate, replaced by the first synthesis and global
       route)
   * - Tile core
     - 88 x 55 um, 1.6 to 1, 54% utilization
   * - Spine
     - 55 um tall, routing-bound
   * - West region
     - 20 um, with the APB, clock and reset entry and the test ports
   * - East region
     - 30 um, with R5 and the east ports
   * - Channels
     - 10 um
   * - Die
     - 440 x 175 um planned, 439.452 x 178.200 um built

Tile outline
~~~~~~~~~~~~

Before synthesis we estimated 24,000 cells and 2,600 um2 for a tile: 3,560 flops at 0.29 um2
(``DFFHQNx1_ASAP7_75t_R``) make about 1,040 um2, and the rotator, alignment,
queue read multiplexers and buffers the rest. At 54% the core needs
2,600 / 0.54 = 4,815 um2. At 1.6 to 1 that is a width of
sqrt(4,815 x 1.6) = 87.8 um and a height of 54.9 um, which we round to
88 x 55 um (1,630 sites of 0.054 um, 204 rows of 0.270 um).

* Each queue entry adds about 150 um2 of cells, so 2 entries give about
  85 x 53 um and 4 entries about 90 x 56 um.
* The scan flop (``SDFHx1_ASAP7_75t_R``, 0.365 um2) is 0.073 um2 larger than
  the plain flop, so the swap adds about 260 um2 and brings the placed
  utilization to about 59% before the clock tree and hold buffers.

Synthesis gives 13,630 cells at ``QUEUE_DEPTH`` 4 (2,301.5 um2), and the
floorplan script sizes the core by the same steps from that area, with each
flop counted at the size of its scan twin (2,594.9 um2). The built core is
87.70 x 54.81 um (1.60 to 1, 54% at the floorplan), and the routed
tile holds 3,036 um2 of cells (sign-off run ``lrn_tile-func``).

Pin density
~~~~~~~~~~~

The tile's spine-facing edge carries 1,068 pins (``vec_data`` 1,024,
``vec_mask`` 32, ``vec_tag`` and ``vec_next_tag`` 4 each, ``vec_valid``,
``vec_ready``, ``vec_next_valid`` and ``clk``) on 88 um, about 12.1 a
micron. The kit's technology LEF (``asap7_tech_1x_201209.lef``) gives the
vertical layers a pitch of 36 nm on M3 and 48 nm on M5, which is 27.8 and
20.8 tracks a micron, 48.6 in all.
The pins take a quarter of those tracks, or half if every pin keeps a free
track beside it for access. The bank edge carries 457 pins, 5.2 a micron.
The west edge carries the 16 control and test pins on M4 and M6.

At the top, the east edge carries 1,128 ports (``ld_*`` 46, ``lane_*``
1,069, ``ret_*`` 13) on 175 um, 6.4 a micron, on the horizontal layers.

Spine height
~~~~~~~~~~~~

A cut through the spine between two columns carries the ORed vector, 1,061
wires (data 1,024, mask 32, tag 4, valid 1), and the select inputs that
every column needs, about 108 wires (five of ``vec_next_*`` and five of
``vec_valid``/``vec_tag`` for each of eight tiles, eight grant states, head
4 and allocated 16). That is about 1,170 wires, which run on M4 and M6.
The technology LEF gives M4 a pitch of 48 nm and M6 one of 64 nm, together
36.5 tracks a micron, or 2,005 tracks in 55 um.

We let wires passing through use at most 60% of those tracks. The rest is
left for the spine's own cells (grant logic, AND-OR and OR gates, the
scoreboard) and the vias down from the M7 straps. The height follows as
1,170 / (0.60 x 36.5) = 53.4 um, which we round up to 55 um (204 rows).
The spine's cells need far less area than that (about 3,300 um2 against
about 21,000 um2 of spine, estimate), so the spine is set by routing, and
the first global route's congestion map confirms or changes the height.

Die and channels
~~~~~~~~~~~~~~~~

* A 4 um margin, the 20 um west region, four tiles of 88 um, three channels
  of 10 um, the 30 um east region and a 4 um margin make the width of
  440 um.
* A 5 um margin, two tile rows of 55 um, the 55 um spine and a 5 um margin
  make the height of 175 um.
* The requirement allows channels of at most 10 um, and we use 10 um. A
  channel carries the 16 control and test nets of the tile to its east from
  the spine, with their buffers, and sets the tile pitch to 98 um.

The built die is 439.452 x 178.200 um (78,310.3 um2, against the outline's
78,400 um2). The floorplan script snaps the tiles, rows and spine to the
site and track grids, so the tile pitch is 99.792 um and the spine
55.620 um tall (top floorplan log).

Timing budget across the tile boundary
--------------------------------------

The figures are external delays at the tile's pins, measured from the core
clock at the tile's flops (mean arrival). The placed runs kept them, and the
tile's port constraints hold them as given here.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Tile pins
     - Delay
     - Reason
   * - ``bank_*`` inputs
     - 450 ps in
     - The top's 400 ps port budget plus 50 ps of top wire.
   * - ``bank_ready``
     - 450 ps out
     - The same, so the tile must drive the pin by 550 ps.
   * - ``vec_*``, ``vec_next_*``
     - 800 ps out
     - Straight from flops, so the tile keeps 200 ps from clock to pin and
       the top has the rest for its select logic.
   * - ``vec_ready``
     - 300 ps in
     - From a grant flop beside the tile. The tile has 700 ps for its gate
       enables.
   * - ``cfg_enable``, ``evt_*``
     - 500 ps in and out
     -

On the top's side, the longest select path runs from tile 3's
``vec_next_tag`` about 300 um to column 0 and through about ten levels of
age compare and allocated lookup, estimated at 380 to 425 ps. It has
1,000 - 200 - 30 = 770 ps.

Clock skew
~~~~~~~~~~

Skew across the hierarchy must stay within 100 ps, measured flat. Each tile
is budgeted an insertion delay of 150 ps, and the top balances its own flops
to the tile clock pins plus that delay. As a first split we hold each tile's
own skew to 40 ps, its insertion to within 20 ps of 150 ps, and the top's
tree to 40 ps. The built tile's insertion is 126 ps at SS with SLVT clock
buffers (sign-off's clock latency in t7), 24 ps under that window, and its
own skew 8.9 ps (record ``runs/tile-grid-and-tree.rst``). The top balances to the tiles as built, so
only the flat skew binds, 34.8 ps (``make check-flat``).

Power
-----

* The tile has M1 rails and M5 and M6 stripes, with its supply pins on M6.
* The top has rails under the spine's own cells, M7 straps down onto the
  tiles' M6 stripes, and an M8 and M9 mesh for power only.
* Bumps at 50 um pitch cover the die, VDD and VSS interleaved, so each rail
  has a bump every 100 um along a row. They are modelled as feed points on
  M9, each spread over its bump's footprint.
* M9 bands fill each bump column, and M8 bands fill half of each bump row.
  We first planned bands as wide as a bump (16 um), but those dropped 2.03%
  and 2.35% at floorplan against the top's 2.0% share (record
  ``runs/top-ir-floorplan.rst``). The technology LEF limits M8 to 2.0 um in
  width, so an M8 band is a group of wires of at most that width.

IR split
~~~~~~~~

Static drop is linear in current, so the 3% limit at 1.25 times the power
is 2.4% at the workload's own power. We share it as 0.4% in the tile and
2.0% at the top, because the top's rails reach a bump of their own only
every 100 um. At the typical 0.70 V these are 2.8 mV and 14 mV. With about
1.4 W/mm2 over the die (estimate) the block draws about 110 mW.

Both workloads are checked at both levels, as two sign-off variants each:

* a conflict-free stream of full wavefronts with random data (the workload
  run),
* continuous shift of random patterns (the shift run).

A top IR run at floorplan, with the tiles' estimated power, came before
the grid was frozen (``make top-ir``), and it set the bands above.

Protocol models
---------------

The scoreboard protocol is model-checked in two small Murphi models, kept in
``protocol/`` and run by ``make model`` outside CI. Their contents, sizes, run
times and what they leave out are in the protocol notes
(``doc/protocol.rst``).

* The message model (3 tags, 2 tiles, 2 lanes) takes allocation, rows, the
  select, lane writes and retires as separate steps in any order. A message
  that a state does not expect is an error.
* The pipeline model (3 tags, 2 columns) steps the queue, R2, R3, the grant
  flops, R4 and the scoreboard's tables cycle by cycle, with core reset in any
  cycle and the tile and top synchronizers releasing a cycle apart.

Both check ownership of lanes, data, retire order and deadlock, and both pass
with legal traffic. The decisions they forced are rules of this
specification:

* Reset forces the R2 and R3 clock-gate enables open. With the gates closed, a
  row held in a stalled R3 is dropped after reset, and a row held in R2 behind
  it is merged into the first load issued after reset.
* A row merged for a tag that retired at the last edge, or that was allocated
  again at the last edge, leaves the done masks alone and raises LANE_EXTRA.
  Without this guard its lanes are counted for the tag's next load.
* Every row carries at least one lane that its load still expects. A row with
  an empty mask can outlive its load, and is then dropped with TAG_FREE or
  counted for the tag's next load.
* The banks and the issuer forget the loads issued before a core reset.

Verification
------------

The top testbench is written from this document and the interface
document alone, against a reference model.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Traffic
   * - workload
     - Conflict-free stream of full wavefronts with random data. Prints
       ``FIGURE wavefront_rate_pct`` and gives the activity for power.
   * - conflicts
     - Wavefronts spread over several cycles by bank conflicts.
   * - subword
     - Byte and half-word rows, signed and unsigned, and misaligned rows.
   * - stalls
     - Outputs held by competing loads, full queues, a full scoreboard.
   * - errors
     - Every ERR case, with two loads to one destination and the older one
       delayed.
   * - apb
     - The register map, unmapped and read-only accesses, ``irq``.
   * - core_reset
     - Core reset alone in mid-traffic and during a stall, after an even and
       an odd number of CTRL writes, with an access in the first cycle after
       it. The shortest resets, a pulse of ``rst_n`` between two edges and
       one across a single edge, come while a tile holds rows in R3, R2 and a
       full queue.
   * - apb_reset
     - APB reset alone in mid-traffic, in the same way.
   * - latency
     - Single rows into empty queues. Prints ``FIGURE latency_cycles``.
   * - shift
     - Continuous shift of random patterns, the activity for shift power.

Unit benches run the clock selector, the register block and the tile. A
fourth runs the whole top at its ports: a lane clash, both in a column's merge
and in the spine's, is made with rows of one load taken at one edge, and the
core reset falls after each of the ten edges that follow, so that the last edge
ahead of the reset finds the clash at every stage from the tiles' queues to the
sticky bit. After each release ``ERR`` must read 0 and ``irq`` must stay 0; a
round without a reset, first and last, must set ``ERR.LANE_CLASH`` and ``irq``.
Our own scripts run the chain simulation over whole patterns on the final
netlists, the four-state reset check, flat timing and skew across the
hierarchy, and the floorplan and scan targets. The results are recorded in
``runs/``.

References
----------

* *Isolating Reset Synchronizer Flip-Flops from the Scan Chain*, sections
  2.1 and 4.2.
* *Scan Design Rule Checks: DFT Rules, Violation Types and Fixes*, sections
  4.1 and 4.3.
