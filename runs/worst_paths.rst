Worst paths at sign-off
=======================

These are the worst setup path at SS and the worst hold path at FF of each
level and mode, read from the whole sign-off runs of the final layouts
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` of each run), those of
``make signoff`` at commit 7505d82 (``make_signoff.rst``).
Times are in ps. The clock columns give the launch register's clock arrival
and the capture register's, each at its own side of the check.

Release 1.1 changed the top alone. Its worst paths, from the release run
of the top on the release 1.1 layout:

.. list-table::
   :header-rows: 1
   :widths: 8 8 30 8 46

   * - Mode
     - Check
     - Start and end
     - Slack
     - What dominates
   * - func
     - setup, SS
     - ``s_pix_tdata[2]`` to ``u_pix_in.spare_data[2]``
     - +28.1
     - The input budget of 312 ps counts from a reference register clocked
       about 21 ps after the skid register, and the path keeps hold buffers
       that the tree's first hold repair put there. The timing ECO took one
       buffer off each such path under +30 ps (``memory_clock.rst``).
   * - func
     - hold, FF
     - ``u_warp.u_blend.far_left_part[1][0]`` to
       ``u_warp.u_blend.far_right_part[0][6]``
     - +7.9
     - A scan hop into ``SI`` with no logic, the kind of path that sets the
       hold figure in 1.0 too.
   * - shift
     - setup, SS
     - ``apb_paddr[2]`` to ``u_apb.read_q[16]``
     - +6,779.5
     - The APB address decode and read multiplexer, behind six buffers from
       the north pins, against the 2,000 ps budget of scan shift.

The tables below are those of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 8 8 8 30 8 38

   * - Level
     - Mode
     - Check
     - Start and end
     - Slack
     - What dominates
   * - tile
     - func
     - setup, SS
     - ``g_lane[3].u_lane.weight[1]`` to ``g_lane[3].u_lane.product[11]``
     - +23.9
     - 19 cells of the lane's multiplier (598 ps of data), most of them full
       adders and majority gates, with the launch register's clock at 253 ps
       and the capture register's at 206 ps, 26 ps of skew once
       reconvergence pessimism is returned.
   * - tile
     - func
     - hold, FF
     - ``ctrl_valid`` to ``g_lane[1].u_lane.product[4]/SI``
     - +5.7
     - A scan hop with no logic (33 ps from the clock pin to ``SI``),
       against a capture clock 29 ps later than the launch clock, because
       ``product`` sits behind the lane's clock gate and one more buffer.
   * - tile
     - shift
     - setup, SS
     - ``act_data[2]`` to ``g_lane[6].u_lane.act[2]``
     - +7,728
     - The tester's 2,000 ps budget on the input, against a 10,000 ps shift
       period.
   * - tile
     - shift
     - hold, FF
     - ``ctrl_valid`` to ``g_lane[1].u_lane.product[4]/SI``
     - +5.7
     - The same scan hop as in the functional mode.
   * - top
     - func
     - setup, SS
     - ``u_collect.wr_addr[2]`` to ``u_linebuf.g_bank[7].u_sram.u_mem``
       (``addr_in[2]``)
     - +32.8
     - The wire from the collector in the hub to the output staging bank on
       the west edge: 14 cells, ten of them repeaters and three of those hold
       buffers, which the memory's 50 ps hold need puts on every address
       bit, with the memory's clock 65 ps earlier than the register's (36 ps
       once reconvergence pessimism is returned).
   * - top
     - func
     - hold, FF
     - ``u_warp.fetch_far_phase[0]`` to ``u_warp.fetch_near_phase[0]/SI``
     - +7.8
     - A scan hop with no logic (23 ps) between two registers behind one
       clock gate and one leaf buffer, where the derates on the shared clock
       leave 41 ps of early and late spread and reconvergence pessimism
       returns all of it.
   * - top
     - shift
     - setup, SS
     - ``apb_paddr[3]`` to ``u_apb.read_q[9]``
     - +6,903.6
     - The tester's 2,000 ps budget on the APB input and 22 cells of the
       register read decode, against a 10,000 ps shift period.
   * - top
     - shift
     - hold, FF
     - ``u_warp.fetch_far_phase[0]`` to ``u_warp.fetch_near_phase[0]/SI``
     - +7.8
     - The same scan hop as in the functional mode.

What would be tried next
------------------------

- Tile setup: the multiplier's partial products feed a ripple of full
  adders. A carry-save tree with one fast adder at the end, or a tap on the
  clock of ``product`` about 20 ps later than that of ``weight``, would gain
  the most.
- Tile hold: scan hops between a register before a clock gate and one
  behind it carry the gate's delay as skew. Stitching each chain segment
  within one gated group, or a delay cell on ``SI`` where it crosses, would
  add margin without touching the functional paths.
- Top setup: the output staging bank's clock arrives 65 ps before the
  collector's registers. Hanging the memory's clock pin on a later leaf, or
  moving the collector's write address register beside the band, would gain
  setup margin and remove the hold buffers on the same wires.
- Top hold: the same as the tile's, for the warp's scan segments.
- Shift setup has over 6.9 ns to spare at both levels, and nothing is
  planned there.
