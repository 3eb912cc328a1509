Integration notes
=================

The denoiser is delivered as the hardened block ``dnr_top``, which holds its
sixteen ``dnr_tile`` instances and its 19 SRAMs. The chip places one instance
for each plane of the biplane system. This guide gives what you need to place,
supply, clock, time and test the block from the hand-off package alone. The
behaviour at the ports and the registers is specified in the interface
specification (``doc/interface.rst``, which the package carries too).

The figures in this guide come from ``make signoff SIGNOFF_FLAGS=--release``
on a clean clone of commit d34b3ef (release 1.2), which signs off both levels
and makes the power figures, the flat timing and the package, with an SDC
for each mode and corner, timed in OpenSTA.

Package
-------

``make views`` builds the package into ``build/handoff/``. Every file is named
after its level and view, and ``MANIFEST`` gives the SHA-256 of each file and
the commit that it was built from.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``dnr_top/dnr_top.gds``
     - Layout of the block, with the tiles' and the standard cells' layouts
       merged in. The SRAMs are empty cells named ``fakeram_256x128`` and
       ``fakeram_256x64``, to be replaced by the memories' own layouts.
   * - ``dnr_top/dnr_top.lef``
     - Abstract: pins, supply straps and obstructions on M1 to M7
   * - ``dnr_top/dnr_top_ss.lib``, ``dnr_top/dnr_top_tt.lib``,
       ``dnr_top/dnr_top_ff.lib``
     - Timing view of each corner, written in a session of its own from the
       routed block with its clock tree
   * - ``dnr_top/dnr_top.v``
     - Final netlist, filler cells left out
   * - ``dnr_top/dnr_top.spef``
     - Parasitics extracted from the routed block's DEF, with the kit's
       extraction rules and via resistance, one file for every corner
   * - ``dnr_top/dnr_top_func_ss.sdc``, ``dnr_top/dnr_top_func_tt.sdc``,
       ``dnr_top/dnr_top_func_ff.sdc``, ``dnr_top/dnr_top_shift_ss.sdc``,
       ``dnr_top/dnr_top_shift_tt.sdc``, ``dnr_top/dnr_top_shift_ff.sdc``
     - Stand-alone constraints of the functional and the scan-shift mode,
       one file for each corner, each with the port budgets' reference
       registers of its corner
   * - ``dnr_tile/dnr_tile.gds``, ``dnr_tile.lef``, ``dnr_tile_ss.lib``,
       ``dnr_tile_tt.lib``, ``dnr_tile_ff.lib``, ``dnr_tile.v``,
       ``dnr_tile.spef``, ``dnr_tile_func_ss.sdc``, ``dnr_tile_func_tt.sdc``,
       ``dnr_tile_func_ff.sdc``, ``dnr_tile_shift_ss.sdc``,
       ``dnr_tile_shift_tt.sdc``, ``dnr_tile_shift_ff.sdc``
     - The same views of the tile, which the top's netlist instantiates and
       whose Liberty the top's timing reads
   * - ``power.rst``
     - The three power figures, with the memories' estimate beside them
   * - ``model/dnr_model.py``, ``model/gen_cases.py``, ``model/cases/``
     - The bit-exact NumPy model, the generator of its test vectors, and the
       vectors of seven cases
   * - ``doc/integration.rst``, ``doc/tables/dnr_top_layout.rst``,
       ``doc/interface.rst``
     - This guide with its layout tables, and the interface specification
   * - ``MANIFEST``
     - SHA-256 of every file, the commit, and the kit's files named below

The package names the kit's files that it rests on and does not carry them:
the ASAP7 standard-cell Liberty of the R, L and SL flavours at SS, TT and FF,
and the LEF and Liberty of ``fakeram_256x128`` and ``fakeram_256x64``.
``MANIFEST`` lists them with their checksums under ``kit:asap7/``, so that
you can check that your copies are the ones that the block was signed off
with.

Layout
------

The die is a 2:1 rectangle of 552.960 x 276.480 um. The SRAMs form a band on
the west side, and the tiles a field of three rows east of it, with the
keep-out in the middle row. The tables below are written by
``scripts/layout_tables.py`` from the routed DEF and the abstract
(``make layout-tables``).

.. include:: tables/dnr_top_layout.rst

Every signal pin is on M4 (west and east edges) or M5 (north edge), at the
edge of the die. The input streams enter on the west edge and the output
streams leave on the east edge. Each stream's pins, and the APB port's with
``pclk`` and ``presetn``, stand together as one group on their edge, bus
after bus and each bus from bit 0 up (south to north on the side edges, west
to east on the north edge). The APB port takes 8.64 um of the north edge.
The clocks, the resets and the test ports are on the north edge as well. Each core chain's
``scan_in`` and ``scan_out`` pins lie above the tile or the flops that the
chain serves. No pin is on the south edge.

