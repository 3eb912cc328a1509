Top back end
============

The top level ``dnr_top`` was taken from its placed database through the
clock tree, global and detailed routing and fill to a GDS that holds the
standard cells and the routed tile. The top holds 25,842 synthesized cells
with 9,033 scan flops in 20 chains, 16 tiles and 19 memories on a die of
550.8 x 278.6 um, and ends with 54,821 standard cells besides taps and
fill. You rebuild it and judge it with::

    make top-gds top-final
    signoff run signoff/dnr_top.toml --only slack,electrical,clocks --out build/so/top-timing -j 4
    signoff run signoff/dnr_top.toml --out build/signoff/dnr_top -j 4

Each stage reads the database of the one before it and writes its own
``.odb`` and ``.def``, so make restarts from the stage whose inputs changed.
Every stage's figures below come from one rebuild from synthesis.

Stages
------

Setup is at SS and hold at SS and FF, with both corners loaded in each
session. Placement is timed with ideal clocks, the clock tree and global
routing on estimated wires, and the last two stages on extracted ones. Cell
area counts standard cells and taps, without fill. Run times are wall clock
on four threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Database
     - Setup WNS / TNS (ps)
     - Hold SS / FF (ps)
     - Overflow
     - Router violations
     - Cell area (um2)
     - Utilization
     - Time (s)
   * - placement
     - ``3_place``
     - +6.6 / 0
     - +25.2
     -
     -
     - 7,386
     - 62%
     - 59
   * - clock tree
     - ``4_cts``
     - -61.5 / -1,395
     - +14.0 / +1.3
     -
     -
     - 7,929
     - 62%
     - 59
   * - global routing
     - ``5_1_grt``
     - -56.2 / -157
     - +21.1 / +7.9
     - 0
     -
     - 8,533
     - 63%
     - 53
   * - detailed routing
     - ``5_route``
     - -24.4 / -41.5
     - +21.1 / +7.6
     - 0
     - 0
     - 8,535
     - 63%
     - 141
   * - finishing
     - ``6_final``
     - -19.7 / -32.1
     - +21.1 / +7.6
     - 0
     - 0
     - 8,535
     - 63%
     - 93

The GDS merge takes about three minutes and the picture of the finished
top (``6_final.png``) one more. Repair added about 6,000 hold buffers, half
after the tree and half on the global routes, most of them at the memories'
inputs, which ask for 50 ps of hold. The tightest place at global routing
filled 120% of what detailed routing can use, and 2% of the die lay above
100%, in the margin above the top row of tiles and at the mouths of the
channels. Detailed routing reached zero violations in its sixth pass.
The routed repair kept one round, which took the worst setup slack from
-25.5 to -24.4 ps. Fill placed 1.44 million cells, the rule check after fill
found nothing, and both supplies passed the grid check.

Clock tree
----------

