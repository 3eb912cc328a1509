RTL freeze and the frozen layouts
=================================

The last RTL changes came from the first whole sign-off run of the top, and
the outlines were then frozen from the routed areas. Both levels were built
again from synthesis to GDS and signed off whole. You rebuild and judge them
with::

    make tile top top-gds views
    signoff run signoff/dnr_tile.toml
    signoff run signoff/dnr_top.toml
    make flat-timing power-figures

What the run before the freeze found
------------------------------------

The whole run of the top on the layout before the freeze (recorded in
``top_backend.rst``) failed slack on 703 endpoints at SS::

    fail setup/func/SS: -0.50567 ns (at least 0), rst_n to u_out.flight_early[2]$_DFF_P_/D;
      703 of 22772 endpoints miss, by 242.7 ns in all

Synthesis had merged the test-mode reset bypass into the next-state logic of
those registers, so case analysis on ``test_mode`` no longer cut ``rst_n``
from them. The synchronizer's stages are scan flops, so the bypass was
removed and ``test_mode`` now reaches no logic. The same run missed 26.6 ps
from ``m_pix_tready`` to a clock gate in the hub, which now sees each row
end from a register beside the output buffers.

The first layout with the new RTL then missed setup by 182 ps at global
route, with 26,522 ps of TNS. The repair had reached +6.3 ps and was taken
back whole::

    [INFO RSZ-9930] The repair is taken back (WNS 10.108, TNS 0.0, area -1.5%): it cost hold slack.

``rst_n`` took its input delay from the registers' mean clock arrival (about
480 ps at SS) while its bound, ``set_max_delay 694 -ignore_clock_latency``,
counted no capture latency. That left about 214 ps for the wire to the
synchronizer, and the flow's shift-mode hold check on the same path asked
for more delay than that allowed. The reset inputs now take their delay at
the pin, and the flow keeps the shift hold of ``rst_n`` and ``presetn`` with
a 40 ps minimum delay. Flat timing then showed ``presetn`` missing shift
hold by 13.1 ps at FF, which the flow did not yet cover; the last build
covers both resets.

Stages of the frozen layouts
----------------------------

Setup at SS, hold the worse of SS and FF, in ps. Cell area counts standard
cells and taps, without fill.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Setup WNS / TNS
     - Hold
     - Overflow
     - Router violations
     - Cell area (um2)
     - Utilization
   * - tile
     - placement
     - +29.7 / 0
     - +17.5
     -
     -
     - 2,300
     - 65%
   * - tile
     - global routing
     - +13.3 / 0
     - +7.4
     - 0
     -
     - 2,408
     - 68%
   * - tile
     - final
     - +19.0 / 0
     - +5.6
     - 0
     - 0
     - 2,408
     - 68%
   * - top
     - placement
     - +24.2 / 0
     - +16.8
     -
     -
     - 89,707
     - 60%
   * - top
     - clock tree
     - +8.5 / 0
     - +6.0
     -
     -
     - 90,338
     - 61%
   * - top
     - global routing
     - +8.2 / 0
     - +8.5
     - 0
     -
     - 90,827
     - 61%
   * - top
     - final
     - +26.3 / 0
     - +8.6
     - 0
     - 0
     - 90,864
     - 61%

The top's cell area here includes the tile outlines and memories, as the
layout tool reports it. The top's global route still reads 121% of what
detailed routing can fill in its tightest 2.3 um square, on 1.6% of the die,
and detailed routing ends with no violation.

Own checks on the frozen layouts
--------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan (``scripts/check_floorplan.py``, final DEFs)
     - tile 67.6% of 3,564 um2; top 61.7% of 147,293 um2 less the keep-out,
       channels 9.978 and 9.984 um
   * - Flat timing (``make flat-timing``)
     - setup +6.8 ps at SS, hold +16.6 ps at SS and +5.6 ps at FF, both
       modes; clock skew over all 52,128 registers 63.5 ps at SS and
       37.9 ps at FF
   * - Cell mix (``make tile-mix top-mix``)
     - SLVT 20.8% of the tile's 15,614 cells, 14.1% of the top's 54,494,
       19.6% of 304,318 in all; 99.0% and 98.0% of flops gated, 98.8% in
       all
   * - Power figures (``make power-figures``, TT, activity of the bench runs
       on the final netlists)
     - standard cells 153.4 mW at full load (top 17.7, tiles 135.7), idle
       13.5 mW (8.8%), half rate 82.7 mW (53.9%); memories 76.4 mW beside,
       from their typical-only views (an estimate)
   * - Keep-out against the power map (``make power-map``), first form
     - failed: 1,281 mW/mm2 over the 150 um window on the keep-out, 62.7% of
       the tile field's hottest window (2,044 mW/mm2 at 278, 2 um, on the
       south row)
   * - Keep-out against the power map (``make power-map``), slot form
     - passes: 1,281 mW/mm2 on the keep-out, 96.8% of the hottest slot's
       1,323 mW/mm2 (row 3, column 3), rank 6 of 17 slots

