Release 1.0
===========

Release 1.0 is commit f54d546. It builds both levels from synthesis to GDS,
signs them off with the release bars, and builds the hand-off package
(``make views``) with its timing record. Its RTL, constraints and layout
scripts are those of 7505d82, whose ``make signoff`` gave the README's
figures, and the later commits add the package, its scripts and the notes.
The top's abstract changed too: it no longer obstructs M8, M9 and the
keep-out, which sign-off does not read.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
     - Time
   * - ``signoff run signoff/dnr_tile.toml --release -j 8`` in the checkout
       with its build (``dnr_tile_release.txt``)
     - f54d546
     - SIGNOFF PASS, 28 passed, release bars applied
     - 9 min
   * - ``signoff run signoff/dnr_top.toml --release -j 8``, after the tile
       (``dnr_top_release.txt``)
     - f54d546
     - SIGNOFF PASS, 30 passed, release bars applied
     - 52 min
   * - ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone beside the
       checkout, at the same time as the two runs above
     - f54d546
     - every step passed: SIGNOFF PASS at both levels with the release
       bars, flat compare, power, scan, reset, cell mix, power map, package
       timing and floorplan checks, and the six cases that must fail failed
     - 81 min
   * - the same three runs, first attempt
     - 0245f9e
     - both release runs PASS; ``make signoff`` failed the power map
     - 10, 57 and 86 min

The first attempt at 0245f9e passed every sign-off, package and own check but
one. ``make signoff`` named the power figures by a path relative to the build
folder, which a clean clone creates during the run, and the make below it
resolved that folder to an absolute path, found no rule and skipped the
figures::

    make[1]: *** No rule to make target 'build/power/figures.txt'.
    FAIL power map: [Errno 2] No such file or directory: '/work/rel/build/power/workload_cells.rpt'

``make signoff`` now calls the phony target ``power-figures-current``, which
resolves the path in the make that builds the figures. Nothing else changed
between the two attempts but the package's file names in the integration
notes.

README against the rebuild
--------------------------

The README's figures come from ``make signoff`` at 7505d82. The rebuilt
column is the clean clone's ``make signoff`` at f54d546.

.. list-table::
   :header-rows: 1

   * - Figure
     - README
     - Rebuilt
     - Difference
   * - ``dnr_tile`` verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed, release bars
     - none
   * - ``dnr_top`` verdict
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed, release bars
     - none
   * - Tile setup at SS, hold at FF (ps)
     - +23.9, +5.7
     - +23.9, +5.7
     - 0
   * - Top setup at SS, hold at FF (ps)
     - +32.8, +7.8
     - +32.8, +7.8
     - 0
   * - Shift setup at SS, tile and top (ps)
     - +7,727.9, +6,903.6
     - +7,727.9, +6,903.6
     - 0
   * - Flat setup at SS, hold at FF (ps)
     - +24.0, +5.6
     - +24.0, +5.6
     - 0
   * - Port-register skew, top and tile (ps)
     - 26.2, 14.7
     - 26.2, 14.7
     - 0
   * - Static drop, tile and top
     - 0.38%, 0.51%
     - 0.38%, 0.51%
     - 0
   * - Standard-cell power at TT: full, idle, half rate (mW)
     - 153.4, 13.8, 82.9
     - 153.4, 13.8, 82.9
     - 0
   * - Idle and half-rate shares
     - 9.0%, 54.0%
     - 9.0%, 54.0%
     - 0
   * - SRAMs at full load, estimate (mW)
     - 76.4
     - 76.4
     - 0
   * - SLVT: tile, top, in all
     - 20.8%, 19.4%, 20.5%
     - 20.8%, 19.4%, 20.5%
     - 0
   * - Flops behind clock gates: tile, top, in all
     - 99.0%, 98.0%, 98.8%
     - 99.0%, 98.0%, 98.8%
     - 0
   * - Cells synthesized: tile, top
     - 13,687, 25,667
     - 13,687, 25,667
     - 0
   * - Cells routed: tile, top, in all
     - 15,614, 52,522, 302,346
     - 15,614, 52,522, 302,346
     - 0
   * - Utilization: tile, top
     - 67.6%, 61.5%
     - 67.6%, 61.5%
     - 0
   * - Channels: columns, rows (um)
     - 9.978, 9.984
     - 9.978, 9.984
     - 0
   * - Keep-out against the hottest tile slot
     - 96.7%, rank 6 of 17
     - 96.7%, rank 6 of 17
     - 0
   * - Throughput (cycles a pixel)
     - 39.69
     - 39.69
     - 0
   * - Top coverage: lines, branches
     - 99.7%, 99.0%
     - 99.7%, 99.0%
     - 0
   * - Top mutants: all, control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - 0
   * - Tile coverage: lines, branches
     - 100%, 100%
     - 98.2%, 96.2%
     - the release bars count the top bench alone
   * - Tile mutants: all, control
     - 30 of 30, 20 of 20
     - 30 of 30, 17 of 20
     - the release bars count the top bench alone
   * - Scan shift through 20 chains
     - 65,643 bits, 0 mismatches
     - 65,643 bits, 0 mismatches
     - 0
   * - Package slack against sign-off
     - not in the README before
     - 16 of 16 within 11.2 ps
     - new

The final DEF and GDS of both levels are identical, byte for byte, to those
of the checkout, which equal the clean clone of 7505d82. The release bars do
not count the tile's own bench (``tb/dnr_tile_tb.sv``), so the tile's
coverage and control mutants at release are those of the top bench alone, as
``tile_bench.rst`` expected, and meet the limits (90% and 70%). The three
survivors (99, 100, 110) are the ones that the tile bench catches.

The package of the clean clone names commit f54d546 in its manifest, and its
timing gave the same 16 slacks as the checkout's (``handoff_timing.rst``).

Not checked
-----------

The release runs and the clean clone ran side by side on this machine, so
their times are longer than alone. The package was timed by the router's
timer only.