The tiles' clock pins are taken off the clock net while the tree builder
works, so that it builds the registers' tree alone, memories included. The
tiles then get a trunk of their own from the clock port: 12 buffers, one
for each group of neighbouring tiles in a row, one for each row and one at
the centre of the rows, with repeaters back to the port. Delay buffers at
the port, in front of the register tree or of the trunk, bring the tiles'
own flops (pin arrival plus the insertion delay in the tile's timing view)
to the registers' mean arrival at SS. The balance is set on the placement's
estimate and set again on the global routes. After detailed routing, the
leaf buffers whose port registers come more than 25 ps before the mean get
one more delay buffer, and their nets are routed again. The tree uses one
low-Vt buffer size and no non-default rule.

The figures below are the flow's, on its own extraction of the final
database. The tiles' own flops are at the mean by construction, within 2 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - registers' mean arrival (ps)
     - 510.3
     - 312.7
   * - registers' arrivals (ps)
     - 479.0 to 534.4
     - 293.4 to 333.1
   * - port registers from the mean, 399 of them (ps)
     - 20.4
     - 9.2
   * - tiles' clock pins (ps)
     - 259.3 to 294.6
     - 170.3 to 201.5
   * - tiles' own flops from the registers' mean (ps)
     - -2.0
     - -1.3
   * - memories' clock pins (ps)
     - 503.2 to 516.4
     - 313.6 to 322.7
   * - APB clock, mean over 249 registers (ps)
     - 145.3
     - 85.9

On the previous layout, which had the same tree, sign-off's clocks check
passed all 16 items: insertion 517.6 ps at SS, 392.1 at TT and 320.9 at FF,
a skew of 76 ps between registers, port registers at most 19.6 ps from the
mean (limit 34.7) and a clock pin slew of 32.8 ps at TT (limit 60). The
slew at the tiles' clock pins is up to 65 ps at SS. Sign-off leaves the
tiles' and memories' pins out of its slew and skew figures.

Causes and fixes
----------------

The first tree was built with the tiles and memories on the clock net. The
tree builder balanced the registers to the tiles' own flops and put the
tiles at the bottom of its tree, so the tiles' pins came 401 ps after the
port and the registers 639 ps after it at SS. Clock gates sat up to 370 ps
ahead of their registers, and setup missed by 277 ps between registers.
With the tiles off the net, one buffer size of low Vt and the trunk, the
registers came at 450 ps, and the memories, no longer on the tiles' branch,
at the registers' mean.

The reset input reaches about 700 registers through the test-mode reset
muxes, which synthesis has merged into their next-state logic (an
``OA222`` with ``test_mode`` and ``rst_n`` on its inputs), so case
analysis does not cut those paths. The constraints time ``rst_n`` from the
mean arrival with a bound of one period, which leaves 694 ps less the
insertion delay, and the paths miss by 280 to 440 ps. Setup repair then
took the whole clock to be out of reach and stopped early. The flow sessions
now cut the reset paths through the gates that ``test_mode`` enters, and
repair closed the rest to +4 ps at the clock tree.

The first detailed route left 13 violations, all at the lowest pin of each
memory stacked on another, whose pin lies 48 nm above its bottom edge, closer
than the 72 nm wide-metal spacing to the obstruction of the memory below.
The floorplan now leaves two M4 tracks between stacked memories.

The trunk was first built on wires three times the layers' width, which the
placement estimate priced 40 ps faster. The router wrote them at the least
width, since the kit's width table has no such width, so the routed tiles
came 52 ps late. Worse, the tree builder gives every level but the leaves a
non-default rule where blocks with their own insertion delay cover much of
the core. In the crowded margins those nets went round whole tiles: one
went 417 um for a 30 um hop and cost 170 ps, and the registers spread from
460 to 670 ps after routing. Without the rules the registers spread over 80
ps, and the detailed route took 3 minutes instead of 12.

The first GDS put the five mirrored tiles of the middle row one tile width
west of their places, and sign-off's LVS stopped on it. The stream passed
the tile's abstract by a path relative to the working folder, which the
reader takes relative to the DEF's folder, so it lost the abstract without
an error and mirrored the tiles about their origin. The stream now makes
every LEF path absolute. The memories stay empty cells in the GDS, because
the platform has no layout of them, and sign-off takes them as black boxes.

The trunk and the long branches of the tree came out 25 to 40 ps faster
when routed than the placement estimate priced them. The balance on the
global routes and the delay at the early port registers' leaves answer
that.

.. list-table::
   :header-rows: 1

   * - Tree
     - Registers at SS, routed (ps)
     - Tiles' flops from the mean (ps)
     - Port registers from the mean (ps)
     - Setup WNS, routed (ps)
   * - builder with tiles and memories
     - 639 (estimate)
     - 0 (estimate)
     - 77 (estimate)
     - -484 (estimate)
   * - trunk on wide wires, rules on the tree
     - 425, 391 to 511
     - +52.5
     - 33.8
     - -34
   * - no rules, balanced on the placement
     - 514, 474 to 556
     - -34.5
     - 39.9
     - -17
   * - balanced again on the global routes, port leaves delayed
     - 510, 479 to 534
     - -2.0
     - 20.4
     - -24.4

Sign-off
--------

The timing run on an earlier layout failed slack and electrical and passed
clocks. Setup at SS missed by 437 ps and at TT by 145 ps, on the reset paths
described above alone (701 and 539 endpoints); the worst other path missed
by 26.6 ps. Hold passed in the functional mode (+19.4 ps at SS, +4.5 ps at
FF) and missed by 21 ps in scan shift, on ``rst_n`` into the first stage of
its synchronizer, where the shift constraints keep a hold check. One input,
``s_pix_tdata[9]``, met logic with no buffer between, since placement had
left a gate on the port's net. The flow now times that hold check and gives
such inputs a buffer.

The whole run on the next layout took 90 minutes and passed 20 checks,
among them placement, macros, grid, routing, DRC, LVS, clocks, electrical,
corners, sdc, constrained, exceptions, mutants, bench and levels. Routing
found no violation, open or short, DRC ran on 314 of the die's 1,568
windows and found nothing beyond 176,405 markers in the 13 rules that stock
blocks break too, and LVS traced every pin with the memories as black boxes.
Hold passed in every mode and corner (+7.6 ps at worst), and so did scan
shift. Sign-off's own figures were 54,821 placed cells of 7,958 um2, 62.6%
utilization, 802 mm of signal wire, an insertion delay of 517 ps at SS, 55 ps
of skew between registers, port registers within 25.5 ps of the mean and a
clock slew of 32.5 ps at TT.

The port buffer of that layout was named after its port, brackets and all,
and sign-off could not match the instance to its parasitics, so parasitics,
power and IR drop failed on it. The buffers' names now leave the brackets
out.

What failed
-----------

- ``slack``: the reset paths through the test-mode muxes miss setup at SS
  (-506 ps, 703 endpoints), TT (-182 ps) and FF (-4 ps). This is a fault of
  the netlist and constraints, not of the layout. Either synthesis keeps the
  mux as a cell of its own, so that case analysis on ``test_mode`` cuts it,
  or the functional constraints cut the reset's paths through it with a
  written reason. The flow cuts them in its own sessions only.
- ``slack``: ``m_pix_tready`` and ``m_hid_tready``, inputs on the east edge
  with a budget of 312 ps, reach the clock gate
  ``u_seq.u_strip.u_gate_row_seen`` in the hub strip, about 350 um away,
  and the gate is clocked 155 ps before the mean arrival. The path misses by
  19.7 ps in the flow and missed by 26.6 ps in sign-off. A register at the
  output stage would cure it.
- ``equiv`` and ``rtl``: the 16 tiles' ``scan_in`` pins differ from the
  netlist and the RTL, because the scan chains join them to the top's
  ``scan_in`` ports after synthesis. The ``[[inserted]]`` entry names the
  ports only. ``rtl`` then leaves 327 registers undecided.
- ``structure`` (26 unread inputs such as ``apb_paddr[1:0]`` and
  ``apb_pprot``), ``crossings`` (881 crossings with no entry), ``gatesim``
  (the reset test on the synthesized netlist runs into its watchdog with
  seed 2) and ``record`` (no row in ``runs/signoff.csv``) depend on the RTL
  and the configuration, not on the layout.
- Flat timing across the tiles was not run here. The tiles' own flops sit
  within 2 ps of the registers' mean arrival by their timing views.
