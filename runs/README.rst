Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. Setup slack is at SS with 5% OCV and 21 ps uncertainty, hold the
worse of SS and FF; placement is timed with ideal clocks. The records beside
this file give the causes and fixes.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - first synthesis (``trial_synthesis.rst``)
     - c25d0dc
     - tile
     - synthesis
     -
     -
     -
     -
     -
     - 2,014
   * - square tile placement
     - c25d0dc
     - tile
     - placement
     - +40.9
     - 0
     - +19.5
     -
     -
     - 2,298
   * - top on square tiles (``floorplan.rst``)
     - 60d7944
     - top
     - placement
     - -179.4
     - -4,988
     - +28.9
     -
     -
     -
   * - tile at aspect 1.6 (``floorplan.rst``)
     - 60d7944
     - tile
     - placement
     - +19.2
     - 0
     - +16.3
     -
     -
     - 2,306
   * - tile back end (``tile_backend.rst``)
     - d4ecbf4
     - tile
     - GDS
     - +19.9
     - 0
     - +6.7
     - 0
     - 0
     - 2,431
   * - tile sign-off, whole (``tile_backend.rst``)
     - d4ecbf4
     - tile
     - sign-off: FAIL
     - +23.2
     - 0
     - +6.6
     - 0
     - 0
     - 2,431
   * - top with the finished RTL
     - 5c19588
     - top
     - placement
     - +26.9
     - 0
     - +24.7
     -
     -
     -
   * - tile sign-off, whole, with ``--record``
     - 5b0bcfd
     - tile
     - sign-off: PASS
     - +23.2
     - 0
     - +6.6
     - 0
     - 0
     - 2,411
   * - top back end (``top_backend.rst``)
     - 106ecba
     - top
     - GDS
     - -19.7
     - -32.1
     - +7.6
     - 0
     - 0
     - 8,535
   * - top sign-off timing (slack, electrical, clocks) on an earlier routed database
     - 106ecba
     - top
     - sign-off: FAIL
     - -436.9
     -
     - -21.0 (shift)
     - 0
     - 0
     -
   * - top sign-off, whole, before the freeze (``top_backend.rst``)
     - f7f7198
     - top
     - sign-off: FAIL
     - -505.7
     - -242,700
     - +7.6
     - 0
     - 0
     - 7,958
   * - first top with the frozen RTL (``freeze.rst``)
     - 735859e
     - top
     - global routing, stopped
     - -182.0
     - -26,521.5
     - +2.2
     - 0
     -
     -
   * - frozen tile (``freeze.rst``)
     - e95ea68
     - tile
     - GDS
     - +19.0
     - 0
     - +5.6
     - 0
     - 0
     - 2,408
   * - frozen top (``freeze.rst``)
     - e95ea68
     - top
     - GDS
     - +26.3
     - 0
     - +8.6
     - 0
     - 0
     - 8,473
   * - tile sign-off, whole, frozen (``dnr_tile_signoff.txt``)
     - a2205dc
     - tile
     - sign-off: PASS
     - +23.9
     - 0
     - +5.7
     - 0
     - 0
     - 2,388
   * - top sign-off, whole, frozen (``freeze.rst``)
     - a2205dc
     - top
     - sign-off: FAIL (gatesim, bench fault), stopped before drc
     - +28.2
     - 0
     - +8.5
     - 0
     - 0
     -
   * - top sign-off, whole, frozen, with ``--record`` (``dnr_top_signoff.txt``)
     - e098490
     - top
     - sign-off: PASS
     - +28.2
     - 0
     - +8.5
     - 0
     - 0
     - 7,872
   * - tile function checks with the tile bench (``tile_bench.rst``)
     - d646782
     - tile
     - sign-off, function checks only: PARTIAL, all passed
     -
     -
     -
     -
     -
     -
   * - ``make signoff`` from a fresh clone (``make_signoff.rst``)
     - f115f23
     - tile and top
     - sign-off: PASS at both levels, own checks passed
     - +28.2
     - 0
     - +8.5
     - 0
     - 0
     - 7,872
   * - tile sign-off, whole, with the tile bench (``dnr_tile_signoff.txt``)
     - c9d6a77
     - tile
     - sign-off: PASS
     - +23.9
     - 0
     - +5.7
     - 0
     - 0
     - 2,388
   * - top sign-off with a memory check in the bench (``memory_rule.rst``)
     - 56fbae6
     - top
     - sign-off: FAIL (design: the bench reaches inside), stopped after lvs; the check was taken out
     -
     -
     -
     -
     -
     -
   * - tile sign-off, whole, with ``--record`` and the read-back phase (``dnr_tile_signoff.txt``)
     - a30ed6e
     - tile
     - sign-off: PASS
     - +23.9
     - 0
     - +5.7
     - 0
     - 0
     - 2,388
   * - ``make signoff`` on a replaced machine (``make_signoff.rst``)
     - 1cbe004
     - tile and top
     - sign-off: PASS at both levels, own checks passed
     - +28.2
     - 0
     - +8.5
     - 0
     - 0
     - 7,872
   * - top with the SRAM enables held in test mode, 5 ps repair target (``block_review.rst``)
     - 6d149a0
     - top
     - GDS
     - +15.6
     - 0
     - +8.3
     - 0
     - 0
     -
   * - the same with a 25 ps repair target (``block_review.rst``)
     - ad74bc0
     - top
     - GDS; sign-off timing PASS at +32.8 / +7.8
     - +30.6
     - 0
     - +7.9
     - 0
     - 0
     -
   * - top sign-off, whole, with ``--record`` (``block_review.rst``)
     - ad74bc0
     - top
     - sign-off: FAIL on levels alone (tile run predated the wrapper change)
     - +32.8
     - 0
     - +7.8
     - 0
     - 0
     - 7,659
   * - flat timing against both levels (``flat_timing.rst``)
     - 7505d82
     - tile and top
     - flat compare: PASS, flat within 0.1 ps of the tile
     - +24.0
     - 0
     - +5.6
     -
     -
     -
   * - ``make signoff`` from a clean clone after the block review (``make_signoff.rst``)
     - 7505d82
     - tile and top
     - sign-off: PASS at both levels, flat compare and own checks passed
     - +23.9 / +32.8
     - 0
     - +5.7 / +7.8
     - 0
     - 0
     - 2,388 / 7,659
   * - ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone, first attempt (``release_1.0.rst``)
     - 0245f9e
     - tile and top
     - sign-off: PASS at both levels; power map FAIL, the power figures skipped by a path fault of the Makefile
     - +23.9 / +32.8
     - 0
     - +5.7 / +7.8
     - 0
     - 0
     - 2,388 / 7,659
   * - release runs, ``signoff run --release`` on both levels (``release_1.0.rst``)
     - f54d546
     - tile and top
     - sign-off: PASS at both levels with the release bars
     - +23.9 / +32.8
     - 0
     - +5.7 / +7.8
     - 0
     - 0
     - 2,388 / 7,659
   * - package timing from the hand-off package alone (``handoff_timing.rst``)
     - f54d546
     - tile and top
     - package compare: PASS, 16 slacks within 11.2 ps of sign-off
     - +19.1 / +32.0
     - 0
     - +5.6 / +7.9
     -
     -
     -
   * - ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone (``release_1.0.rst``)
     - f54d546
     - tile and top
     - sign-off: PASS at both levels with the release bars; flat, package and own checks passed
     - +23.9 / +32.8
     - 0
     - +5.7 / +7.8
     - 0
     - 0
     - 2,388 / 7,659
   * - SRAM power by access duty, from the release runs (``memory_power.rst``)
     - f54d546
     - top
     - power model: the 1.0 clock and leakage reproduced, planned SRAMs at 2.55 mW at idle against 7.6 mW
     -
     -
     -
     -
     -
     -
   * - memory clock lead of 55 ps against the driving registers, after the tree (``memory_clock.rst``)
     - 167b48b
     - top
     - clock tree: 58 hold buffers on the memories' inputs, against 538 at 1.0 and 215 at a lead of 45 ps
     - +2.0
     - 0
     - +5.8
     - 
     - 
     - 
   * - first routed top with the memory clock gates and lead (``memory_clock.rst``)
     - 167b48b
     - top
     - sign-off slack, electrical, clocks: PASS; setup under the release's +20 ps; 158 hold buffers on the memories' inputs, against 912
     - +17.9
     - 0
     - +7.9
     - 0
     - 0
     - 7,808
   * - port registers held to 12 ps of the mean at routing, not kept (``memory_clock.rst``)
     - 167b48b
     - top
     - sign-off slack: PASS
     - +18.6
     - 0
     - +5.4
     - 0
     - 0
     - 
   * - timing ECO, one hold buffer off each path under +30 ps (``memory_clock.rst``)
     - d7d1e86
     - top
     - sign-off slack, electrical, clocks: PASS, 17 buffers taken off
     - +28.1
     - 0
     - +7.9
     - 0
     - 0
     - 7,807
   * - package timing with the layout tool's extraction (``handoff_timing.rst``)
     - a1ec2bc
     - tile and top
     - package compare: FAIL, 15 of 16 slacks within 13.9 ps (top shift setup -16.4 ps)
     - +19.1 / +29.7
     - 0
     - +5.6 / +7.9
     - 
     - 
     - 
   * - package timing with OpenROAD's extraction (``handoff_timing.rst``)
     - 034fc10
     - tile and top
     - package compare: PASS, 16 slacks within 1.0 ps of sign-off
     - +24.0 / +29.0
     - 0
     - +5.6 / +8.0
     - 
     - 
     - 
   * - release runs in the checkout, ``signoff run --release`` on both levels (``release_1.1.rst``)
     - a1ec2bc
     - tile and top
     - tile SIGNOFF PASS; top FAIL on the record alone, which held 1.0's power, endpoints and wire length
     - +23.9 / +28.1
     - 0
     - +5.7 / +7.9
     - 0
     - 0
     - 2,388 / 7,807
   * - ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone (``release_1.1.rst``)
     - cff59cd
     - tile and top
     - sign-off: PASS at both levels with the release bars; flat, package and own checks passed
     - +23.9 / +28.1
     - 0
     - +5.7 / +7.9
     - 0
     - 0
     - 2,388 / 7,807
   * - top placement with the placer's own repair off, to GDS (``repair_trials.rst``)
     - 331d32e, one line changed
     - top
     - routed, not signed off: 16,742 design-repair and 6,330 hold buffers
     - +25.3
     - 0
     - +6.9
     - 0
     - 
     - 
   * - tile chain stitched again by clock arrival after the tree, to GDS (``repair_trials.rst``)
     - 331d32e, trial script
     - tile
     - routed, not signed off: about 600 hold buffers on scan inputs, no gain
     - +16.3
     - 0
     - +6.5
     - 0
     - 
     - 
   * - chains of both levels stitched again after the tree, tile chain and hub inputs credited with 20 ps of hold (``release_1.2.rst``)
     - 1c69c38
     - tile
     - routed: 320 hold buffers against 915
     - +20.3
     - 0
     - +8.3
     - 0
     - 0
     - 
   * - top without the layout tool's noise cures, scan enable tree, tiles balanced after routing (``release_1.2.rst``)
     - 7bbcc1b
     - top
     - routed: 4,474 design-repair and 2,993 hold buffers, 34,772 cells without taps
     - +29.4
     - 0
     - +9.4
     - 0
     - 0
     - 6,007
   * - tile chain inputs credited with 30 ps of hold, top rebuilt on its views (``release_1.2.rst``)
     - trial on c8144ee
     - tile and top
     - routed, dropped: tile 266 hold buffers, but top setup +13.6 and hold +3.9 after the ECO
     - +13.6
     - 0
     - +3.9
     - 0
     - 0
     - 
   * - tile clock tree of BUFx12f, BUFx6f and BUFx4f only (``release_1.2.rst``)
     - trial on c8144ee
     - tile
     - routed, dropped: 272 clock buffers against 236, tiles' power +2.3 mW on the same activity
     - +17.1
     - 0
     - +6.9
     - 0
     - 0
     - 
   * - sign-off with --record on both levels (``release_1.2.rst``)
     - 7bbcc1b
     - tile and top
     - PARTIAL, the 7 checks run passed
     - +26.8 / +30.0
     - 0
     - +7.4 / +9.4
     - 0
     - 0
     - 2,350 / 6,007
   * - ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone, first attempt (``release_1.2.rst``)
     - 00d067e
     - tile and top
     - tile PASS; top FAIL on port-register skew at SS, 35.0 ps against 34.7
     - +26.8 / +30.0
     - 0
     - +7.4 / +9.4
     - 0
     - 0
     - 2,350 / 6,007
   * - ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone (``release_1.2.rst``)
     - d9850cc
     - tile and top
     - tile PASS; top FAIL on the record alone, whose power figure was written without the tile's results; package timing 14 of 16 within 13.9 ps; the joint-inputs case passed where it must fail
     - +26.8 / +17.9
     - 0
     - +7.4 / +7.3
     - 0
     - 0
     - 2,350 / 6,060
   * - strip and frame cycles from the phase schedule, against the RTL (``throughput.rst``)
     - f156e7a, with ``tests/throughput_tb.sv`` and the scripts of this record
     - top (RTL)
     - schedule and RTL simulation: a 1,024 x 1,024 frame in 44,337,848 cycles against the detector's 41,943,040, throughput missed; every output row of the RTL at the schedule's cycle
     -
     -
     -
     -
     -
     -
   * - bench runs ``reset_events`` and ``apb_reset`` on the RTL before and after the reset mend (``reset_mend.rst``)
     - 70319a6, and a87cb2e
     - top (RTL)
     - before: BENCH FAIL in both (``DONE`` lost in 6 of 6 strips, ``FRAMING`` in 8 of 9, 52 APB accesses completed at the fourth edge after ``presetn`` fell); after: BENCH PASS
     -
     -
     -
     -
     -
     -
   * - reset start check of the RTL, and its case without the reset of the hidden-state framing flag (``reset_start.rst``)
     - d16b419
     - top (RTL)
     - PASS in 9 of 9 runs; the case FAIL in its four-state run and in random start 8 of 8
     -
     -
     -
     -
     -
     -
   * - ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone, top laid out for the reset mend (``reset_mend.rst``)
     - 5b85251
     - tile and top
     - tile PASS; top FAIL on the record alone (excepted endpoints 716 against 712); package timing 15 of 16 within 13.9 ps
     - +26.8 / +23.6
     - 0
     - +7.4 / +7.4
     - 0
     - 0
     - 2,350 / 6,076
   * - package timing with constraints for each corner, in OpenSTA, on that build (``handoff_timing.rst``)
     - 77b4eab and 13e84e2 on 5b85251
     - tile and top
     - 16 of 16 slacks within 1.8 ps of sign-off
     - +26.8 / +23.7
     - 0
     - +7.4 / +7.4
     -
     -
     -
   * - ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone, release 1.2 (``reset_mend.rst``, ``release_1.2.txt``)
     - d34b3ef
     - tile and top
     - tile PASS, top PASS, every own step passed; package timing 16 of 16 within 1.8 ps
     - +26.8 / +23.6
     - 0
     - +7.4 / +7.4
     - 0
     - 0
     - 2,350 / 6,076
   * - bench run ``held_framing`` on the RTL before and after the port framing check (``framing_mend.rst``)
     - 48c10ff (RTL of e93819f), and bac14e3
     - top (RTL)
     - before: BENCH FAIL, ``FRAMING`` lost in 6 of 6 core resets with the faulty word held in an input buffer; after: BENCH PASS
     -
     -
     -
     -
     -
     -
   * - ``make signoff``, top laid out for the port framing check (``framing_mend.rst``)
     - bac14e3
     - tile and top
     - tile PASS; top electrical FAIL, 7 pins of the ``test_mode`` inverter's net over the slew limit (0.331 ns against 0.32); stopped
     - +26.8 /
     - 0
     - +7.4 /
     -
     -
     -
   * - sign-off of the top laid out with design rules repaired with ``test_mode`` free (``framing_mend.rst``, ``framing_mend.txt``)
     - 974ee6f
     - tile and top
     - tile PASS, top PASS; top hold +1.4 ps under the releases' +5 ps
     - +26.8 / +26.4
     - 0
     - +7.4 / +1.4
     - 0
     - 0
     - 2,350 / 6,011