Supply
------

``VDD`` and ``VSS`` are vertical M7 straps across the full height of the die,
0.544 um wide, 51 of each at a pitch of 10.8 um, with ``VSS`` half a pitch
from ``VDD``. The straps that cross the keep-out are cut there. Connect your
grid to the straps with V7 from M8, at every crossing if you can. The abstract
obstructs M1 to M7 only, so M8 and M9 are free for your grid and your routing
across the block.

The specification allows a static drop of 3% a rail, with 3 mW for each active
SRAM. The block takes 1.5% of it in its own grid and 1.5% in each tile's.
Sign-off measured 0.52% in the top and 0.39% in the tile with the workload's
activity, each with every supply strap fed at the ideal voltage. The drop of
your grid above M7 comes on top of these figures.

Keep-out
--------

The keep-out is a 45 x 45 um square at (315.738, 106.110) to (360.738,
151.110) um, centred at (338.238, 128.610) um in the slot of row 2, column 3
of the tile field. It holds no cell and no wire of the block on any layer,
and the abstract leaves it open on every layer, so you can place your thermal
sensor and process monitor there and route to them from above or through the
gap in the M7 straps. The slot lies at 97.2% of the power density of the
hottest tile slot at full load, fifth of the field's 17 slots. The die's
hottest 50 um window, at (222, 132) um, lies in tile 10 at the field's
west end, in the same row as the keep-out.

Clocks
------

``clk`` (1.44 GHz) and ``pclk`` (100 MHz) are asynchronous to each other. The
block's timing views carry its clock trees, so you balance your tree to the
block's clock pins and the views give the insertion behind them. The figures
below are the clock's arrival at the registers after each clock pin, midway
between early and late, in the functional mode. They come from the package's
timing run (run record Timing of the hand-off package, section Result).

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Sinks
     - SS mean (skew), ps
     - TT mean (skew), ps
     - FF mean (skew), ps
   * - ``dnr_top``
     - ``clk``
     - 8,786 registers of the top
     - 507.9 (56.7)
     - 389.2 (46.8)
     - 322.9 (41.6)
   * - ``dnr_top``
     - ``clk``
     - 16 tile clock pins
     - 282.3 (20.9)
     - 220.3 (20.4)
     - 184.9 (20.2)
   * - ``dnr_top``
     - ``clk``
     - 19 SRAM clock pins, behind their clock gates
     - 464.8 (27.7)
     - 356.5 (18.7)
     - 295.9 (17.4)
   * - ``dnr_top``
     - ``pclk``
     - 249 registers
     - 137.3 (9.8)
     - 98.7 (7.5)
     - 77.9 (8.2)
   * - ``dnr_tile``
     - ``clk``
     - 2,709 registers of one tile
     - 231.2 (23.3)
     - 160.4 (17.4)
     - 121.0 (14.4)

Each tile has its own tree, and the top's tree reaches every tile's clock pin
early by that tree's insertion. At SS the tiles' pins see the clock at
282.3 ps. The flat timing of both levels together puts the tiles' registers
at a mean of 506.6 ps at SS, 1.3 ps before the top's own registers. Each SRAM
is clocked through its own clock gate, which takes its clock from the top's
register tree at the point that places the SRAM's clock pin ahead of the
registers that drive it, so the SRAMs' pins see the clock 43.1 ps before the
registers' mean at SS. The skew figures span the earliest to the latest sink
of each group.

Port budgets
------------

The budgets below are the specification's. They count from the mean clock
arrival at the block's registers, so your launching and capturing registers
are assumed to see the clock when the block's registers do. Balance your tree
so that the block's ``clk`` pin is reached 507.9 ps (SS), 389.2 ps (TT) and
322.9 ps (FF) ahead of the registers that talk to the block, and ``pclk``
137.3, 98.7 and 77.9 ps ahead. Every input is driven by ``BUFx4_ASAP7_75t_R``
and every output carries 10 fF. The minimum delay of every budget is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - ``s_pix_*``, ``s_hid_*`` inputs, ``m_pix_tready``, ``m_hid_tready``
     - ``clk``
     - 312
     -
   * - ``s_mv_*`` inputs
     - ``clk``
     - 278
     -
   * - stream outputs, the inputs' ``tready`` included
     - ``clk``
     -
     - 347
   * - ``apb_*``
     - ``pclk``
     - 5,000
     - 5,000
   * - ``scan_in[18:0]``, ``scan_out[18:0]`` (functional mode)
     - ``clk``
     - 200
     - 200
   * - ``scan_in[19]``, ``scan_out[19]`` (functional mode)
     - ``pclk``
     - 5,000
     - 5,000
   * - every port (scan shift)
     - ``clk``, or ``pclk`` for the APB domain
     - 2,000
     - 2,000

