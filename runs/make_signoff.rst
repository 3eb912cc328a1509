make signoff from a fresh clone
===============================

``make signoff`` was run once from a fresh clone of commit f115f23, with an
empty ``build/``, on 4 threads a layout step. It rebuilt both levels from
synthesis to GDS and the hand-off views, ran the sign-off command whole on
the tile and then the top, and then the project's own checks and the cases
that must fail. It ended with every step passed, in 143 minutes:

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
     - Result
   * - Tile and top, synthesis to GDS and views
     - 15
     - 0 router violations at both levels
   * - Sign-off of the tile, whole
     - 16
     - ``SIGNOFF PASS dnr_tile: 26 passed``
   * - Sign-off of the top, whole
     - 80
     - ``SIGNOFF PASS dnr_top: 29 passed``
   * - Flat timing, power, scan shift, reset, cell mix, power map,
       floorplan
     - 38
     - all passed; the three cases that must fail failed

The final DEFs and netlists of both levels are identical, byte for byte, to
those of the frozen layouts of ``freeze.rst``, so every figure of that
record stands: setup +23.9 ps and hold +5.7 ps in the tile, +28.2 ps and
+8.5 ps at the top, flat +6.8 ps at SS and +5.6 ps at FF, standard-cell
power 153.4 mW at full load with idle at 8.8% and half rate at 53.9%, and
the keep-out at 96.8% of the hottest slot. The lock item reads N/A in such
a clone, because the locked limits are compared only in the project's own
checkout; the limits in ``signoff/`` were applied as usual.

The clone's commit predates the tile bench (``tile_bench.rst``), so its
tile mutants still show the three survivors that the bench now catches.

On a replaced machine
---------------------

The build area was lost with the machine it lay on, so ``make signoff`` was
run again from the committed files, at commit 1cbe004, with an empty
``build/``, on 4 threads a layout step, beside a CI run on a clean clone of
the same commit. It ended with every step passed, in 122 minutes:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Tile and top, synthesis to GDS and views
     - 0 router violations at both levels
   * - Sign-off of the tile, whole
     - ``SIGNOFF PASS dnr_tile: 27 passed``, record 18 of 18 figures as
       in ``signoff.csv``
   * - Sign-off of the top, whole
     - ``SIGNOFF PASS dnr_top: 30 passed``, record 23 of 23 figures as in
       ``signoff.csv``
   * - Flat timing, power, scan shift, reset, cell mix, power map,
       floorplan
     - all passed, with the figures above; the three cases that must fail
       failed

The CI clone built final DEFs and netlists that are identical, byte for
byte, to those of this run at both levels, and its ``.ci/run`` ended with
27 checks passed and 0 failed in 34 minutes, with an empty HOME.

After the block review
----------------------

``make signoff`` was run from a clean clone of commit 7505d82, beside the
project's checkout so that the locked limits were compared, with an empty
``build/``, on 4 threads a layout step. The top had been laid out again after
the SRAM wrapper change of finding F4, and its figures recorded at ad74bc0
(``block_review.rst``). The run ended with every step passed, in 114
minutes:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Tile and top, synthesis to GDS and views
     - 0 router violations at both levels; final DEF and netlist of the top
       identical, byte for byte, to those of the project's build
   * - Sign-off of the tile, whole
     - ``SIGNOFF PASS dnr_tile: 28 passed``, lock and goals passed, record
       18 of 18 figures as in ``signoff.csv``
   * - Sign-off of the top, whole
     - ``SIGNOFF PASS dnr_top: 30 passed``, lock, levels and goals passed,
       record 23 of 23 figures as in ``signoff.csv``
   * - Flat timing on the sign-off's netlists and parasitics, and the
       comparison with both levels
     - PASS: +24.0 ps setup at SS and +5.6 ps hold at FF flat, against
       +23.9 and +5.7 ps in the tile and +32.8 and +7.8 ps at the top
       (``flat_timing.rst``)
   * - Power, scan shift, reset, cell mix, power map, floorplan
     - all passed: 153.4 mW at full load, idle 9.0%, half rate 54.0%; 19
       memories idle through the shift; keep-out at 96.7% of the hottest
       slot
   * - Cases that must fail (power window, power map twice, scan shift with
       ``test_mode`` low, flat timing with inputs counted together)
     - all five failed

The CI run on a clean clone of e330ff5, whose checks and layouts are those
of 7505d82, passed 28 checks and failed none in 29 minutes with an empty
HOME, beside the top's whole sign-off run.

