Denoiser floorplan
==================

The top level ``dnr_top`` is a 2:1 rectangle, wider than tall. Its 19 SRAMs
stand in a band of columns along the west edge, and the sixteen ``dnr_tile``
instances fill a field of 3 rows by 6 slots on the east, with a hub strip
between the two. The data enters on the west edge,
passes the warp window, the line buffers and the weights, and reaches the head
of the weight chain at tile 0, in the north-west corner of the field. Results
leave on the east edge from the south-east slot.

The floorplan is built by ``flow/dnr_top/floorplan.tcl``, which finds every
block by its instance name and derives all positions from the outlines in the
LEF views and from ``flow/dnr_top/settings.tcl``. Nothing is placed by a typed
coordinate.

Outline
-------

The core is sized from the expected placed area, not from the synthesized
one. Each flop that the scan swap replaces adds 0.073 um2, and the clock
tree, repair, hold buffers and taps add 15% on top. Utilization is the area
of standard cells, SRAMs and tile outlines over the core area less the
keep-out, and it is held at 62%. The core is stepped up to whole multiples of
0.432 um (eight sites) and 2.16 um (eight rows), and the die adds a margin of
2.16 um on every side.

.. list-table:: Area budget at trial synthesis
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Standard cells, 26,385 synthesized (8,998 flops)
     - 4,463
   * - Expected placed cells
     - 5,888
   * - Tile outlines, 16 of 50.598 x 79.380 um
     - 64,264
   * - SRAMs, 11 of 16.72 x 84 um and 8 of 16.72 x 42 um
     - 21,067
   * - Keep-out, 45 x 45 um
     - 2,025
   * - Core at 62%, 546.480 x 274.320 um
     - 149,911

The die is then 550.800 x 278.640 um. A trial placement with tiles of this
outline came out at 62.6%.

At RTL freeze the outlines were fixed from the routed areas instead (the
plan, section RTL freeze). The tile is 49.302 x 77.760 um and the die
552.960 x 276.480 um, with a core of 548.640 x 272.160 um. The slot pitch is
then 59.280 x 87.744 um, the channels are 9.978 um between columns and
9.984 um between rows, and the hub strip is 32.6 um wide.

Tile outline
------------

The width of the core must hold the SRAM band (160.3 um), a hub strip of at
least 20 um, six tiles with five channels of 10 um, and a margin of 10 um
along the east edge. Its height must hold three tiles, two channels and a
margin of 10 um above row 1. A square tile cannot meet both: a tile of
63.45 x 63.18 um needs a core 621 um wide, and the die then grows to
625.5 x 315.4 um at 48%. The tile is therefore taller than wide. With a core
aspect (height over width) of 1.6 the tile's outline is 50.598 x 79.380 um,
and the field fits the 62% core with a hub strip of 22.7 um.

The tile's floorplan shapes its core from the settings of the tile's flow,
and the top takes the outline from the tile's abstract. Since
the freeze both cores are set in the flows' settings, and the top's
floorplan stops when its core cannot hold the field.

The slot pitch is the tile outline plus the channel, stepped down to the
0.048 um pitch of the M4 and M5 tracks so that the tiles' pins stay on the
top's tracks. It is 60.576 x 89.376 um, and the channels are 9.978 um between
columns and 9.996 um between rows.

SRAM band
---------

The SRAMs have all their pins on the left edge, on M4. They stand in six
columns on the south edge of the core, and the columns form three pairs. In
each pair the west column is mirrored (MY), so that both columns face a pin
channel of 20 um that holds the logic serving them. The pairs stand back to
back, since their backs have no pins.

A column of 256 x 128 macros holds three (252 um), as many as the core's
height allows. The eight warp banks stand four and four (168 um) rather than
six and two, so that the pair faces bank for bank and leaves room to the
north for the logic that the band holds there.

.. list-table:: Columns from the west edge, banks from south to north
   :header-rows: 1

   * - Pair
     - West column, MY
     - East column, R0
   * - 1
     - ``u_warp`` banks 3, 2, 1, 0
     - ``u_warp`` banks 7, 6, 5, 4
   * - 2
     - ``u_linebuf`` banks 2, 1, 0
     - ``u_linebuf`` banks 5, 4, 3
   * - 3
     - ``u_linebuf`` banks 7, 6
     - ``u_weights`` banks 0, 1, 2

The order follows the data from the input ports to the head of the weight
chain. Bank 7 of the line buffers, the output staging, sits at the south end
of its column, on the side of the output slot. The rows keep a halo of 2 um
from every SRAM and tile.

