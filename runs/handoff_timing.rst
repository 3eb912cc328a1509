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

The resolved references, the same in both modes:

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Reference pin
     - Mean arrival SS / TT / FF (ps)
   * - ``dnr_tile``
     - ``clk``
     - ``g_lane[4].u_lane.acc[9]$_DFF_P_/CLK``
     - 232.3 / 160.8 / 121.1
   * - ``dnr_top``
     - ``clk``
     - ``u_feed.g_tile[3].word[94]$_DFF_P_/CLK``
     - 470.7 / 357.5 / 294.4
   * - ``dnr_top``
     - ``pclk``
     - ``u_apb.strip_narrow$_DFFE_PP_/CLK``
     - 136.1 / 97.4 / 76.5

Result
------

Against the release runs of both levels at f54d546 (``release_1.0.rst``),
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
     - 23.9
     - 19.1
     - -4.8
   * - ``dnr_tile``
     - func
     - SS
     - hold
     - 16.8
     - 16.6
     - -0.2
   * - ``dnr_tile``
     - func
     - FF
     - setup
     - 134.9
     - 134.6
     - -0.3
   * - ``dnr_tile``
     - func
     - FF
     - hold
     - 5.7
     - 5.6
     - -0.1
   * - ``dnr_tile``
     - shift
     - SS
     - setup
     - 7727.9
     - 7724.5
     - -3.4
   * - ``dnr_tile``
     - shift
     - SS
     - hold
     - 16.8
     - 16.6
     - -0.2
   * - ``dnr_tile``
     - shift
     - FF
     - setup
     - 7850.9
     - 7849.8
     - -1.1
   * - ``dnr_tile``
     - shift
     - FF
     - hold
     - 5.7
     - 5.6
     - -0.1
   * - ``dnr_top``
     - func
     - SS
     - setup
     - 32.8
     - 32.0
     - -0.8
   * - ``dnr_top``
     - func
     - SS
     - hold
     - 20.7
     - 20.7
     - +0.0
   * - ``dnr_top``
     - func
     - FF
     - setup
     - 167.4
     - 169.3
     - +1.9
   * - ``dnr_top``
     - func
     - FF
     - hold
     - 7.8
     - 7.9
     - +0.1
   * - ``dnr_top``
     - shift
     - SS
     - setup
     - 6903.6
     - 6892.4
     - -11.2
   * - ``dnr_top``
     - shift
     - SS
     - hold
     - 20.7
     - 20.7
     - +0.0
   * - ``dnr_top``
     - shift
     - FF
     - setup
     - 7463.1
     - 7458.9
     - -4.2
   * - ``dnr_top``
     - shift
     - FF
     - hold
     - 7.8
     - 7.9
     - +0.1

All 16 slacks lie within the tolerance of 13.9 ps.

The package's SPEF is the flow's own extraction, which reads the tile's
adder paths about 5 ps slower than the sign-off's, so the tile's setup at
SS lies 4.8 ps below sign-off. The top's shift setup at SS differs by
11.2 ps, on a path with 6.9 ns to spare. Every other slack lies within
1.9 ps. Each tile session leaves 108 drivers without parasitics and each top
session 160, all of them cell outputs that drive no load.

The comparison fails as it must on constraints without their reference
pins, which count every port delay from the clock port::

    dnr_tile  func   SS  setup        23.9     -191.8     -215.7  FAIL
    dnr_tile  func   SS  hold         16.8     -190.8     -207.6  FAIL
    package timing: 0 of 2 slacks within 13.9 ps of sign-off

The constraints step stops on an SDC that does not source the helper
exactly once, and the package script on a missing view::

    Error: handoff_sdc.tcl, 22 handoff constraints: /tmp/ho/nohelper.sdc must source the constraints' helper exactly once
    FAIL handoff package: missing or empty /tmp/ho/badbuild/dnr_tile/6_final.gds

Not checked
-----------

The package was timed by the router's timer, with inputs taken one by one as
in the sign-off's. No other timer has read the package's SDC.
