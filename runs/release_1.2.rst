Release 1.2
===========

Release 1.2 is declared at d34b3ef. It takes out most of the repair cells
that release 1.1 carried, at their causes, and carries the reset mend of
the APB slave and the pulse crossings (``reset_mend.rst``), for which the top
was laid out again. The outlines and the floorplan are those of release 1.1.
The clean-clone release run of d34b3ef gave SIGNOFF PASS at both levels with
the release bars and passed every step of the project's own
(``release_1.2.txt``). Of the release's targets, the standard-cell power at
full load is missed: 150.591 mW against 150.0 mW, after the attempts under
Targets of this release, whose best was 150.245 mW on the candidate d9850cc.
The tiles hold 90% of it, in their flops, logic and clock trees. The
sections below record the candidate d9850cc, which the release differs from
only in the reset mend and the hand-off's constraints and timing; the 1.1
classes of repair cells and their power are recorded in
``repair_cells.rst``.

Causes and fixes
----------------

Design repair in the top. The layout tool's placement and repairs, in their
stock settings, cure every net that enters or crosses a hardened block, and
the resets, against the noise of switching neighbours. Neither the
specification's limits nor the sign-off command asks for that, and these
cures made most of the 1.1 top's design-repair buffers. The tool names them
as it names its slew, length and timing repairs, so the 1.1 record read them
as such. On 1.1, the 2,110 memory input pins had 8,350 buffers in front of
them, about one every 35 um, with at least +78 ps of setup slack. The
placement log shows the cures' share:

.. code-block:: text

   1.1: GPL-0107 Timing-driven: repair_design delta area: 1340.471 um^2 (+27.09%)
   1.1: RSZ-0037 Found 3313 long wires.  (global route)
   1.1: RSZ-0038 Inserted 6374 buffers in 5493 nets.  (global route)
   1.2: GPL-0107 Timing-driven: repair_design delta area: 354.571 um^2 (+7.16%)

The cures are turned off in the top's placement hook (``tools/``), and the
setting is kept through the later stages. The memory pins then have about
3,000 buffers in front of them, with at least +136 ps of setup slack. Noise
is not analysed by the flow or by sign-off, and that stays so. The scan
enable, which no mode times, had been repaired as a chain up to 36 buffers
deep and 21 levels with the cures off. It now gets a tree of its own by
place after timing-driven placement (``flow/dnr_top/scan_enable.tcl``),
three levels of 32, 16 and 16 pins a buffer, 610 buffers in the routed top.

Scan hops. Both levels stitched their chains by place before the clock tree,
so the hops ran between clock gates' branches that the tree clocks apart,
and hold repair put 590 buffers on them in each tile and 3,548 in the top.
The clock tree stage now stitches each chain again once the tree stands
(``scan_restitch`` in ``flow/common/scan.tcl``). The first and last flops
and the ports stay, and the flops between them follow the clock arrival at
FF of their clock gate's branch and leaf, the latest first. The chains keep
their count, ports and lengths, and the scan-shift simulation shifts all 20
of them through the final netlists.

Tile ports. Every minimum delay of the tile's budgets was 0, so each tile
padded its chain and hub inputs with about 300 hold buffers, 266 of them on
``wt_in_data``. The chain register of the previous tile holds its outputs
for about 45 ps past its registers' mean clock arrival at FF, and the hub's
registers reach the tile through a long repeated wire. The tile now
requires its chain outputs to hold 30 ps (``set_output_delay -min -30``)
and credits its chain and hub inputs with 20 ps, in both modes, and the
top's sign-off and flat timing check every hop between the levels
(``doc/timing.rst``, section Hold).

A credit of 30 ps on the chain inputs, with no allowance for the two tiles'
clock pins, was tried too. It took each tile to 266 hold buffers, but the
top built on those views, whose placement starts anew whenever the views
change, came out of its timing ECO with setup +13.6 ps and hold +3.9 ps in
the flow, against +29.4 and +9.4 with 20 ps, so the 20 ps stand. The ECO
read the port budgets from a register 22 ps later than the route stage had,
which moved every port path of the top. That choice of reference register
between stages was not traced further.

