Timing budgets
==============

The denoiser runs on two clocks: the core clock ``clk``, which clocks the
sixteen tiles and all of the top but the APB registers, and the APB clock
``pclk``. Each level has one SDC per mode in ``constraints/``
(``dnr_tile_func.sdc``, ``dnr_tile_shift.sdc``, ``dnr_top_func.sdc`` and
``dnr_top_shift.sdc``), written in ps and fF as the ASAP7 libraries are.
This document derives the figures in them. The specification's limits are
given once, in the tables below, and the tile's budgets follow from the top's
wires.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Period (ps)
     - Source
   * - ``clk``
     - functional
     - 694
     - 40 times the detector's 36 MHz pixel rate, 1.44 GHz
   * - ``pclk``
     - functional
     - 10,000
     - APB at 100 MHz, asynchronous to ``clk``
   * - ``clk``, ``pclk``
     - scan shift
     - 10,000
     - the tester, 100 MHz on both clocks

The period of 1.44 GHz is 694.4 ps, and the SDC rounds it down. The clocks
are timed at the slow corner (SS, 0.63 V, 100 C) for setup and at the fast
corner too for hold.

Each tile is a hardened block with its own clock tree. Its Liberty view
carries the tree's insertion delay, and the top's tree must bring the clock to
every tile early by that delay, so that the mean arrival at each tile's
registers lies within 30 ps of the mean arrival at the top's registers. The
30 ps are the allowance that sign-off grants registers on port paths at
ASAP7, and every port budget below counts from the mean arrival.

Uncertainty and derates
-----------------------

Every clock carries 21 ps of setup uncertainty and 8 ps of hold uncertainty
in every mode, which leaves 673 ps of a core clock cycle to logic and wires.

On-chip variation is a derate of 5% early and late on cell and net delays
(0.95 and 1.05). The SRAM macros (``fakeram_256x128``, ``fakeram_256x64``)
have a typical Liberty view only, so their cell delays take 10% (0.90 and
1.10). Figures that rest on those views are estimates.

The tile's timing views are written from the functional SDC with its derates
but without ``set_driving_cell``, because a driving cell on the clock port
would be counted into every arc of the view. The top then applies its own
derates to the tile's arcs once more, which is pessimistic by about 5% of the
clock-to-output time.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Use
   * - functional
     - 0
     - 0
     - normal operation
   * - scan shift
     - 1
     - 1
     - chains shift at 100 MHz

Both levels hold ``scan_en`` by case analysis in the sign-off SDCs, and the
top holds ``test_mode`` the same way. While ``test_mode`` is high, every
SRAM's chip enable and write enable are held low in its wrapper and its clock
gate is shut, so the memories' clock, enable and data paths are timed in the
functional mode only. There each SRAM's clock pin is placed ahead of the
registers that drive it (the plan, section Memory clock arrival), and its
gate's enable is timed against the gate's own, earlier clock. The resets are
synchronous and their synchronizer stages are scan flops, so the chains set
them in test without a bypass. The layout steps read the functional SDC and
release ``scan_en``, so that the shift paths between scan flops are timed and
repaired in the same session as the functional paths.

Top ports
---------

These are the specification's budgets. Every port is driven by
``BUFx4_ASAP7_75t_R`` and every output carries 10 fF. The minimum delay of
every budget is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - ``s_pix_*``, ``s_hid_*``, ``m_pix_tready``, ``m_hid_tready``
     - ``clk``
     - 312
     -
   * - ``s_mv_*`` inputs
     - ``clk``
     - 278
     -
   * - stream outputs, ``tready`` of the inputs included
     - ``clk``
     -
     - 347
   * - ``apb_*``
     - ``pclk``
     - 5,000
     - 5,000
   * - ``scan_in[18:0]``, ``scan_out[18:0]`` (functional)
     - ``clk``
     - 200
     - 200
   * - ``scan_in[19]``, ``scan_out[19]`` (functional)
     - ``pclk``
     - 5,000
     - 5,000
   * - every port (scan shift)
     - ``clk``, or ``pclk`` for the APB domain
     - 2,000
     - 2,000

