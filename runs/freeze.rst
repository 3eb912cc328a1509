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