In the package's SDC, each budget names its reference register with
``-reference_pin``. The SDC of each mode and corner names the register
nearest that corner's mean arrival, found on the routed level with that
corner alone, as sign-off does, and gives the mean in a comment above the
budgets. A timer without ``-reference_pin`` can add that mean to each delay.
At the top, the functional and the scan-shift SDC of one corner name
different registers for ``clk``, each nearest the mean of its own session.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Corner
     - Mode
     - Reference pin
     - Mean arrival (ps)
   * - ``dnr_top``
     - ``clk``
     - SS
     - functional
     - ``u_warp.u_vectors.g_slot[1].g_block[7].stored[4]$_DFF_P_/CLK``
     - 507.8
   * - ``dnr_top``
     - ``clk``
     - SS
     - scan shift
     - ``u_out.g_entry[1].value[40]$_DFF_P_/CLK``
     - 507.9
   * - ``dnr_top``
     - ``clk``
     - TT
     - functional
     - ``u_collect.g_tile[9].g_beat[6].slice[5]$_DFF_P_/CLK``
     - 389.1
   * - ``dnr_top``
     - ``clk``
     - TT
     - scan shift
     - ``u_feed.g_tile[2].act[2]$_DFF_P_/CLK``
     - 389.2
   * - ``dnr_top``
     - ``clk``
     - FF
     - functional
     - ``u_out.pix_data[16]$_DFF_P_/CLK``
     - 322.9
   * - ``dnr_top``
     - ``clk``
     - FF
     - scan shift
     - ``u_feed.g_tile[2].word[52]$_DFF_P_/CLK``
     - 322.9
   * - ``dnr_top``
     - ``pclk``
     - SS
     - both
     - ``u_apb.irq_q$_DFF_P_/CLK``
     - 137.3
   * - ``dnr_top``
     - ``pclk``
     - TT
     - both
     - ``u_cdc.u_readback.readback_word[48]$_DFF_P_/CLK``
     - 98.7
   * - ``dnr_top``
     - ``pclk``
     - FF
     - both
     - ``u_cdc.u_readback.readback_word[97]$_DFF_P_/CLK``
     - 77.9
   * - ``dnr_tile``
     - ``clk``
     - SS
     - both
     - ``g_lane[10].u_lane.hold[15]$_DFF_P_/CLK``
     - 231.2
   * - ``dnr_tile``
     - ``clk``
     - TT
     - both
     - ``g_lane[10].u_lane.hold[30]$_DFF_P_/CLK``
     - 160.4
   * - ``dnr_tile``
     - ``clk``
     - FF
     - both
     - ``g_lane[2].u_lane.hold[0]$_DFF_P_/CLK``
     - 121.0

``rst_n`` and ``presetn`` are bounded to one period of their clock from the
pin (694 ps and 10,000 ps) and have no hold check, because each enters a
synchronizer.

Timing the package
------------------

Time the block from the package and the kit's libraries, one corner and mode
a session. Read the kit's standard-cell Liberty of the corner, the two SRAM
views and ``dnr_tile/dnr_tile_CORNER.lib``, then ``dnr_top/dnr_top.v`` (top
module ``dnr_top``), ``dnr_top/dnr_top.spef`` and the SDC of the mode and
corner (``dnr_top/dnr_top_func_ss.sdc`` for functional timing at SS). The SDC
propagates the clocks through the routed tree. Sign-off and the package's
timing run, which reads the package this way, gave these worst slacks for
the layout of 974ee6f (``make handoff-compare``, run record Framing lost at a
core reset, section Runs). All 16 slacks that the run compares, setup and
hold at SS and FF of both modes and levels, agree within 2.2 ps.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Setup at SS, sign-off (ps)
     - Setup at SS, package (ps)
     - Hold at FF, sign-off (ps)
     - Hold at FF, package (ps)
   * - ``dnr_top``
     - functional
     - +26.4
     - +28.6
     - +1.4
     - +0.9
   * - ``dnr_top``
     - scan shift
     - +6,849.1
     - +6,849.1
     - +1.4
     - +1.4
   * - ``dnr_tile``
     - functional
     - +26.8
     - +26.8
     - +8.3
     - +8.3
   * - ``dnr_tile``
     - scan shift
     - +7,754.2
     - +7,754.2
     - +8.3
     - +8.3

