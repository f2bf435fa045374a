Integration notes
=================

``lrn_top`` is delivered to chip integration as a hard block, one for each
shader core, placed between the core's L1 data banks and its register file.
It contains eight instances of the hard tile ``lrn_tile``. Its ports and
registers are specified in ``doc/interface.rst``, and its design, floorplan
and budgets in ``doc/spec.rst``.

Views
-----

We hand off the views of both levels, which ``make handoff`` collects under
``build/handoff/lrn_tile/`` and ``build/handoff/lrn_top/``, with the IR maps
in ``build/handoff/ir_maps/``. It reads what ``make tile top``, ``make
signoff``, ``make handoff-chains`` and ``make ir-maps`` leave in ``build/``
and starts no layout stage. The tile's views are used inside the top only.

.. list-table::
   :header-rows: 1
   :widths: 14 20 24 42

   * - View
     - ``lrn_tile``
     - ``lrn_top``
     - Judged by
   * - GDS
     - ``lrn_tile.gds``
     - ``lrn_top.gds``, tiles merged in
     - Sign-off ``drc`` and ``lvs``. The tile's GDS is judged in the tile's
       run and again, merged, in the top's, which also runs ``levels``.
   * - LEF
     - ``lrn_tile.lef``
     - ``lrn_top.lef``
     - The tile's LEF is the abstract that the top's run places and routes
       against (``macros``, ``placement``, ``routing``). No check reads the
       top's LEF, which is written with the netlist from the final database.
   * - Liberty
     - slow, typical, fast
     - func, shift and capture, each at slow, typical and fast
     - The tile's views are the ones that the top's ``slack`` and
       ``electrical`` timed it with. No check reads the top's. They are
       written from the layout that the top's ``slack`` timed in the same
       mode and corner.
   * - Netlist
     - ``lrn_tile.v``
     - ``lrn_top.v``, instantiating ``lrn_tile``
     - Sign-off ``equiv`` and ``rtl`` on the same layout, and our
       ``check-flat``, ``check-reset-x`` and ``chain-sim-tile`` or
       ``chain-sim-top``.
   * - SPEF
     - ``lrn_tile.spef``
     - ``lrn_top.spef``
     - Sign-off ``parasitics`` and ``slack``. The file is sign-off's own
       extraction.
   * - SDC
     - func, shift and capture, each at slow, typical and fast
     - one for each mode and corner, beside its Liberty view
     - Sign-off ``sdc``, ``constrained`` and ``exceptions`` on the
       committed constraints in ``constraints/`` that they are written
       from. No check reads the written files.
   * - Chain definitions
     - 4 chains
     - 40 chains
     - ``handoff-chains``, against the final netlists, and ``chain-sim-tile``
       or ``chain-sim-top``.
   * - IR maps
     - func and shift workloads, both rails
     - func and shift workloads, both rails
     - Sign-off ``ir`` in the func and shift runs of the level.

``build/handoff/MANIFEST.txt`` lists every file with its size and SHA-256,
the commit and whether the work tree was clean, the verdict of each sign-off
run, and for each view the checks above with their status in the last runs.
A check result that is older than the file it judged is marked as such. The
tile's LEF, GDS and Liberty views must be the ones that the top was signed
off with, so the manifest shows their SHA-256 beside the digests that
``lrn_top-func`` recorded, and the hand-off stops on any file that differs
from what the runs recorded. It also stops on a missing file, naming the
target that makes it.

The kit has one set of extraction rules, so sign-off's SS, TT and FF
extractions of a layout are the same file, and each level hands off one
SPEF for every RC corner. It is the extraction that sign-off timed. The
router's own extraction, from which the Liberty views are written, is not
handed off.

The top's SDC of each mode and corner is written by the timer of the session
that writes its Liberty view, once the parasitics are read. The port budgets
count from the clock tree, and the file holds them as the timer measured
them: the reference register in func and capture, and in shift the mean
arrival of the falling edge of ``scan_clk``, which the last line of the file
records. The SDC therefore needs no file outside the hand-off. The hand-off
refuses an SDC that records an arrival of 0 ps, because that means the
session found no register to measure.

The tile's SDCs are written the same way by ``flow/tile/sdc.tcl``, in a
session for each mode and corner, from the final database and the router's
extraction (``make tile-sdc``, part of ``make tile``). The tile has
registers on ``clk`` in every mode, so each file names the register nearest
the mean arrival at its corner, and the session stops where it finds none.
The hand-off refuses, before it copies anything, a tile or top SDC that
names a file outside it, either by a command such as ``source`` or by a
path.

