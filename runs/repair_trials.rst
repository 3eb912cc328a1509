Repair cell trials after release 1.1
====================================

These trials looked for the cause of the top's design-repair buffers and the
tiles' hold buffers on scan hops, as a first step to cutting them. Each ran
on the flow of commit 331d32e with one change, from the 1.1 floorplan of the
top or the 1.1 placement of the tile, in a build folder of its own. None of
them landed, and release 1.1 stays the signed-off design. The figures are
the flow's own timing on estimated or extracted wires (setup at SS, hold the
worse of SS and FF), not sign-off's.

Top placement
-------------

The 1.1 placement holds 16,663 design-repair buffers before the clock tree:
15,985 made by the timing-driven placer's own repair, 354 for slew and 324
for wire length. Its own repair added 29.2% to the cell area. The limits it
repairs against are the Liberty's (320 ps of transition, 368 fF and more of
load) and no constraint tightens them. Of the buffered nets with at most
four loads, 3,317 span under 50 um (between cell origins) and still took 1.07 buffers each, so a
large share of these buffers are placed for timing and not for a limit.

.. list-table::
   :header-rows: 1

   * - Trial
     - Design-repair buffers placed
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - 1.1 (timing-driven placement with its own repair)
     - 16,663
     - +17.7
     - +24.6
   * - placement not timing-driven, then repair
     - 11,812 from repair alone
     - -62.3 (TNS -1,622)
     - +24.8
   * - lower price of area against period in the placer's repair
     - placer's repair +30.4% of area
     - not read
     - not read
   * - no spreading of registers along late paths
     - 16,663 (the same layout)
     - +17.7
     - +24.6
   * - timing-driven placement, placer's repair off (``-keep_resize_below_overflow 0``)
     - 12,722 (6,923 slew, 3,281 setup, 2,518 length)
     - +21.4
     - +24.5

The last trial was taken through to GDS. The routed top then held 16,742
design-repair buffers against 20,108 in 1.1 (9,300 for slew, 4,274 for
setup, 3,145 for length and 23 others), but 6,330 hold buffers against 5,342, so the cells
fell by only about 2,400. Its routed setup slack was +25.3 ps and hold +6.9
ps, against +29.7 and +7.9 in 1.1. Since the gain was small and the hold
buffers grew, it did not land. In that trial the repair after placement found
1,217 slew and 260 load violations and 3,616 long wires, so the long nets between the memories,
the tiles and the logic between them are the remaining cause. Placing the
drivers of these buses beside their loads was not tried.

Tile scan hops
--------------

In the 1.1 tile, about 590 of the 915 hold buffers sit on scan inputs, and
about 300 on paths from the input ports. A hold report of the clock tree
stage shows the reason for the scan hops, for example::

    u_requant_odd.operand_scale[11]$_DFF_P_/CLK   117.04  (launch)
    u_requant_odd.operand_shift[2]$_DFF_P_/CLK    137.93  (capture)
    clock uncertainty 8.00, library hold time 6.88, slack +5.36 after repair

The hop is launched behind one clock gate and captured 21 ps later behind
another, and the flop's clock-to-output delay of 24 ps does not cover that
skew with the hold uncertainty on top.

The trial stitched the chain again after the clock tree, in bins of 10 ps of
clock arrival, latest first, and in strips within each bin. The routed tile
still held about 600 hold buffers on scan inputs, and its clock tree
database still showed the same hop between the two flops above. The
ordering therefore did not take effect as intended. The cause, most likely
the clock arrival that the script read at that stage, was not traced in
this session.

Not done
--------

The tiles' clock arrival against the top's registers (31 ps at SS in 1.1)
was not traced, and no trial changed the top's scan chains or the port-input
hold buffers of the tile. No trial was signed off.