Two settings of your timer matter. The kit's clock gate passes a rising edge
only under a condition on its enables, so in scan shift, where the gates'
test enable is held high, some timers leave the gated registers untimed.
Remove that condition in a run-time copy of the register libraries, as the
package's run does. Sign-off also takes a gate's inputs one by one. A timer
that counts inputs switching together reads the tiles' adders slower. In the
flat timing of release 1.2's build, counting them together took the worst setup
slack at SS from +26.6 to +16.1 ps, and the worst path became an adder path
of tile 14.

Resets
------

``rst_n`` and ``presetn`` are active low and asynchronous, and each is
synchronized to its own clock on assertion and on release. Both clocks must
run while a reset is asserted. At power-up, hold ``rst_n`` low until
``presetn`` has been high for four ``pclk`` cycles, so that the core leaves
reset after the APB registers that it reads.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Every input ``tready`` and output ``tvalid`` goes low at the third
       rising ``clk`` edge after the fall, the strip in flight is lost, and
       the weights and every APB register are kept. The input streams stay
       closed until software writes ``CMD.START``. Restart the three senders
       at the same strip before that write.
   * - ``presetn`` alone
     - The APB registers return to their reset values and a pending
       read-back is abandoned. A strip in flight completes with the height
       and width that it captured.

The interface specification, section Resets, gives every case cycle by cycle.

Scan
----

The block has 20 scan chains. In scan shift, ``scan_en`` and ``test_mode``
are high and both clocks run at 100 MHz. Chain c shifts from ``scan_in[c]``
to ``scan_out[c]``, one bit for each rising edge of its clock. The kit's scan
flop has only an inverted output, so a chain inverts when it holds an odd
number of flops in the count below.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - Output
   * - 0 to 15, one a tile
     - ``clk``
     - 2,709
     - inverted
   * - 16 and 17, the top's core logic
     - ``clk``
     - 2,929
     - inverted
   * - 18, the top's core logic
     - ``clk``
     - 2,928
     - not inverted
   * - 19, the APB registers
     - ``pclk``
     - 249
     - inverted

A full load of the longest chain takes 2,929 shift cycles. The project's
scan-shift check shifted 65,681 bits through all 20 chains of the final
netlists with no mismatch, and no SRAM was clocked or enabled during the
shift.

Hold ``test_mode`` high through every scan test, in capture as in shift.
While it is high, the chip enable and the write enable of all 19 SRAMs are
held low and each SRAM's clock gate stays shut, so that no shift or capture
clocks, reads or writes a memory and the memories keep their contents. The
chains do not reach the memories, the nets into them or their clock gates,
and the flops that capture an SRAM's read data take a word that no pattern
controls, so mask them in capture. Change ``test_mode`` only while the
clocks are stopped or the core is in reset. Tie ``test_mode`` low in functional operation,
because no memory is read or written while it is high.

Power
-----

.. list-table::
   :header-rows: 1

   * - Load
     - Standard cells at TT (mW)
     - Share of full load
     - SRAMs, estimate (mW)
   * - full load (``workload``)
     - 150.6
     - 100%
     - 11.5
   * - idle (``idle``)
     - 13.6
     - 9.1%
     - 2.4
   * - half rate (``halfrate``)
     - 81.5
     - 54.1%
     - 6.9

The figures come from the testbench's activity on the final netlists and
parasitics of both levels (``make power-figures``), and the package's
``power.rst`` gives the same table with each run's window. The specification
allows at most 15% at idle and 60% at half rate, for the standard cells. The
SRAMs' figure rests on their typical-only views and is an estimate. Each
SRAM is clocked through a clock gate of its own only in cycles in which it
is selected, so at idle the SRAMs draw only their leakage, 0.129 mW each.

Model
-----

``model/dnr_model.py`` computes a strip bit for bit as the block does. The
package carries the vectors of seven cases: ``workload``, ``halfrate``,
``backpressure``, ``warp``, ``requant``, ``reset`` and ``row`` (a strip of
one row, 64 pixels wide). ``python3 model/dnr_model.py model/cases/workload`` recomputes the
``workload`` case and compares it with the case's output vectors, which the
block's testbench reproduced bit for bit on the RTL and the netlists.
``python3 model/gen_cases.py --check --out model/cases`` writes every case
again from its seed and checks that the vectors are unchanged. The model
needs Python 3 and NumPy.

Known limits
------------

- The SRAMs have typical-only views, so their delays take a 10% derate each
  way, and their power is an estimate.
- A read-back with ``test_mode`` high returns an undefined word (interface
  specification, section Test mode).
- The static drop was computed with every M7 strap fed at the ideal voltage,
  so it leaves out your grid above M7.
- An SRAM's read data stay on its outputs until its next selected cycle,
  since its clock is gated. The block captures them only in the cycle after
  a read.