The scan chains carry no data in the functional mode, and the tester keeps a
short share of the cycle at the core chains' ports. The rest goes to the
top's wires between these ports and the tiles, up to 250 ps. Chain 19 lies in
the APB domain and takes its budgets.

Asynchronous paths
------------------

``rst_n`` and ``presetn`` are asynchronous and enter synchronizers. Each is
clocked by its own domain with an input delay of 0 at the pin, so the clock
tree does not count, bounded by ``set_max_delay -ignore_clock_latency`` to one
period of that clock (694 ps and 10,000 ps), and has no hold check. In scan
shift they are timed as ordinary inputs. Because the layout steps read only
the functional SDC, they keep the shift mode's hold checks on ``rst_n`` and
``presetn`` with a minimum delay of 40 ps from each pin to the first
synchronizer stage.

Every crossing between ``clk`` and ``pclk`` passes a handshake or a
synchronizer. Its data path is bounded to one core clock period (694 ps) in
both directions, so that data from the source register has settled before the
synchronized request is seen, and has no hold check. In scan shift the bound
is one shift period. No path is cut completely.

Tile ports
----------

The tile's budgets follow from the top's wires. They stand in the tile's
functional SDC and in its sign-off configuration.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay (ps)
     - Output delay (ps)
     - Left to the tile (ps)
   * - ``wt_in_*``
     - 410
     -
     - 263
   * - ``wt_out_*``
     -
     - 410
     - 263
   * - ``act_data``, ``rst_n``
     - 360
     -
     - 313
   * - ``res_data``, ``res_valid``
     -
     - 360
     - 313
   * - ``scan_in`` (functional)
     - 450
     -
     - 223
   * - ``scan_out`` (functional)
     -
     - 450
     - 223
   * - every port (scan shift)
     - 2,000
     - 2,000
     -

The chain hop
~~~~~~~~~~~~~

Tile k launches the weight word from its operand register, and tile k+1
captures it in its own, one cycle later. The 673 ps are shared between the
path inside tile k from its clock to the ``wt_out`` pin, the top's wire, the
difference between the two tiles' mean clock arrivals, and the path inside
tile k+1 from its ``wt_in`` pin to the register, setup included.

Neighbouring tiles face each other across a channel of at most 10 um, so most
hops are short straight wires. The longest hop detours about 110 um around
the 45 x 45 um keep-out. At the slow corner a wire on M4 to M7 with a
repeater takes about 0.6 to 0.9 ps/um, so the detour is taken at 95 ps.

.. list-table::
   :header-rows: 1

   * - Share of the hop
     - ps
   * - tile k, clock to ``wt_out`` pin
     - 263
   * - top wire, the 110 um detour with a repeater
     - 95
   * - clock skew between the two tiles
     - 30
   * - margin for the top
     - 22
   * - tile k+1, ``wt_in`` pin to register, setup included
     - 263
   * - total
     - 673

The input delay of ``wt_in_*`` is therefore 694 - 21 - 263 = 410 ps, and the
output delay of ``wt_out_*`` the same. Because the tile's pins face each
other at equal heights, the short hops leave the top most of its 147 ps.

The hub
~~~~~~~

The feeder gives each tile its activation byte from a register in the top's
hub, the tile's reset comes from the top's reset register, and the collector
takes each tile's result into registers in the hub. The farthest tile lies
about 330 um of wire from the hub, which takes about 230 ps with repeaters.

.. list-table::
   :header-rows: 1

   * - Share outside the tile
     - Inputs (ps)
     - Outputs (ps)
   * - top register, clock to output or setup
     - 60
     - 40
   * - wire between hub and tile, 330 um
     - 230
     - 230
   * - clock skew between hub and tile
     - 30
     - 30
   * - margin for the top
     - 40
     - 60
   * - budget in the tile's SDC
     - 360
     - 360

The tile keeps 313 ps for each of these paths, which covers the fan-out of
each activation bit to the sixteen lanes' registers.

A tile's scan ports are wired to the top's scan ports. In the functional
mode the tester's 200 ps and up to 250 ps of the top's wire stand outside the
tile, so the tile's scan budgets are 450 ps each way.

Hold
~~~~