North of the warp pair and of the two-macro column of pair 3 the band is
about 100 um tall. The input stage is held there by a region (see Port
stages), and in the trial placement the APB block, the clock-domain crossing
and the sequencer stood north of pair 3, the warp arithmetic in and above the
warp pin channel.

The hub strip, about 20 um wide, runs the full height of the core between the
band and the field, and holds the feeder. The collector gathers along the
margin above row 1, beside the tiles' result pins.

Tile field
----------

Row 1 is the north row, and the weight chain runs as a serpentine from tile 0
to tile 15. Each tile takes its chain on the west edge and passes it on from
the east edge, so row 2 is mirrored (MY) and its tiles receive the chain from
the east. The hop from tile 8 to tile 9 passes the keep-out.

.. list-table:: Slots, with the tile index and orientation
   :header-rows: 1
   :stub-columns: 1

   * - Row
     - Column 1
     - Column 2
     - Column 3
     - Column 4
     - Column 5
     - Column 6
   * - 1
     - 0, R0
     - 1, R0
     - 2, R0
     - 3, R0
     - 4, R0
     - 5, R0
   * - 2
     - 10, MY
     - 9, MY
     - keep-out
     - 8, MY
     - 7, MY
     - 6, MY
   * - 3
     - 11, R0
     - 12, R0
     - 13, R0
     - 14, R0
     - 15, R0
     - output stage

The field stands on the south edge of the core, 10 um inside the east edge.
The tiles' feeder and collector pins are on their north edges and reach the
hub through the channel above each row, or through the margin above row 1,
because the top crosses a tile only on M7.

Keep-out
--------

The keep-out is 45 x 45 um, centred in row 2, column 3, half a slot west of
the field's centre, on the side of the SRAM band and the hub. On the power
map of the full-load run its slot reads 96.8% of the hottest slot that it
could take, over a 150 um window (``make power-map``, ``runs/freeze.rst``).
It holds no cell and
no wire of any net. It is made of a placement blockage and an obstruction on
every routing and cut layer of the technology (M1 to M9, Pad, V0 to V9), and
the rows under it and its 2 um halo are cut before the taps go in. The supply
straps on every layer stop at its edges.

Port stages
-----------

The stream buffers hold the registers at the stream ports, so each side's
buffers are kept in a region beside their pins. Other cells may share these
regions.

.. list-table::
   :header-rows: 1

   * - Region
     - Instances
     - Area
   * - ``input_stage``
     - ``u_pix_in``, ``u_hid_in``, ``u_mv_in``
     - Pair 1 of the band, from 2 um above the warp columns to the north edge
   * - ``output_stage``
     - ``u_pix_out``, ``u_hid_out``
     - Row 3, column 6, out to the east edge of the core

Pins
----

Pins are placed by interface on the edges that the requirements give. Side
pins are on M4 and north pins on M5. A group keeps its pins together and in
the order of its list, which takes the buses in a fixed order with bit 0
first. The list is built from the port names, because a pattern search of the
ports returns the bits in no numeric order.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Stretch
   * - ``s_pix_*``, ``s_hid_*``, ``s_mv_*``
     - West
     - North of the warp columns, one group for each stream
   * - ``m_pix_*``, ``m_hid_*``
     - East
     - Beside row 3, one group for each stream
   * - ``pclk``, ``presetn``, ``apb_*``
     - North
     - Over the SRAM band, one group
   * - ``clk``, ``rst_n``
     - North
     - Over the hub strip
   * - ``scan_in[k]``, ``scan_out[k]``, k = 0 to 15
     - North
     - Over the column of tile k
   * - ``scan_in``, ``scan_out`` 16 to 19, ``scan_en``, ``test_mode``
     - North
     - East of the band; the chain pins then move above their first and last
       flop

Power grid
----------

The top reaches M7. Its grid feeds the standard cells through M1 and M2
rails, M5 and M6 straps, and vertical M7 straps that cross the whole die and
are the block's supply pins. Over the SRAMs the M5 straps land on the M4
supply pins, and over the tiles the M7 straps land on the tiles' M6 straps.
Every strap stops at the keep-out.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch of each rail (um)
     - Connects to
   * - M1, M2
     - 0.018
     - 0.54, on the rows
     - M5
   * - M5
     - 0.12
     - 2.16
     - M6, and the SRAMs' M4 pins
   * - M6
     - 0.288
     - 5.4
     - M7
   * - M7
     - 0.544
     - 10.8
     - The tiles' M6 straps

