Flat timing against the levels' own sign-off
============================================

At the freeze the tile signed off at +23.9 ps and the top, timed by the
tile's views, at +28.2 ps, while ``make flat-timing`` gave +6.8 ps at SS on
the same layouts. A path 17 to 21 ps worse flat than at either level would
let a later change fail the chip while both levels pass, so the flat worst
paths were read one by one.

Cause
-----

The two worst flat paths were a top input (``s_pix_tdata[27]`` to
``u_pix_in.m_tdata[27]``, +6.8 ps) and an adder path inside tile 14
(``product[9]`` to ``acc[26]``, +8.2 ps). Neither budget nor view was at
fault. The difference came from the flat session itself:

- The top's port budgets count from the mean clock arrival at the top's
  registers. The constraints' helper, run on the flat netlist, took the mean
  over all 52,128 flops, the tiles' included. It lay at 494.7 ps against the
  top's 479.0 ps, and the register that it chose as reference clocked
  536.3 ps late, so every input budget of the top moved later by about 20 ps.
- The router's timer counts the inputs of a gate that switch together
  (``Inputs that switch together: delay 8.082`` on a full adder of tile 14).
  It applied this in the flat netlist, where the arrival windows are wide,
  but not in the tile alone: the same arc took 46.4 ps flat and 38.5 ps in
  the tile. The sign-off's timer takes inputs one by one.
- The session read the flow's parasitics, which time the tile's worst path
  about 5 ps slower than the sign-off's extraction (+19.1 ps against
  +24.0 ps flat).

Fix
---

The flat session now reads the top's SDC without the helper and names as
reference the top's register nearest the mean of the top's own registers,
the tiles' flops and the memories left out. It takes a gate's inputs one by
one, and in ``make signoff`` it reads the netlists and parasitics that the
two sign-off runs exported and extracted (``FLAT_SOURCE=signoff``).
``make flat-compare`` then fails if the flat worst slack lies more than
3 ps below the worse of the two levels' own, in each mode, for setup at SS
and hold at FF. Its case ``flat-compare-case-joint`` runs the SS session
with inputs counted together and must fail: it fails with +11.3 ps flat
against +23.9 ps in the tile (frozen layouts).

Results
-------

Frozen layouts (commit 9b2a1bc), and the final layouts, whose top was laid
out again after the SRAM enable change (``block_review.rst``; the top's
whole run at ad74bc0, the tile's at a30ed6e, flat session at 7505d82):

.. list-table::
   :header-rows: 1

   * - Check
     - Flat before
     - Flat, frozen
     - Flat, final
     - Tile
     - Top, final
   * - setup, functional, SS
     - +6.8
     - +24.0
     - +24.0
     - +23.9
     - +32.8
   * - hold, functional, FF
     - +5.6
     - +5.6
     - +5.6
     - +5.7
     - +7.8
   * - setup, scan shift, SS
     - +6,831
     - +6,843.8
     - +6,903.5
     - +7,727.9
     - +6,903.6
   * - hold, scan shift, FF
     - +5.6
     - +5.6
     - +5.6
     - +5.7
     - +7.8

The five worst distinct flat paths of the final layouts, tile copies
counted once (``build/flat/compare.txt``, ps):

.. list-table::
   :header-rows: 1

   * - Check
     - Start
     - End
     - Slack
   * - setup, func, SS
     - ``g_tile[14]``: ``g_lane[3].u_lane.weight[1]``
     - ``g_lane[3].u_lane.product[11]``
     - +24.0
   * -
     - ``g_tile[0]``: ``u_requant_odd.operand_scale[10]``
     - ``u_requant_odd.high_product[35]``
     - +24.1
   * -
     - ``g_tile[14]``: ``g_lane[3].u_lane.weight[1]``
     - ``g_lane[3].u_lane.product[13]``
     - +24.8
   * -
     - ``g_tile[14]``: ``g_lane[3].u_lane.weight[1]``
     - ``g_lane[3].u_lane.product[14]``
     - +25.1
   * -
     - ``g_tile[0]``: ``u_requant_odd.operand_scale[2]``
     - ``u_requant_odd.low_product[29]``
     - +25.2
   * - hold, func and shift, FF
     - ``g_tile[7]``: ``ctrl_valid``
     - ``g_lane[1].u_lane.product[4]/SI``
     - +5.6
   * -
     - ``g_tile[0]``: ``g_lane[14].u_lane.hold[3]``
     - ``g_lane[8].u_lane.hold[2]/SI``
     - +7.2
   * -
     - ``g_tile[10]``: ``g_lane[9].u_lane.product[6]``
     - ``g_lane[15].u_lane.product[3]/SI``
     - +7.5
   * -
     - ``g_tile[0]``: ``g_lane[14].u_lane.hold[1]``
     - ``g_lane[8].u_lane.hold[0]/SI``
     - +7.6
   * -
     - ``g_tile[3]``: ``g_lane[4].u_lane.weight[2]``
     - ``g_lane[4].u_lane.act[1]/SI``
     - +7.8
   * - setup, shift, SS
     - ``apb_paddr[3]``
     - ``u_apb.read_q[9]``, then ``read_q[8]``, ``[5]``, ``[6]``, ``[7]``
     - +6,903.5 to +6,918.1

None of these paths crosses a tile pin: the ten functional ones lie inside
one tile and are the tile's own worst paths. The paths that cross the
tiles' pins, with what each level's own sign-off gave for its part (the
top's slack on the same crossing by the tile's views, and the tile's worst
slack on its output and input ports):

.. list-table::
   :header-rows: 1

   * - Crossing
     - Check
     - Flat
     - Top
     - Tile outputs
     - Tile inputs
   * - tile 8 to tile 9, around the keep-out
     - setup, SS
     - +178.5
     - +175.1
     - +65.1
     - +69.6
   * - tile 8 to tile 9, around the keep-out
     - hold, FF
     - +98.8
     - +99.2
     - +49.3
     - +6.6
   * - hub to tiles (``act_data``, ``rst_n``)
     - setup, SS
     - +74.1
     - +75.1
     -
     - +61.9
   * - hub to tiles
     - hold, FF
     - +49.3
     - +49.0
     -
     - +9.3
   * - tiles to hub (``res_data``, ``res_valid``)
     - setup, SS
     - +89.4
     - +84.9
     - +115.9
     -
   * - tiles to hub
     - hold, FF
     - +30.8
     - +32.4
     - +56.6
     -

On the crossings the top's views read at most 1.6 ps kinder than flat
timing (hold of the tiles' results into the hub) and up to 4.5 ps harsher.
The hop around the keep-out, from tile 8 to tile 9, meets setup with
+178.5 ps at SS and hold with +98.8 ps at FF, flat; the timing document
gives its shares of the cycle. It is not the chain's worst hop: the two
hops that pass from one row of the field to the next, tile 5 to tile 6 and
tile 10 to tile 11, meet setup with +136.1 ps and +131.3 ps, and the other
twelve with +301 to +332 ps. The worst hold of a hop is +52.4 ps (tile 12
to tile 13).

What was not checked: flat timing at TT, which neither level's sign-off
limit asks for; crosstalk, which neither level's timing models.