The top's ports keep the specification's minimum delay of 0: data launched
at a clock edge reaches the other level no earlier than that edge. Between
the two levels, the tile's budgets share hold with its neighbours.

.. list-table::
   :header-rows: 1

   * - Tile ports
     - Minimum input delay (ps)
     - Minimum output delay (ps)
   * - ``wt_in_*``
     - 20
     -
   * - ``wt_out_*``
     -
     - -30
   * - ``act_data*``, ``rst_n``
     - 20
     -
   * - every other port
     - 0
     - 0

A tile must hold its chain outputs for 30 ps past its registers' mean clock
arrival, which its chain register meets with its own clock to output (about
45 ps at FF). The next tile is credited with 20 ps of that, and the other
10 ps cover the difference between the two tiles' clock pins. The hub's
registers and the repeated wire to each tile give the feeder and the reset
more than 20 ps. With a minimum of 0 on these inputs, every tile took about
300 hold buffers on them, which the top's own paths made unnecessary. Each
level closes hold against its own clock tree and these budgets, and the
top's sign-off, which reads the tiles' timing views, and flat timing across
both levels check the hops between them.

Flat timing
-----------

``make flat-timing`` times the top with its sixteen tiles as one netlist, at
SS and FF in both modes, and ``make flat-compare`` sets the result beside each
level's own sign-off. In ``make signoff`` it reads the netlists and
parasitics that the two sign-off runs exported and extracted. Three rules
keep the flat result comparable with the levels:

- The top's port budgets count from the mean clock arrival at the top's own
  registers, the tiles' flops and the memories left out, as in the top's
  sign-off. Over every flop of the flat netlist the mean lies about 20 ps
  later at SS, and it moved every budget of the top's ports by that much.
- The timer takes the inputs of a gate one by one, as the sign-off's does.
  Counting inputs that switch together made the tiles' adder paths up to
  15 ps slower in the flat netlist than in the tile alone.
- The parasitics are the sign-off's extraction. The flow's own extraction
  reads the tiles' worst paths about 5 ps slower.

The flat worst slack may lie at most 3 ps below the worse of the two
levels' own worst slack, for setup at SS and hold at FF in both modes. The
worst flat paths are those of the tile's own sign-off, repeated in its
copies.

The chain hop around the keep-out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst setup path of the hop from tile 8 to tile 9 shares the core clock
cycle as follows at SS. The clock skew is the launch register's late clock
arrival less the capture register's early arrival, after reconvergence
pessimism is removed.

.. list-table::
   :header-rows: 1

   * - Share of the hop
     - Plan (ps)
     - Flat, at SS (ps)
   * - tile 8, clock to ``wt_out`` pin
     - 263
     - 165
   * - top wire, pin to pin through three repeaters
     - 95
     - 135
   * - tile 9, ``wt_in`` pin to register, setup included
     - 263
     - 135
   * - clock skew between the two registers
     - 30
     - 59
   * - uncertainty
     - 21
     - 21
   * - margin and slack
     - 22
     - 179
   * - total
     - 694
     - 694

The budgets add up to the period port by port: the 410 ps outside a tile
and the 263 ps inside it, with the 21 ps of uncertainty, make 694 ps, and
two tiles' 263 ps leave the top 147 ps of the hop for wire, skew and margin.
On this hop the wire and the skew take 194 ps, more than the plan's
shares, and the tiles' unused shares cover it. Each level's own sign-off
bounds the result: the top, timed by the tile's views, gives the hop
+175 ps, and the tile's own sign-off leaves +65 ps on ``wt_out`` and +70 ps
on ``wt_in``, against +179 ps flat. The two hops between rows of the field
(tile 5 to tile 6 and tile 10 to tile 11) are the chain's worst, at +136 ps
and +131 ps flat. The table is that of release 1.0. On the release 1.1 top,
whose tiles' own flops come later against the top's registers, the hop
around the keep-out meets setup with +142.5 ps flat, and the two hops
between rows with +141.1 ps and +165.3 ps. In release 1.2, whose tiles are
balanced again on the routed wires, they meet it with +198.3 ps, +173.7 ps
and +230.5 ps flat, and the chain's worst hop hold is +44.0 ps (tile 12 to
tile 13), from the flat timing of the release run at d34b3ef.