Both levels' Liberty views and SDCs are written with ``port_drivers`` set
to 0, so that the port files set no driving cell on the inputs. The drivers
outside, the top's for the tile and the chip's for the top, are timed where
they stand, and a driving cell inside the view would be counted into every
arc a second time. The outputs keep their load of 4 fF in the SDC.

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
     - Origin (um)
   * - ``u_tile0`` to ``u_tile3``
     - south
     - R0
     - x = 19.872, 119.664, 219.456, 319.248, y = 4.320
   * - ``u_tile4`` to ``u_tile7``
     - north
     - MX
     - x = 19.872, 119.664, 219.456, 319.248, y = 116.910

The die is 439.452 x 178.200 um and the spine 55.620 um tall. Tiles ``c``
and ``c+4`` form column ``c``. The clock selector of tile ``i``
(``u_tile_clk<i>``) sits in the spine beside the tile's clock pin. The
floorplan script places the tiles on the track grid and prints these
figures in the top's floorplan log.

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

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers,
not from the clock port. The chip closes its side of each path against that
arrival, which the Liberty view of ``lrn_top`` carries as the clock's
insertion delay. In func and capture the SDC takes a reference register
near the mean of ``core_clk`` or ``apb_clk``. In shift every register of the
top takes the falling edge of ``scan_clk`` inverted, so the SDC measures that
edge's mean arrival in each corner (379.1 ps at SS in release 1.2's ``lrn_top-shift``) and
adds it to the inputs and takes it off the outputs.

.. list-table::
   :header-rows: 1
   :widths: 22 30 14 17 17

   * - Interface
     - Ports
     - Clock
     - Outside, max
     - Hold, min
   * - Banks
     - ``bank*``
     - ``core_clk``
     - 400 ps
     - 0
   * - Load issue, lanes, retire
     - ``ld_*``, ``lane_*``, ``ret_*``
     - ``core_clk``
     - 500 ps
     - 0
   * - APB
     - ``apb_*``, ``irq``
     - ``apb_clk``
     - 4.5 ns
     - 0
   * - Scan, in shift
     - ``scan_en``, ``scan_in``, ``scan_out``
     - ``scan_clk``, each chain's own edge
     - 4 ns
     - 0
   * - Every other port and mode
     - 
     - the port's clock
     - 400 ps
     - 0

A minimum of 0 is the hold assumption at every interface. An input must
not change before the mean clock arrival inside the block, and the block
may change an output as soon as that arrival. The block repairs its own
side against these figures with the sign-off derates, 5% early and late on
cells and nets, and 10 ps of hold uncertainty. In func and capture the scan
ports are timed as control ports of ``core_clk`` (``scan_in[39]`` of
``apb_clk``), and setup from ``scan_in`` is not checked there, because
``scan_en`` deselects every SI pin outside shift.

The resets ``rst_n`` and ``apb_rst_n`` are asynchronous and bounded by
``set_max_delay``, one core period and half an APB period, with no hold
requirement. ``test_rst_n`` is held at 1 in every mode and has no budget.

Scan
----

``scan_in[4i+c]`` and ``scan_out[4i+c]`` are chain ``c`` of tile ``i``, and
bits 32 to 39 are the top's own chains, bit 39 the APB chain. Each pair
connects to a tester channel or to the chip's compression. The chains of
the odd tiles (bits 4 to 7, 12 to 15, 20 to 23 and 28 to 31) shift on the
rising edge of ``scan_clk``, and all others on its falling edge. A chip
chain that joins a rising-edge chain to a falling-edge one needs a lockup
latch at the join, outside the block.

The tester needs ``core_clk`` and ``scan_clk`` under its control, both
able to rest low, and ``test_mode`` and ``scan_en`` driven directly.
``scan_en`` changes only while every clock is low, and it is timed against
``scan_clk`` like the scan ports. The mode settings are in
``doc/interface.rst``.

Chains
~~~~~~

The table gives the 40 chains of ``lrn_top`` as they stand in the hand-off
file ``build/handoff/lrn_top/lrn_top.chains``, which ``make handoff-chains``
writes from the final layouts. They hold 39,476 flops, and
the longest chain has 1,030. A chain that inverts at ``scan_out``
delivers every bit shifted into it complemented.