The first form of the check set the window on the keep-out, whose slot
holds no cell, against windows centred anywhere in the field, most of them
on a tile of about 8.5 mW. The keep-out takes away about a third of the
power under its own window, so that window reads low wherever it stands. The hottest
of those windows, at the south edge, was also cut by the die's edge to the
south row alone, so that it averaged tiles without their channels.

The check now asks where the keep-out could stand instead. Each of the 16
tile slots is judged on the map as it would be with the keep-out there: its
cells move to the keep-out's slot, spread evenly over it, and the 150 um
window is taken on the slot's centre. The keep-out's own slot is judged on
the map as it is. The six best slots lie within 3% of each other, all in
rows 2 and 3 and columns 1 to 4, next to the hub and the memory band:

.. list-table::
   :header-rows: 1

   * - Slot (row, column)
     - mW/mm2 over 150 um
   * - 3, 3
     - 1,323
   * - 2, 1
     - 1,298
   * - 3, 4
     - 1,297
   * - 3, 2
     - 1,287
   * - 2, 2
     - 1,286
   * - 2, 3 (keep-out)
     - 1,281
   * - 1, 6 (least)
     - 777

The hottest 50 um window of the whole die lies in the memory band on the
west edge (6,554 mW/mm2 at 28, 108 um), from the memories' typical-only
views, so an estimate. The specification puts the keep-out in the tile
field, so the check ranks the field's slots only. A scratch study, not a check,
took each slot's cells out without moving them and spread the map with a
Gaussian in place of the window: the keep-out's slot came first of 17 at
50 um, second at 25 and 100 um and fourth at 200 um, within 94% of the
best slot each time. The check is seen to fail on a report in
which the four tiles at the field's east end draw three times their power
(``make power-map-case-east``: 55.9% of the hottest slot, rank 13).

Sign-off
--------

The tile passed whole twice, at the frozen outline and then with the frozen
RTL and bench (26 checks), and a third time with its own bench added (27
checks with the lock, ``dnr_tile_signoff.txt``). The first whole run of
the frozen top failed two checks, and was stopped once drc, macros, ir,
clocks and routing were all that remained. ``gatesim`` ran into the watchdog in the
resets run on the final netlist from seed 3::

    fail final/test=resets: fails from seed3: BENCH FAIL, after: [  104101.000 ns]
      FAIL in first strip's last m_pix beat held: watchdog: the run reached 150000 cycles

From some random starts the output buffer shows ``tvalid`` in the first
cycles after power-up, before the synchronized reset reaches it. The bench
judged no output there, but its m_pix sink counted the handshake, so it held
the strip's last beat for good. The RTL failed the same way from seeds 38
and 39. The sinks now count only once the reset has taken hold. ``slack``
failed only because every timing item passed while ``dnr_top:slack`` still
stood in ``signoff/pending``.

The second whole run (``dnr_top_signoff.txt``, recorded in ``signoff.csv``)
gives SIGNOFF PASS with 29 checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dnr_tile``
     - ``dnr_top``
   * - Setup, SS
     - +23.9 ps
     - +28.2 ps (func), +6.84 ns (shift)
   * - Hold, FF
     - +5.7 ps
     - +8.5 ps (func and shift)
   * - Clock insertion at SS, skew
     - 229 ps, 23.6 ps
     - 482 ps, 39.0 ps
   * - Static drop
     - 0.38%
     - 0.53%
   * - Power at TT, workload
     - 7.06 mW
     - 261.7 mW with memories and tiles
   * - Coverage, lines and branches
     - 98.2%, 96.2%
     - 99.7%, 99.0%
   * - Router violations, DRC
     - 0, 0
     - 0, 0