Tile clock arrival. In 1.1 the tiles' own flops came about 31 ps after the
top's registers at SS on sign-off's extraction (10 ps in 1.0). The clock
tree stage balanced the tile trunk before the memory clock gates moved up
the register tree (new in 1.1) and before legalization. Replayed on the 1.1
placement, the balance read +0.6 ps, the moved gates then made the registers
9.3 ps later, and legalizing the delay buffer that lay on the trunk's last
repeater made the trunk 15.2 ps faster:

.. code-block:: text

   after the balance      offset +0.6 ps   registers 501.4 ps   tile pins 276.1 ps
   after memory clocks    offset -8.6 ps   registers 510.7 ps   tile pins 276.1 ps
   after legalization     offset -23.8 ps  registers 510.7 ps   tile pins 260.9 ps

Global routing then balanced again on its own estimate, which read the
offset 13 ps in the tiles' favour against the routed extraction, and the
flow's extraction read the trunk 10.4 ps and the registers 4.1 ps faster
than the extraction that sign-off runs. Nothing balanced after detailed
routing. The balance now runs after the memory clocks and legalization,
and the route stage balances once more on the extracted wires, with an
allowance of 7.4 ps for the difference between the two extractions
(``tile_extraction_allowance`` in ``flow/dnr_top/settings.tcl``). The 1.2
route stage read:

.. code-block:: text

   clock: routed, 1 changes, tiles' own flops +1.1 ps from the registers' mean arrival of 469.5 ps at SS, allowance +7.4 ps included
   clock: final ss clk tiles' own flops at 449.3 to 474.7 ps, mean -6.3 ps from the registers

Port registers. The first release run failed one item of the top's
clocks check:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.034996 ns (at most 0.0347), u_pix_in.m_tdata[24]$_DFF_P_/CLK at 0.502, mean 0.467; 15 of 387 port registers over

The pixel input's data registers hang from one clock gate, whose branch the
routed tree clocked late, and the flow read them 38.9 ps after the mean.
The route stage only delays the leaves of early port registers. The timing
ECO stage now gives the leaf buffer, and the clock gate and buffers above it
that clock only late port registers, the SLVT cell of the same size, which
changes no wire, before it takes surplus hold buffers off. Seven cells were
swapped, the port registers lie within 29.0 ps of the mean in the flow, and
82 hold buffers came off the input paths that the earlier clock freed.

The release run of d9850cc then read the top's setup at +17.9 ps, from
``s_pix_tdata[16]`` into ``u_pix_in.m_tdata[16]``, whose input path still
holds five hold buffers (the ECO takes off one a path), with the capture
clock now about 10 ps earlier. The flow's own report of the ECO stage read
+29.4 ps for the same layout. The two count the port budgets from different
registers near the mean arrival, as the 30 ps trial above showed between the
route and ECO stages, and the flow's figure is the wrong one to trust for
port paths. The fix left for the next step is to let the ECO take off hold
buffers on such paths until their hold reaches the floor, and to read port
paths from the same reference register as sign-off.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
     - Time
   * - ``signoff run signoff/dnr_tile.toml --record --only size,placement,routing,slack,power,exceptions,constrained -j 4`` in the checkout
     - 7bbcc1b
     - 7 passed, the tile's figures written to ``runs/signoff.csv``: setup +26.8 ps, hold +7.4 ps
     - 6 min
   * - ``signoff run signoff/dnr_top.toml --record --only size,placement,routing,slack,power,exceptions,constrained -j 8`` in the checkout, after the tile
     - 7bbcc1b
     - 7 passed, 13 figures of the top written: setup +30.0 ps, hold +9.4 ps, cell area 6,006.9 um2
     - 31 min
   * - ``make power-figures`` on the same layouts
     - 7bbcc1b
     - 150.073 mW at full load, idle 8.9%, half rate 54.0% (the clean clone of d9850cc: 150.245 mW)
     - 14 min
   * - ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone, first attempt
     - 00d067e
     - tile SIGNOFF PASS with the release bars (27 passed); the top's clocks check failed, and the run was stopped after the top's sign-off
     - 55 min
   * - ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone (``dnr_tile_release.txt``, ``dnr_top_release.txt``)
     - d9850cc
     - tile SIGNOFF PASS with the release bars (27 passed); top SIGNOFF FAIL on the record alone (28 passed), which held 79.8 mW of power from a record run that lacked the tile's results, against 192.5 mW; top setup +17.9 ps, hold +7.3 ps; flat timing +17.9 ps and +7.3 ps, within 0.1 ps of the levels; power, scan shift, reset, cell mix, power map and floorplan checks passed; the package timed 14 of 16 slacks within 13.9 ps of sign-off (tile shift setup at SS -18.7 ps and top setup at FF -20.6 ps apart); the joint-inputs case of the flat compare passed where it must fail; the target failed (``release_1.2_candidate.txt``)
     - 81 min
   * - ``.ci/run`` on a clean clone with an empty HOME
     - 00d067e
     - checks 33 passed, 0 failed, in 1,475 s, beside the clean clone's release run
     - 25 min