.. list-table::
   :header-rows: 1
   :widths: 14 26 12 28 20

   * - Bits
     - Instance
     - Shift edge
     - Length (flops)
     - Bits inverted at ``scan_out``
   * - 0 to 3
     - ``u_tile0``
     - falling
     - 1,006, 1,006, 1,006, 1,007
     - 3
   * - 4 to 7
     - ``u_tile1``
     - rising
     - 1,006, 1,006, 1,006, 1,007
     - 7
   * - 8 to 11
     - ``u_tile2``
     - falling
     - 1,006, 1,006, 1,006, 1,007
     - 11
   * - 12 to 15
     - ``u_tile3``
     - rising
     - 1,006, 1,006, 1,006, 1,007
     - 15
   * - 16 to 19
     - ``u_tile4``
     - falling
     - 1,006, 1,006, 1,006, 1,007
     - 19
   * - 20 to 23
     - ``u_tile5``
     - rising
     - 1,006, 1,006, 1,006, 1,007
     - 23
   * - 24 to 27
     - ``u_tile6``
     - falling
     - 1,006, 1,006, 1,006, 1,007
     - 27
   * - 28 to 31
     - ``u_tile7``
     - rising
     - 1,006, 1,006, 1,006, 1,007
     - 31
   * - 32 to 37
     - ``lrn_top`` (core flops)
     - falling
     - 1,029 each
     - 32 to 37
   * - 38
     - ``lrn_top`` (core flops)
     - falling
     - 1,030
     - none
   * - 39
     - ``lrn_top`` (APB flops)
     - falling
     - 72
     - none


Test protocol
-------------

The tester works the block through ``test_mode``, ``test_rst_n``,
``scan_en``, the three clocks and the 40 chain ports. We describe the
sequence that the chain simulation applies to the final netlists
(``make chain-sim-top``). It reads its chains from the hand-off file
``build/handoff/lrn_top/lrn_top.chains``, so the chains simulated are the
chains delivered. The simulation has no cell delays, which means its times
fix the order of events and not their margins. The port timing is given in
``doc/interface.rst``.

Entry into test mode:

* At the start all three clocks (``core_clk``, ``apb_clk`` and
  ``scan_clk``) are low, ``scan_en`` is 0 and ``test_rst_n`` is 1.
  ``test_rst_n`` stays at 1 for the whole test.
* ``rst_n`` and ``apb_rst_n`` are released 20 ns before ``test_mode``
  rises. They have no effect in test mode.
* ``test_mode`` rises, and 20 ns later ``scan_en`` rises, both with every
  clock parked low. The first ``scan_clk`` edge follows 10 ns after
  ``scan_en``.
* ``apb_clk`` is never pulsed. The APB flops shift on ``scan_clk`` and get
  no clock in capture.

Shift
~~~~~

Each shift is one period of ``scan_clk``, 10 ns long and high in its second
half. The odd tiles shift on the rising edge and the even tiles and the top
on the falling edge. A chain's ``scan_in`` bit changes 1 ns after the
chain's own shift edge, and its ``scan_out`` is strobed 1 ns before that
edge.

.. list-table:: One shift period
   :header-rows: 1
   :widths: 20 40 40

   * - Time
     - Rising-edge chains (odd tiles)
     - Falling-edge chains (even tiles, top)
   * - 1 ns
     -
     - next ``scan_in`` bit
   * - 4 ns
     - ``scan_out`` strobed
     -
   * - 5 ns
     - ``scan_clk`` rises and the chains shift
     -
   * - 6 ns
     - next ``scan_in`` bit
     -
   * - 9 ns
     -
     - ``scan_out`` strobed
   * - 10 ns
     -
     - ``scan_clk`` falls and the chains shift

Every load takes 1,030 shifts, the length of the longest chain (bit 38).
A chain of length L keeps the last L bits shifted into it, and the last bit
lands in position 0 next to ``scan_in``. A flop stores its bit complemented
where its inverted column in the hand-off file is 1. The first 1,030 - L
bits of a shorter chain pass through it and leave at its ``scan_out`` in
the same load, after the unloaded bits, complemented if the chain's
``scan_out_inverted`` is 1. The simulation checks these bits as well.

Before the first pattern we flush every chain with 1,070 shifts (the
longest chain plus 40) of random data, and check each bit at ``scan_out``
and the flops' contents over the last 32 shifts.

