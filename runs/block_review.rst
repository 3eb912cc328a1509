Closure after the block review
==============================

A reading of the signed-off block for its hand-off raised six findings,
F1 to F6 of the design review. This record covers the runs that closed
them; ``flat_timing.rst``, ``worst_paths.rst`` and ``bench_cases.rst`` give
findings F2, F3, F5 and F6 in full.

Die-area goals (F1)
-------------------

The locked limits now hold the frozen outlines as goals on ``die_area_um2``:
the tile at most 3,834 um2 and the top at most 152,883 um2. The outlines did
not change (3,833.7 and 152,882.4 um2), and the goals item passed in the
top's whole run at ad74bc0.

Memories held in test mode (F4)
-------------------------------

This is the only RTL change since the freeze, and its reason is finding F4.
In scan shift the chip and write enables of all 19 SRAMs followed the chain
contents, so every shift read and wrote the memories, and ``test_mode``
reached no logic. The SRAM wrappers (``dnr_sram_256x128``,
``dnr_sram_256x64``) now AND both enables with ``~test_mode``, and
``dnr_weights``, ``dnr_linebuf`` and ``dnr_warp`` pass ``test_mode`` down to
them. The functional SDC holds ``test_mode`` at 0 and the shift SDC at 1, so
the enable paths are timed in the functional mode, and the allowance of
``test_mode`` as an unread input is gone. The tile did not change.

The top's scan shift now counts, in each SRAM model, the clock edges at
which the chip or write enable is high or unknown:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make top-scan``, ``test_mode`` high
     - PASS, 20 chains, ``19 watched, 0 enabled edges, 0 write edges``
   * - ``make top-scan-case-test-mode-low``, which must fail
     - FAIL, ``19 of 19 memories watched, 40597 enabled edges and 47039 write
       edges during the shift``

Top laid out again
------------------

The new netlist changed placement, and the top's first layout ended at
+15.6 ps setup in the flow's final timing, against +26.3 ps at the freeze.
Its worst path ran through a warp blend datapath of 17 gates
(``u_warp.u_blend.far_left_part[7][0]`` to ``row_difference[7][11]``) that
repair had left once it met its 5 ps target. The target was raised to
25 ps, so that repair keeps the margin that the freeze had:

.. list-table::
   :header-rows: 1

   * - Layout
     - Placement
     - Clock tree
     - Global route
     - Final
     - Hold, final
     - Cell area (um2)
   * - frozen (5 ps target)
     - +24.2
     - +8.5
     - +8.2
     - +26.3
     - +8.6
     - 90,864
   * - SRAM enables held, 5 ps target
     - +7.9
     - +5.0
     - +9.2
     - +15.6
     - +8.3
     - 90,791
   * - SRAM enables held, 25 ps target (final)
     - +7.9
     - +3.8
     - +19.9
     - +30.6
     - +7.9
     - 90,651

Setup in ps at SS as the flow reads it, hold the worse of SS and FF. Cell
area is the layout tool's, with tiles and memories. Detailed routing ended
with no violation. The final netlist is equivalent to the RTL (``make
top-equiv``).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - top, ``--only timing``
     - 6d149a0 to ad74bc0 (same layout)
     - PARTIAL, 8 of 8 passed: setup +32.8 ps at SS, hold +7.8 ps at FF,
       shift setup +6.90 ns
   * - top, ``--only bench,gatesim`` with the bench of ``bench_cases.rst``
     - c157087 (same layout)
     - PARTIAL, 2 of 2 passed
   * - top, whole, with ``--record``
     - ad74bc0
     - FAIL on levels alone, 28 passed: the tile's run predated the wrapper
       change, which the tile's design files include. Figures recorded in
       ``signoff.csv``: setup +32.8 ps, hold +7.8 ps, cell area 7,659 um2
       (7,872 at the freeze), 16 exceptions (14 before, the two case
       analyses on ``test_mode``)
   * - ``make signoff`` from a clean clone
     - 7505d82
     - see ``make_signoff.rst``

The top's worst setup path is now the collector's write address into the
output staging memory, and its worst hold path a scan hop in the warp unit
(``worst_paths.rst``).