Release 1.1 against release 1.2
-------------------------------

The 1.1 column comes from its release runs (``release_1.1.rst``). Cells are
counted on the final layouts by the cell-mix check, power at TT over the
bench's windows (``make power-figures``), setup at SS and hold at FF by
sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - Routed cells without taps, whole design
     - 303,700
     - 274,964
   * - Placed cells without taps, whole design (estimate about 265,000)
     - not recorded
     - 262,578
   * - Routed cells without taps, top
     - 53,876
     - 34,772
   * - Routed cells without taps, tile
     - 15,614
     - 15,012
   * - Top: logic, clock tree, scan enable tree
     - 14,897, 1,181, none
     - 15,298, 1,050, 610
   * - Top: design repair, placed and routed
     - 16,663, 20,108
     - 4,421, 4,474
   * - Top: setup repair, hold repair
     - 2,646, 5,342
     - 598, 2,993
   * - Top hold buffers on scan hops between clock gates' branches
     - 3,548
     - 71
   * - Tile: design repair, setup repair, hold repair
     - 543, 115, 915
     - 504, 178, 320
   * - Tile hold buffers on scan hops between branches, on port inputs
     - 590, 313
     - 36, 141
   * - Hold buffers on the memories' inputs (``make memory-timing``)
     - 158
     - 85
   * - Standard cells, full load (mW)
     - 153.8
     - 150.2
   * - Standard cells, idle (mW, share of full load)
     - 13.8 (9.0%)
     - 13.4 (8.9%)
   * - Standard cells, half rate (mW, share of full load)
     - 83.1 (54.1%)
     - 81.2 (54.0%)
   * - Top and tiles at full load (mW)
     - 18.1, 135.7
     - 14.8, 135.4
   * - SRAMs, full load, idle, half rate (mW, estimate)
     - 11.0, 2.4, 6.6
     - 11.5, 2.4, 6.9
   * - Block, full load, idle, half rate (mW)
     - 164.7, 16.3, 89.8
     - 161.7, 15.9, 88.1
   * - ``dnr_tile`` setup at SS, hold at FF (ps)
     - +23.9, +5.7
     - +26.8, +7.4
   * - ``dnr_top`` setup at SS, hold at FF (ps)
     - +28.1, +7.9
     - +17.9, +7.3 (+30.0, +9.4 at 00d067e, before the ECO's clock swap)
   * - Flat setup at SS, hold at FF (ps)
     - +24.0, +5.6
     - +17.9, +7.3
   * - Tiles' own flops against the top's registers at SS (ps)
     - +31 (sign-off's extraction), +17.0 (flow's)
     - -6.3 (flow's)
   * - Top cell area (um2, cells without taps)
     - 7,807.1
     - 6,006.9
   * - Tile cell area (um2, sign-off)
     - 2,387.7
     - 2,349.6
   * - Routed utilization, tile and top
     - 67.6%, 61.6%
     - 66.5%, 60.5%
   * - Die and tile outline
     - unchanged
     - unchanged

Targets of this release
-----------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Measured
     - Result
   * - Routed cells without taps, whole design, at most 288,000
     - 274,964 (262,578 placed, against the estimate of about 265,000)
     - met
   * - Top design-repair buffers, at most 10,000
     - 4,474 routed, 4,421 placed
     - met
   * - Each tile's hold buffers, at most 400
     - 320
     - met
   * - Standard-cell power at TT at full load, at most 150.0 mW
     - 150.2 mW (150.245)
     - missed by 0.25 mW
   * - Idle at most 15%, half rate at most 60% of full load
     - 8.9%, 54.0%
     - met
   * - Setup at least +20 ps at SS, hold at least +5 ps at FF, each level and flat
     - tile +26.8 and +7.4 ps, top +17.9 and +7.3 ps, flat +17.9, +7.3
     - setup missed by 2.1 ps at the top and flat; hold met
   * - Shift mode met at both levels
     - shift setup +7,754.2 ps in the tile and +6,878.4 ps at the top, hold as in functional mode
     - met
   * - SIGNOFF PASS at both levels with the release bars
     - tile SIGNOFF PASS; top every check but the record, which failed on its power figure
     - not met
   * - Clock gating at least 95%, SLVT at most 28%, IR drop within each level's share
     - 98.8% gated, 18.8% SLVT, drop 0.39% in the tile and 0.48% at the top, against 1.5% each
     - met
   * - Outlines kept, utilization in the floorplan check's band
     - tile 66.5% (68% +- 2), top 60.5% (62% +- 2), outlines unchanged
     - met

Standard-cell power at full load is 150.2 mW against the bar of 150.0 mW.
Three changes were measured against it. Removing the hold buffers of the
scan hops saved nothing, because those hops do not switch in functional
operation (153.7 mW with the tile's and top's hold buffers cut). Removing
the top's noise cures took the top from 18.7 to 14.8 mW (150.2 mW in the clean clone's run of the candidate). A tile
clock tree of smaller buffers (BUFx12f, BUFx6f and BUFx4f) took 272 clock
buffers against 236, and the tiles' power rose by 2.3 mW on the same
activity, so it was dropped. A recovery of power by slack in the tile
resized 59 cells, too few to count. The tiles hold 135.4 mW, 90% of the
standard cells, mostly in their flops (about 54 mW), logic (about 51 mW) and
clock tree (about 21 mW), and none of it is a repair cell.

Not checked
-----------

- The checkout's build of the candidate's flow, made stage by stage over
  the session, gave a top of 34,459 cells and 150.073 mW, and the clean
  clone of d9850cc, built from nothing, 34,772 cells and 150.245 mW with
  the same placement. Every figure of the candidate here is the clean
  clone's but where a run says otherwise. Which input made the two differ
  after placement was not traced.
- The package's timing of the candidate differs from sign-off by up to
  20.6 ps on two slacks of over 100 ps (in 1.1, all 16 within 1.0 ps). The
  cause was not traced.
- The flat compare's joint-inputs case, which must fail, passed on the
  candidate: counting the inputs of a gate together moved the flat setup
  by only 1.8 ps, under the tolerance of 3.0 ps. The case rests on the
  design's paths and is left as a listed miss.
- The top's sign-off record was renewed afterwards with ``signoff run
  signoff/dnr_top.toml --record --only power`` after a whole tile run in the
  checkout (192.377 mW); no whole run has read it since.
- Noise and crosstalk: neither the flow nor sign-off analyses them, and the
  top's layout no longer carries the layout tool's noise cures.
- The equivalence of the routed top netlist was not proved by the project's
  own run; sign-off's equiv check proves the final netlist against the
  synthesized one in the release runs.
- The SRAMs' power rests on their typical-only views.
- No bench run resets the core in the cycles of a read-back's read (case M8
  of the design review), and the bench is locked.
- The top's control mutant 92 still survives.