Closing pulse and capture
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: From the last shift edge to the next load
   :header-rows: 1
   :widths: 25 75

   * - Time after the last falling edge of ``scan_clk``
     - Event
   * - 5 ns
     - ``scan_en`` falls
   * - 10 ns
     - ``scan_clk`` rises, closing pulse
   * - 15 ns
     - ``scan_clk`` falls
   * - 20 ns
     - ``core_clk`` rises, capture pulse
   * - 21 ns
     - ``core_clk`` falls
   * - 25 ns
     - ``scan_en`` rises
   * - 35 ns
     - ``scan_clk`` rises, first shift of the next load

The closing pulse on ``scan_clk`` comes with ``scan_en`` at 0. After the
last falling-edge shift the inverted scan clock rests high with its
selector gate still open. The pulse brings it low and closes the gate, and
no flop takes a rising edge from it. Without the pulse the even tiles and
the top would keep their clock high and miss the capture pulse. The
simulation checks that every flop still holds its loaded value after the
closing pulse.

The capture pulse on ``core_clk`` clocks every flop whose functional clock
gates are open, and each such flop takes its ``D`` input. The APB flops of
chain 39 get no clock and keep their loaded values. ``scan_en`` changes
only while ``core_clk``, ``apb_clk`` and ``scan_clk`` are parked low.

Unload
~~~~~~

The next load shifts the captured values out in the same 1,030 shifts. A
chain's last flop is at ``scan_out`` before the chain's first shift edge,
and the others follow, one per shift. A flop that holds the value v leaves
``scan_out`` as the exclusive OR of v, its inverted column and the chain's
``scan_out_inverted``. After the last pattern another 1,030 shifts unload
it.

The simulation runs 8 patterns of random load data. The functional inputs
are drawn again for each pattern, so that the clock gates open in some
patterns and not in others. In the release run (seed 1) all 40 chains pass
with no mismatch, and 26,714 of the 39,476 flops take a new value in at
least one capture.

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

Static IR drop
--------------

The IR maps come from the sign-off runs ``lrn_tile-func``, ``lrn_tile-shift``,
``lrn_top-func`` and ``lrn_top-shift`` of release 1.2, each named after its
level and workload. The func workload is the conflict-free stream of full wavefronts
with random data, and the shift workload is continuous shift of random
patterns. Each run solves the static drop of both rails with its own power per
instance, its sheet resistances (M8 and M9 included) and its feed points. These
are the tile's M6 supply pins, and at the top the points on the M9 straps under
the bumps. The run writes the voltage at every instance node to
``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``, and the maps are read from
those files, so they use exactly the model that sign-off judges.

Sign-off states the drop at the workload's own power, against 0.4% in the tile
and 2.0% at the top. The specification's limit of 3% holds at 1.25 times that
power. Static drop is linear in current, so we give every figure here at 1.25
times the run's solution, where the tile's share is 0.5% and the top's 2.5%.
The percentages are of the typical supply of 0.70 V.

.. list-table:: Static drop at 1.25 times each workload's power
   :header-rows: 1
   :widths: 12 10 8 12 10 22 12 14

   * - Level
     - Workload
     - Rail
     - Worst (mV)
     - Worst (%)
     - Worst node, x, y (um)
     - Mean (mV)
     - Run
   * - ``lrn_tile``
     - func
     - VDD
     - 2.859
     - 0.408
     - 46.116, 52.650
     - 0.577
     - ``lrn_tile-func``
   * - ``lrn_tile``
     - func
     - VSS
     - 2.274
     - 0.325
     - 46.062, 21.600
     - 0.509
     - ``lrn_tile-func``
   * - ``lrn_tile``
     - shift
     - VDD
     - 0.646
     - 0.092
     - 36.558, 55.350
     - 0.111
     - ``lrn_tile-shift``
   * - ``lrn_tile``
     - shift
     - VSS
     - 0.347
     - 0.050
     - 40.230, 54.540
     - 0.091
     - ``lrn_tile-shift``
   * - ``lrn_top``
     - func
     - VDD
     - 10.476
     - 1.497
     - 364.176, 147.603 (``u_tile7``)
     - 1.685
     - ``lrn_top-func``
   * - ``lrn_top``
     - func
     - VSS
     - 13.984
     - 1.998
     - 365.256, 115.290
     - 2.890
     - ``lrn_top-func``
   * - ``lrn_top``
     - shift
     - VDD
     - 1.926
     - 0.275
     - 164.592, 147.603 (``u_tile5``)
     - 0.294
     - ``lrn_top-shift``
   * - ``lrn_top``
     - shift
     - VSS
     - 2.311
     - 0.330
     - 378.378, 115.290
     - 0.524
     - ``lrn_top-shift``

