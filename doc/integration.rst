Integration notes
=================

``lrn_top`` is delivered to chip integration as a hard block, one for each
shader core, placed between the core's L1 data banks and its register file.
It contains eight instances of the hard tile ``lrn_tile``. Its ports and
registers are specified in ``doc/interface.rst``, and its design, floorplan
and budgets in ``doc/spec.rst``.

Views
-----

We deliver these views for each level. The project's Makefile builds them
from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 42

   * - View
     - ``lrn_tile``
     - ``lrn_top``
     - Content
   * - GDS
     - yes
     - yes
     - The top's GDS has the tiles merged in.
   * - LEF
     - yes
     - yes
     - Abstract with pins and supply pins. The tile's LEF is used inside the
       top only.
   * - Liberty
     - SS, TT, FF
     - SS, TT, FF
     - One file per corner and mode.
   * - Netlist
     - yes
     - yes
     - Verilog after scan stitching. The top's netlist instantiates
       ``lrn_tile``.
   * - SPEF
     - yes
     - yes
     - One per RC corner.
   * - SDC
     - func, shift, capture
     - func, shift, capture
     - One per mode.
   * - Chain definitions
     - 4 chains
     - 40 chains
     - Length, shift edge and inversions of each chain.
   * - IR maps
     - 2
     - 2
     - The workload and shift variants.

Pin sides
---------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Ports
     - Edge
   * - ``bank0_*`` to ``bank3_*``
     - south, each over its own tile
   * - ``bank4_*`` to ``bank7_*``
     - north, each over its own tile
   * - ``ld_*``, ``lane_*``, ``ret_*``
     - east, toward the register file
   * - ``apb_*``, ``irq``, test ports
     - west
   * - ``core_clk``, ``rst_n``
     - west, at the spine

The bank ports sit right over their tiles' bank pins, because the banks are
adjacent and their budget leaves 50 ps for the top's wire.

Tile instances
--------------

The top places one tile abstract eight times in two rows facing the spine.
The north row is mirrored about the x axis, so that its lane pins face the
spine and its bank pins the north edge. The west edge of every tile, with
its control and test pins, stays on the west.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Instance
     - Row
     - Orientation
     - Origin (um, first figure)
   * - ``u_tile0`` to ``u_tile3``
     - south
     - R0
     - x = 24, 122, 220, 318, y = 5
   * - ``u_tile4`` to ``u_tile7``
     - north
     - MX
     - x = 24, 122, 220, 318, y = 115

Tiles ``c`` and ``c+4`` form column ``c``. The clock selector of tile ``i``
(``u_tile_clk<i>``) sits in the spine beside the tile's clock pin. The
floorplan script places the tiles by query, and its figures prevail over
these.

Clocks
------

* ``core_clk`` enters at the west end of the spine. The block balances its
  own tree, tiles included, and the Liberty of ``lrn_top`` gives the
  insertion delay from the port, which the chip's tree must take into
  account.
* ``apb_clk`` needs no phase relation to ``core_clk``. It may come from a
  divider, and the block still treats it as asynchronous.
* ``scan_clk`` runs at 100 MHz with a 50% duty cycle and is parked low
  outside shift. The block inverts it inside for the falling-edge chains.
* No port of ``lrn_top`` is on a divided clock, and no generated clock
  crosses its boundary. Every port is timed against one of the three
  clocks.

Resets
------

* ``rst_n`` and ``apb_rst_n`` may be asserted at any time, for any length,
  and released without regard to a clock edge. Each is synchronized inside.
* Each reset can be used alone. A core reset drops every load in flight
  without a retire, and the tags start again at 0, so the issuer must be
  reset with the block or discard its own record of those loads.
* While ``test_mode`` is 1 both are ignored and ``test_rst_n`` takes their
  place. The tester holds ``test_rst_n`` at 1 in shift and capture, and in
  func it has no effect.

Scan
----

``scan_in[4i+c]`` and ``scan_out[4i+c]`` are chain ``c`` of tile ``i``, and
bits 32 to 39 are the top's own chains, bit 39 the APB chain. Each pair
connects to a tester channel or to the chip's compression. The chains of
the odd tiles (bits 4 to 7, 12 to 15, 20 to 23 and 28 to 31) shift on the
rising edge of ``scan_clk``, and all others on its falling edge. A chip
chain that joins a rising-edge chain to a falling-edge one needs a lockup
latch at the join, outside the block.

The tester protocol, the mode settings and the port timing are in
``doc/interface.rst``. It needs ``core_clk`` and ``scan_clk`` under tester
control, both able to rest low, and ``test_mode`` and ``scan_en`` driven
directly. ``scan_en`` changes only while both clocks are low, and it is
timed against ``scan_clk`` like the scan ports.

Power
-----

* Supply nets are ``VDD`` and ``VSS``.
* The tile's supply pins are its M6 stripes. The top's M7 straps land on
  them.
* The top carries an M8 and M9 mesh for power only, with straps on every
  bump row and column.
* Bumps at 50 um pitch cover the whole block, VDD and VSS interleaved. The
  chip's bump array must keep that pitch and pattern over the block,
  because the block's grid and its IR results assume it.
* The block's drop budget (2.4% at the workload's power, 3% at 1.25 times)
  starts at the bumps. The drop in the bumps and the package belongs to
  the chip.
* Signals stop at M7, and M8 and M9 carry the block's power mesh, so the
  chip has no signal layer over the block.

Status of the views
-------------------

Every view is built by ``make tile top`` and is not committed. The tile's
views come from a layout that signs off in both workloads. The top's come
from the layout that the README's figures name, with the open items listed
there. The figures that the chip needs are the insertion delay of
``core_clk`` (126 ps in the tile at SS, tile clock pins at about 230 ps from
the top's port), the chain lengths (1,006 or 1,007 flops a tile chain, about
1,029 on the top's core chains and 72 on the APB chain), and the block's
power in both workloads with its IR figures, all in the README.