The generated V6 arrays put their cuts 34 nm apart, where the rule asks for
45 nm. Every connection between M6 and M7, over the tiles too, therefore
takes a cut pitch of 0.34 um by 0.08 um.

The static drop of 3% that the requirements allow on each rail is shared
between the levels, 1.5% in the tile and 1.5% in the top, since the drops
add. Sign-off measures the top's own drop on the routed layout, fed over
the M7 straps, with the activity of the full-load run: 0.50% on VDD, at
most over the warp memories, and 0.53% on VSS (``runs/dnr_top_signoff.txt``).
The memories' power there rests on typical-only views, so the figure is an
estimate. While the grid was planned, an estimate on the trial placement
with 3 mW in each SRAM and 18 mW in each tile read 0.53% on VDD and 1.19%
on VSS, at most in the warp pin channel, and one with M5 and M6 both at
10.8 um read 5.6% on VDD there, which is why M5 is this dense. The script
of that estimate is no longer kept.

Scan chains
-----------

The scan swap in the floorplan turns every flop into a scan flop. Placement
stitches the chains after a first global placement, and no chain holds more
than 3,000 flops or crosses a clock domain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Contents
   * - 0 to 15
     - The chain of tile k, from ``scan_in[k]`` to ``scan_out[k]``
   * - 16 to 18
     - The top's flops on ``clk``, in a snake of vertical 12 um strips cut
       into three chains of equal length
   * - 19
     - The top's flops on ``pclk``

A chain that would end on the first stage of a synchronizer starts with that
flop instead.

The clock tree stage stitches each chain of the top's flops and the tile's
chain again once the tree stands. The first and last flops and the ports
stay, and the flops between them are ordered by the clock arrival at FF of
their clock gate's branch, then of their leaf buffer, the latest first, so
that a hop's capture clock comes no later than its launch clock except
between branches that arrive together. Stitched by place, the
hops went between branches that the tree clocks apart, and hold repair put
590 buffers on them in each tile and 3,548 in the top. The count and
length of every chain stay as in the table, and the scan-shift simulation
shifts every chain through the final netlists.

No chain passes from a tile's flops to the top's or back. A tile's chain
enters from its ``scan_in`` port and leaves through a buffer to its
``scan_out`` port, and the tester's input and output budgets in scan shift
cover the skew between the tile's clock and the port. A lockup latch at a
crossing between a tile and the top would therefore have nothing to separate,
and the chains have none. Sign-off times the shift paths at the ports with
those budgets.

Checks
------

``scripts/check_floorplan.py`` holds a placed design and the flow's settings
to the floorplan and scan targets. Run it as ``make top-check``, or as
``python3 scripts/check_floorplan.py dnr_tile`` for the tile. It prints each
check and exits with 1 on any failure. A check that cannot run fails.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - utilization
     - 68% for the tile and 62% for the top, within 2 points
   * - keep-out
     - A 45 x 45 um placement blockage with an obstruction on every routing and
       cut layer, no cell, wire, via or pin over it, between tiles 9 and 8
   * - blocks
     - Tiles, SRAMs and the keep-out inside the core, without overlap
   * - tile field
     - The slots and orientations of the table above, channels of at most
       10 um, the keep-out and output slots free
   * - memories
     - Columns of one orientation, MY facing R0 across at most the pin
       channel, every column paired, warp west of line buffers west of weights
   * - pin sides
     - Every signal pin on its interface's edge (tile: ``wt_in_*`` west,
       ``wt_out_*`` east, the rest north)
   * - pin order
     - Top only. Each stream, and the APB port with ``pclk`` and ``presetn``,
       stands on its edge as one group, with no other pin between its first
       and last pin and at most 2 um between neighbours, and every bus in
       monotonic bit order along the edge
   * - routing layers
     - The router's top layer, the pins and all wires at most M6 in the tile
       and M7 in the top
   * - scan
     - Every flop a scan flop, every scan flop on a chain from a
       ``scan_in`` port to a ``scan_out`` port, at most 3,000 flops a chain

``tests/cases/floorplan/make_cases.py`` writes a small top-level DEF that
passes every check, and three that each break one rule: ``keepout_strap.def``
runs one M7 strap across the keep-out, ``pin_edge.def`` puts
``s_pix_tvalid`` on the north edge, and ``apb_split.def`` moves
``apb_pwdata[31:18]`` to the west end of the north edge, ahead of ``clk``.
Run the check on each with ``--def tests/cases/floorplan/NAME.def --tile-lef
tests/cases/floorplan/dnr_tile.lef``. The first must pass and the others must
fail.