A tile's current reaches the top's grid at a single node, so a tile's own
drop adds to the top's drop at that node. We add the two levels' worst
drops of each rail, which is pessimistic because they lie at different places.

.. list-table:: Tile and top added, against the block's limit at 1.25 times the power
   :header-rows: 1
   :widths: 14 10 16 16 16 14

   * - Workload
     - Rail
     - Tile (%)
     - Top (%)
     - Block (%)
     - Limit (%)
   * - func
     - VDD
     - 0.408
     - 1.497
     - 1.905
     - 3.0
   * - func
     - VSS
     - 0.325
     - 1.998
     - 2.322
     - 3.0
   * - shift
     - VDD
     - 0.092
     - 0.275
     - 0.367
     - 3.0
   * - shift
     - VSS
     - 0.050
     - 0.330
     - 0.380
     - 3.0

Both workloads are within the limit at both levels. The func workload sets
the margin, with 0.68% left on VSS, where the top uses 1.998% of its 2.5%
share. The tile in func uses 0.408% of its 0.5%
share on VDD, near the top edge of its core, where the cells lie above the
last VDD stripe on M6 (y = 50.4 to 50.7 um). The top's worst VDD node in
both workloads is a tile's node in the north row, and its worst VSS drop
lies in the spine near column 3.

Notes on the maps:

* Each map gives the worst drop of the nodes in a bin of 1 um in the tile
  and 2 um at the top. Grey bins hold no node of that level, which at the
  top means the tiles, whose own grids are in the tile maps. The dot in each
  tile outline is the node where that tile's current enters the top's grid.
* In ``lrn_top-func`` several VSS nodes on the row at y = 115.290 share the
  worst voltage to the file's 1 uV. The map marks the first in the file (a
  filler at 365.256), and sign-off names ``load_slew34566`` at 365.769.
* At the run's own power the worst drops equal sign-off's ir items
  (for example 8.381 mV on VDD and 11.187 mV on VSS in ``lrn_top-func``).

``make ir-maps`` writes the maps to ``build/ir_maps``. For each level,
workload and rail it writes the grid as CSV, a picture and a short summary,
and ``summary.txt`` holds the tables above. ``make ir-map-pictures`` copies
the eight pictures to ``doc/images/ir_<level>_<workload>_<rail>.png``. Those
are generated files, committed together with their generator
``scripts/ir_maps.py``. The script stops with a message naming the file and
line if a run folder or one of its files is missing or a line does not
parse, and ``make ir-maps-cases`` shows it refusing a voltage file that is
cut short (``tests/cases/ir_maps_cut``).

.. figure:: images/ir_lrn_top_func_VSS.png

   Static VSS drop of ``lrn_top`` at 1.25 times the func workload's power,
   from ``lrn_top-func``.

.. figure:: images/ir_lrn_top_func_VDD.png

   Static VDD drop of ``lrn_top`` at 1.25 times the func workload's power,
   from ``lrn_top-func``.

.. figure:: images/ir_lrn_tile_func_VDD.png

   Static VDD drop of ``lrn_tile`` at 1.25 times the func workload's power,
   from ``lrn_tile-func``.

.. figure:: images/ir_lrn_tile_func_VSS.png

   Static VSS drop of ``lrn_tile`` at 1.25 times the func workload's power,
   from ``lrn_tile-func``.

The shift maps are ``ir_lrn_tile_shift_VDD.png``, ``ir_lrn_tile_shift_VSS.png``,
``ir_lrn_top_shift_VDD.png`` and ``ir_lrn_top_shift_VSS.png`` in the same
folder, from ``lrn_tile-shift`` and ``lrn_top-shift``.

Status of the views
-------------------

No view is committed. ``make tile top`` builds the layouts and their
views, ``make signoff`` judges them, and ``make handoff`` collects them with
the chain files and IR maps. The README says which runs signed off which
layout and what stays open. The figures that the chip needs most are the
insertion of ``core_clk`` (the top's own registers at a mean of 335.1 ps
from the port at SS in release 1.2's ``make check-flat``, and the tiles'
registers at 327.6 to 346.8 ps, of which 100 to 130 ps lie inside a tile by
its view), the
chain lengths (1,006 or 1,007 flops a tile chain, 1,029 or 1,030 on the
top's core chains and 72 on the APB chain), and the block's power in both
workloads with the IR figures above.
