Release 1.1
===========

Release 1.1 is commit cff59cd. It clocks each SRAM through a clock gate of
its own, enabled only in cycles in which the SRAM is selected, places each
SRAM's clock ahead of the registers that drive it, takes surplus hold
buffers off near-critical port inputs in a timing ECO stage, and places
each interface's pins as one group in bit order. The tile is unchanged,
and its layout is byte for byte that of release 1.0.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
     - Time
   * - ``signoff run signoff/dnr_tile.toml --release -j 8`` in the checkout
       with its build
     - a1ec2bc
     - SIGNOFF PASS, 28 passed, release bars applied
     - 8 min
   * - ``signoff run signoff/dnr_top.toml --release -j 8``, after the tile
     - a1ec2bc
     - SIGNOFF FAIL on the record alone, 29 passed: ``runs/signoff.csv``
       still held 1.0's power (261.8 mW against 195.3 mW), timed endpoints
       and wire length
     - 47 min
   * - ``signoff run signoff/dnr_top.toml --record --only
       size,placement,routing,slack,power,exceptions,constrained -j 8``
     - 034fc10
     - 7 passed, 13 figures of the top written to ``runs/signoff.csv``
     - 30 min
   * - ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone beside the
       checkout (``dnr_tile_release.txt``, ``dnr_top_release.txt``)
     - cff59cd
     - every step passed: SIGNOFF PASS at both levels with the release
       bars (28 and 30 passed), flat compare, power, scan, reset, cell mix,
       power map, package timing (16 of 16 within 1.0 ps) and floorplan
       checks, and the six cases that must fail failed
     - 76 min
   * - ``.ci/run`` on a clean clone with an empty HOME
     - a1ec2bc, cff59cd
     - checks 31 passed, 0 failed, in 1,315 s; at cff59cd, beside the clean clone, 31 passed, 0 failed, in 1,497 s
     - 22 and 25 min

Release 1.0 against release 1.1
-------------------------------

Both columns come from the release runs, 1.0 at f54d546
(``release_1.0.rst``) and 1.1 at cff59cd. Power is at TT over the bench's
windows (``make power-figures``), setup at SS and hold at FF from sign-off,
and hold buffers from ``make memory-timing`` on each routed top.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Standard cells, full load (mW)
     - 153.4
     - 153.8
   * - Standard cells, idle (mW, share of full load)
     - 13.8 (9.0%)
     - 13.8 (9.0%)
   * - Standard cells, half rate (mW, share of full load)
     - 82.9 (54.0%)
     - 83.1 (54.1%)
   * - SRAMs, full load (mW, estimate)
     - 76.4
     - 11.0
   * - SRAMs, idle (mW, estimate)
     - 76.1
     - 2.4
   * - SRAMs, half rate (mW, estimate)
     - 76.2
     - 6.6
   * - Block, full load, idle, half rate (mW)
     - 229.8, 89.9, 159.2
     - 164.7, 16.3, 89.8
   * - SRAM duty, workload (cycles with ``ce_in`` asserted)
     - 0.21% (warp banks) to 40.86% (weight bank 0)
     - the same, cycle for cycle
   * - SRAM clock pin toggles in the idle window (each SRAM)
     - 4,000
     - 0
   * - SRAM clock pin toggles in the workload window
     - 30,480 each
     - 64 to 12,453, twice the cycles with ``ce_in`` asserted
   * - Hold buffers on the SRAMs' inputs
     - 912
     - 158
   * - Hold buffers in the top
     - 5,632
     - 5,342
   * - Routed cells without taps, top
     - 52,522
     - 53,876
   * - Routed cells without taps, whole design
     - 302,346
     - 303,700
   * - Top: design repair, setup repair, hold repair, clock tree cells
     - 19,782, 632, 5,632, 1,052
     - 20,108, 2,646, 5,342, 1,181
   * - Top cell area (um2, cells without taps)
     - 7,659.4
     - 7,807.1
   * - Top routed utilization
     - 61.5%
     - 61.6%
   * - ``dnr_tile`` setup at SS, hold at FF (ps)
     - +23.9, +5.7
     - +23.9, +5.7
   * - ``dnr_top`` setup at SS, hold at FF (ps)
     - +32.8, +7.8
     - +28.1, +7.9
   * - ``dnr_top`` scan shift setup at SS (ps)
     - +6,903.6
     - +6,779.5
   * - Flat setup at SS, hold at FF (ps)
     - +24.0, +5.6
     - +24.0, +5.6
   * - Weight-chain hop from tile 8 to tile 9, flat setup at SS, hold at FF (ps)
     - +178.5, +98.8
     - +142.5, +96.2
   * - Port-register skew of ``clk`` at the top, SS (ps)
     - 26.2
     - 21.0
   * - Package timing against sign-off, largest difference (ps)
     - 11.2
     - 1.0
   * - Static drop, top
     - 0.51%
     - 0.56%
   * - APB port on the north edge
     - 160.2 um, pins 31 to 18 of the write data 126 um from the rest
     - 8.64 um, one group in bit order

The SRAM duty is the same in both releases, because the function did not
change: ``scripts/memory_power.py`` reads the same cycle counts with
``ce_in`` asserted from the 1.1 activity as from 1.0's. Its model of the
1.0 power, which charges every clock pin on every edge, fails its own split
check on the 1.1 activity, as it must, since the clock pins now toggle only
in selected cycles. The measured 1.1 SRAM figures lie under the plan of
``memory_power.rst`` (2.55, 7.50 and 12.44 mW), which also counts the
energy of the address and data pins that the power session books as
switching on the read-data nets instead.

The layouts of a1ec2bc, 034fc10 and cff59cd are the same: the commits
between them change the package's extraction, the recorded figures and the
documents, none of the flow. The clean clone's final DEF and GDS of both
levels are byte for byte those of the checkout, and the tile's are those of
release 1.0.

The tiles' own flops now come about 31 ps after the top's registers at SS on
sign-off's extraction, against about 10 ps in 1.0; the flow's balance step
read +17 ps on its own extraction. The weight-chain hop around the keep-out
lost 36 ps of setup at SS and keeps +142.5 ps flat. The causes of both moves
were not traced.

Not checked
-----------

- The SRAMs' power rests on their typical-only views, and the power session
  books the bus pins' energy as switching on the read-data nets.
- No bench run resets the core in the cycles of a read-back's read (case M8
  of the design review), and the bench is locked for this release.
- The top's control mutant 92 (warp bank 4's chip enable stuck at 1) still
  survives; with the clock gates it also keeps that bank's clock running,
  which changes power alone.
