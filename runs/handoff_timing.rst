Timing of the hand-off package
==============================

The chip team times the block from the package alone, so the package's
constraints must not source the sign-off's helper (``at_mean_arrival``),
which counts each port budget from the register nearest the mean clock
arrival of the routed level. ``make views`` now resolves that reference on
each routed level with SS, TT and FF loaded, and writes each mode's SDC with
the register's pin named by ``-reference_pin`` and the means at each corner
in a comment. ``make handoff-timing`` then times every level from the
package's netlist, SPEF, Liberty and SDC and the kit's libraries, one corner
and mode a session, and ``make handoff-compare`` holds each slack to the
level's sign-off within the record's tolerance (2% of the 694 ps period,
13.9 ps, which is tighter than the shift period allows).

Commands::

    make views handoff-timing handoff-compare
    make handoff-case-no-reference

The resolved references of release 1.1, the same in both modes:

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Reference pin
     - Mean arrival SS / TT / FF (ps)
   * - ``dnr_tile``
     - ``clk``
     - ``u_params.g_set[0].scale_high[15]$_DFF_P_/CLK``
     - 228.8 / 158.7 / 119.7
   * - ``dnr_top``
     - ``clk``
     - ``u_warp.u_vectors.g_slot[0].g_block[5].stored[6]$_DFF_P_/CLK``
     - 484.4 / 365.7 / 299.7
   * - ``dnr_top``
     - ``pclk``
     - ``u_apb.strip_height[6]$_DFFE_PP_/CLK``
     - 187.2 / 139.5 / 112.9

Result
------

Against the release runs of both levels on the release 1.1 layouts,
with the package built at the same commit, in ps:

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Check
     - Sign-off
     - Package
     - Difference
   * - ``dnr_tile``
     - func
     - SS
     - setup
     - +23.9
     - +24.0
     - +0.1
   * - ``dnr_tile``
     - func
     - SS
     - hold
     - +16.8
     - +16.8
     - +0.0
   * - ``dnr_tile``
     - func
     - FF
     - setup
     - +134.9
     - +134.9
     - -0.0
   * - ``dnr_tile``
     - func
     - FF
     - hold
     - +5.7
     - +5.6
     - -0.1
   * - ``dnr_tile``
     - shift
     - SS
     - setup
     - +7,727.9
     - +7,728.9
     - +1.0
   * - ``dnr_tile``
     - shift
     - SS
     - hold
     - +16.8
     - +16.8
     - +0.0
   * - ``dnr_tile``
     - shift
     - FF
     - setup
     - +7,850.9
     - +7,850.9
     - -0.0
   * - ``dnr_tile``
     - shift
     - FF
     - hold
     - +5.7
     - +5.6
     - -0.1
   * - ``dnr_top``
     - func
     - SS
     - setup
     - +28.1
     - +29.0
     - +0.9
   * - ``dnr_top``
     - func
     - SS
     - hold
     - +21.8
     - +21.8
     - -0.0
   * - ``dnr_top``
     - func
     - FF
     - setup
     - +181.6
     - +180.7
     - -0.9
   * - ``dnr_top``
     - func
     - FF
     - hold
     - +7.9
     - +8.0
     - +0.1
   * - ``dnr_top``
     - shift
     - SS
     - setup
     - +6,779.5
     - +6,779.5
     - -0.0
   * - ``dnr_top``
     - shift
     - SS
     - hold
     - +21.8
     - +21.8
     - -0.0
   * - ``dnr_top``
     - shift
     - FF
     - setup
     - +7,394.4
     - +7,395.2
     - +0.8
   * - ``dnr_top``
     - shift
     - FF
     - hold
     - +7.9
     - +8.0
     - +0.1

All 16 slacks lie within 1.0 ps of sign-off, inside the tolerance of
13.9 ps. Each tile session leaves 108 drivers without parasitics and each top
session 289, all of them cell outputs that drive no load.

In release 1.0 the package carried the layout tool's own extraction, which
read the tile's adder paths about 5 ps slower than sign-off's and the top's
scan-shift setup at SS 11.2 ps lower. On the 1.1 top, whose APB pins now
stand together and reach the register decode over a longer wire, that
extraction read the same APB path 16.4 ps slower than sign-off, over the
tolerance::

    dnr_top   shift  SS  setup      6779.5     6763.1      -16.4  FAIL
    package timing: 15 of 16 slacks within 13.9 ps of sign-off

Cell by cell along that path the package's delays were up to 2 ps longer
than sign-off's, with the same reference register and clock arrivals. The
layout tool's extraction of the routed database gave the same SPEF with the
platform's via resistance set on the cut layers, so the difference lies in
the extraction itself. OpenROAD's extraction of the routed DEF, with the
kit's rules and the platform's via resistance
(``scripts/handoff_spef.tcl``), gave the sign-off's slack to the tenth of a
picosecond, and the package now carries it. The constraints step resolves
the references on the same parasitics.

The comparison fails as it must on constraints without their reference
pins, which count every port delay from the clock port::

    dnr_tile  func   SS  setup        23.9     -184.4     -208.3  FAIL
    dnr_tile  func   SS  hold         16.8     -188.6     -205.4  FAIL
    package timing: 0 of 2 slacks within 13.9 ps of sign-off

The constraints step stops on an SDC that does not source the helper
exactly once, and the package script on a missing view::

    Error: handoff_sdc.tcl, 22 handoff constraints: /tmp/ho/nohelper.sdc must source the constraints' helper exactly once
    FAIL handoff package: missing or empty /tmp/ho/badbuild/dnr_tile/6_final.gds

Not checked
-----------

The package was timed by the router's timer, with inputs taken one by one as
in the sign-off's. No other timer has read the package's SDC. The package's
SPEF is one file for every corner, as sign-off's extraction is: the kit has
one set of extraction rules.
