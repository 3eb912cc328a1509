Worst paths at sign-off
=======================

These are the worst setup path at SS and the worst hold path at FF of each
level and mode, read from the whole sign-off runs
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` of each run). Times are
in ps.

Current layouts
---------------

The run is ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
5b85251, which built both levels from nothing and laid the top out again
for the reset mend of the APB slave and the pulse crossings. The top's
verdict in that run failed on its record alone (716 excepted endpoints
against 712 recorded), and every timing check of both levels passed. The
clean-clone release run of d34b3ef (release 1.2) built the same layouts,
DEF for DEF, and gave the same slacks.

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
     - ``u_requant_odd.operand_scale[3]`` to
       ``u_requant_odd.low_product[22]``
     - +26.8
     - 18 cells of the odd requantizer's operand multiplier after the
       launch register (603 ps from its clock pin to ``D``), three of them
       full adders. The launch register's clock comes through the operand
       clock gate at 252 ps and the capture register's through the product
       clock gate at 216 ps, 25 ps of skew once 10.6 ps of reconvergence
       pessimism is returned.
   * - tile
     - func
     - hold, FF
     - ``g_lane[12].u_lane.weight[2]`` to ``g_lane[12].u_lane.weight[4]/SI``
     - +8.3
     - A scan hop with no logic (23.5 ps from the clock pin to ``SI``)
       between two registers behind the lane's weight clock gate and the
       same buffer. The derates leave 21.1 ps between the launch's early
       clock and the capture's late clock, and reconvergence pessimism
       returns 20.8 ps of it.
   * - tile
     - shift
     - setup, SS
     - ``act_data[3]`` to ``g_lane[6].u_lane.act[3]``
     - +7,754.2
     - The tester's 2,000 ps budget on the input, counted from the
       reference register's clock at 253 ps, and three buffers (143 ps),
       against a 10,000 ps shift period.
   * - tile
     - shift
     - hold, FF
     - ``g_lane[12].u_lane.weight[2]`` to ``g_lane[12].u_lane.weight[4]/SI``
     - +8.3
     - The same scan hop as in the functional mode.
   * - top
     - func
     - setup, SS
     - ``s_pix_tdata[18]`` to ``u_pix_in.m_tdata[18]``
     - +23.6
     - The input budget of 312 ps counts from the reference register's late
       clock at 548 ps, and the input stage's register captures on an early
       clock at 476 ps, through the three clock cells that the timing ECO
       made SLVT. The 247 ps after the budget pass the input buffer, an
       AO32 gate and three hold buffers (92 ps).
   * - top
     - func
     - hold, FF
     - ``u_warp.u_blend.far_right_part[2][0]`` to
       ``u_warp.u_blend.near_right_part[2][10]/SI``
     - +7.4
     - A scan hop with no logic (23.7 ps) between two registers behind the
       blend's step clock gate and one leaf buffer. The derates on the
       shared clock leave 45.5 ps of early and late spread, and
       reconvergence pessimism returns 44.5 ps of it.
   * - top
     - shift
     - setup, SS
     - ``apb_paddr[3]`` to ``u_apb.readback_addr[0]``
     - +6,928.6
     - The tester's 2,000 ps budget on the APB input, counted from the
       ``pclk`` reference at 148 ps, then the input buffer and 14 cells of
       the APB address decode (987 ps), against a 10,000 ps shift period.
   * - top
     - shift
     - hold, FF
     - ``u_warp.u_blend.far_right_part[2][0]`` to
       ``u_warp.u_blend.near_right_part[2][10]/SI``
     - +7.4
     - The same scan hop as in the functional mode.

Earlier layouts
---------------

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

The table below is that of release 1.0, from the whole sign-off runs of
``make signoff`` at commit 7505d82 (run record make signoff from a fresh
clone).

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

- Tile setup: the requantizers' operand multipliers and the lanes'
  multipliers hold the five worst paths (+26.8 to +28.7 ps). Their partial
  products feed a ripple of full adders, so a carry-save tree with one fast
  adder at the end would gain the most. A later tap for the product clock
  gates would give back part of the 25 ps of skew.
- Hold at both levels: the worst hops run within one gated group, where
  reconvergence returns nearly all of the derates' spread, so their 24 ps
  of data against the 8 ps uncertainty and the flop's hold time sets them.
  A delay cell on ``SI`` of the tightest hops would add margin without
  touching the functional paths.
- Top setup: the worst stream input's register captures 72 ps before the
  reference register's late clock. A later leaf for the input stage's
  registers, or one hold buffer fewer where hold at FF allows it, would
  gain the most.
- Shift setup has over 6.9 ns to spare at both levels, and nothing is
  planned there.
