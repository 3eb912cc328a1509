Integration notes
=================

The denoiser is delivered as the hardened top level ``dnr_top``, which holds
its sixteen ``dnr_tile`` instances and its 19 SRAMs. The chip places one
instance for each plane of the biplane system. This note gives what the chip
team needs beyond the port list of the interface specification.

Views
-----

``make`` builds the views of both levels into ``build/``.

.. list-table::
   :header-rows: 1

   * - View
     - Tile
     - Top
   * - Netlist
     - ``build/dnr_tile/6_final.def`` and the netlist written from it
     - ``build/dnr_top/6_final.def`` and the netlist written from it
   * - Abstract
     - ``build/dnr_tile/views/dnr_tile.lef``
     - written by the top's flow once it is routed
   * - Timing
     - ``build/dnr_tile/views/dnr_tile_{ss,tt,ff}.lib``, one corner a session
     - as for the tile
   * - Constraints
     - ``constraints/dnr_tile_func.sdc``, ``constraints/dnr_tile_shift.sdc``
     - ``constraints/dnr_top_func.sdc``, ``constraints/dnr_top_shift.sdc``
   * - Layout
     - ``build/dnr_tile/6_final.gds``
     - ``build/dnr_top/6_final.gds``

The timing views are written from an SDC without ``set_driving_cell``, so
the arcs of the clock port do not include the driver of the sign-off
constraints. The tile's views carry its clock tree: its insertion delay is
238 ps at SS, 166 ps at TT and 125 ps at FF, measured by the sign-off run of
the tile.

Clocks and resets
-----------------

``clk`` (1.44 GHz) and ``pclk`` (100 MHz) are asynchronous to each other.
Both must run while their resets are asserted, because each reset is
synchronized on assertion as well as release. At power-up, hold ``rst_n``
low until ``presetn`` has been high for four ``pclk`` cycles, so that the
core leaves reset after the APB registers that it reads.

After a core reset alone, the input streams stay closed until software
writes ``CMD.START``. Restart the three senders at the same strip before
that write.

Port timing
-----------

The port budgets count from the mean clock arrival at the top's port
registers. The streams take 312 ps of input delay (278 ps for ``s_mv``) and
347 ps of output delay, and the APB ports 5 ns each way against ``pclk``.
The driver of every port is taken as ``BUFx4_ASAP7_75t_R`` and the load as
10 fF. The derivations are in the timing budgets document.

Power
-----

The top's supply pins are the vertical M7 straps across the die. The static
drop budget of 3% a rail is shared, 1.5% in the top and 1.5% in each tile.
The 45 x 45 um keep-out in the tile field holds no cells and no wires on any
layer, for the chip's thermal sensor and process monitor.

Scan
----

The block has 20 scan chains, all inverting, because the scan flops of the
kit have only an inverted output. Chains 0 to 15 each pass through one tile,
chains 16 to 18 hold the rest of the ``clk`` domain and chain 19 the
``pclk`` domain. In scan shift, ``scan_en`` and ``test_mode`` are high and
both clocks run at 100 MHz. The chain lengths come from the project's
scan-shift check, which traces them in the netlist.

Hold ``test_mode`` high through every scan test, in capture as in shift.
While it is high, the chip enable and the write enable of all 19 SRAMs are
held low, so that no shift or capture reads or writes a memory and the
memories keep their contents through the test. Tie ``test_mode`` low in
functional operation, because no memory is read or written while it is high.
The scan-shift check fails if any memory is enabled during a shift with
``test_mode`` high.
