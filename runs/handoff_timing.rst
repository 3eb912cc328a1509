Timing of the hand-off package
==============================

The chip team times the block from the package alone, so the package's
constraints must not source the sign-off's procedure ``at_mean_arrival``,
which counts each port budget from the register nearest the mean clock
arrival of the routed level. ``make views`` resolves that reference on each
routed level once for each corner, with that corner's libraries alone loaded
as in a sign-off session, and writes one SDC for each mode and corner
(``dnr_tile_func_ss.sdc`` to ``dnr_top_shift_ff.sdc``). Each SDC names the
register's pin with ``-reference_pin`` and gives the corner's mean in a
comment. The package's parasitics are OpenROAD's extraction of the routed
DEF, with the kit's rules and the platform's via resistance
(``scripts/handoff_spef.tcl``), and the constraints step resolves the
references on the same parasitics.

``make handoff-timing`` then times every level in OpenSTA from the package's
netlist, SPEF, Liberty and SDC and the kit's libraries, one corner and mode
a session: SS, TT and FF in the functional mode, SS and FF in scan shift.
Each session reads the SDC of its own corner and takes the clock gates'
enable condition out of run-time copies of the register libraries.
``make handoff-compare`` holds each slack at SS and FF to the level's
sign-off within the record's tolerance (2% of the 694 ps period, 13.9 ps,
which is tighter than the shift period allows).

Commands::

    make views handoff-timing handoff-compare
    make handoff-case-no-reference

References
----------

The resolved references, from the constraints logs
(``build/handoff_work/LEVEL_MODE_CORNER_sdc.log``), with the register that
sign-off's own session of the same corner named (``timing/MODE/CORNER/sta.tsv``
of each sign-off run). The tile's registers are the same in both modes, and
so are the top's ``pclk`` registers.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Corner
     - Mode
     - Package reference pin
     - Mean (ps)
     - Sign-off's register, if another
   * - ``dnr_tile``
     - ``clk``
     - SS
     - both
     - ``g_lane[10].u_lane.hold[15]$_DFF_P_/CLK``
     - 231.2
     -
   * - ``dnr_tile``
     - ``clk``
     - TT
     - both
     - ``g_lane[10].u_lane.hold[30]$_DFF_P_/CLK``
     - 160.4
     - ``g_lane[1].u_lane.product[10]``
   * - ``dnr_tile``
     - ``clk``
     - FF
     - both
     - ``g_lane[2].u_lane.hold[0]$_DFF_P_/CLK``
     - 121.0
     -
   * - ``dnr_top``
     - ``clk``
     - SS
     - func
     - ``u_warp.u_vectors.g_slot[1].g_block[7].stored[4]$_DFF_P_/CLK``
     - 507.8
     - ``u_warp.u_vectors.g_slot[1].g_block[7].stored[1]``
   * - ``dnr_top``
     - ``clk``
     - SS
     - shift
     - ``u_out.g_entry[1].value[40]$_DFF_P_/CLK``
     - 507.9
     - ``u_warp.u_vectors.g_slot[1].g_block[7].stored[1]``
   * - ``dnr_top``
     - ``clk``
     - TT
     - func
     - ``u_collect.g_tile[9].g_beat[6].slice[5]$_DFF_P_/CLK``
     - 389.1
     - ``u_warp.bank_addr[5][5]``
   * - ``dnr_top``
     - ``clk``
     - TT
     - shift
     - ``u_feed.g_tile[2].act[2]$_DFF_P_/CLK``
     - 389.2
     - ``u_warp.bank_addr[5][5]``
   * - ``dnr_top``
     - ``clk``
     - FF
     - func
     - ``u_out.pix_data[16]$_DFF_P_/CLK``
     - 322.9
     - ``u_collect.g_tile[14].g_beat[5].slice[11]``
   * - ``dnr_top``
     - ``clk``
     - FF
     - shift
     - ``u_feed.g_tile[2].word[52]$_DFF_P_/CLK``
     - 322.9
     - ``u_collect.g_tile[14].g_beat[5].slice[11]``
   * - ``dnr_top``
     - ``pclk``
     - SS
     - both
     - ``u_apb.irq_q$_DFF_P_/CLK``
     - 137.3
     -
   * - ``dnr_top``
     - ``pclk``
     - TT
     - both
     - ``u_cdc.u_readback.readback_word[48]$_DFF_P_/CLK``
     - 98.7
     -
   * - ``dnr_top``
     - ``pclk``
     - FF
     - both
     - ``u_cdc.u_readback.readback_word[97]$_DFF_P_/CLK``
     - 77.9
     -

The top's ``clk`` reaches 8,786 registers within 56.7 ps at SS, so many lie
near the mean, and the package's sessions and sign-off's pick different ones.
The package agrees with sign-off within 0.1 ps on every slack but the top's
functional setup at FF, which it reads 1.8 ps higher.

Result
------

The run is ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
5b85251, the reset mend of the APB slave and the pulse crossings with the
top laid out again, with the two hand-off changes that follow 5b85251
(constraints for each corner, sessions in OpenSTA) then applied to the clone
and ``make views handoff-timing handoff-compare`` run again on its build.
The clean-clone release run of d34b3ef, which carries both changes, gave
the same 16 figures to the tenth. Against the sign-off runs of both levels in the same build, in
ps (``build/handoff_timing/compare.txt``):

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
     - +26.8
     - +26.8
     - -0.0
   * - ``dnr_tile``
     - func
     - SS
     - hold
     - +8.5
     - +8.5
     - +0.0
   * - ``dnr_tile``
     - func
     - FF
     - setup
     - +135.1
     - +135.1
     - +0.0
   * - ``dnr_tile``
     - func
     - FF
     - hold
     - +8.3
     - +8.3
     - -0.0
   * - ``dnr_tile``
     - shift
     - SS
     - setup
     - +7,754.2
     - +7,754.2
     - -0.0
   * - ``dnr_tile``
     - shift
     - SS
     - hold
     - +8.5
     - +8.5
     - +0.0
   * - ``dnr_tile``
     - shift
     - FF
     - setup
     - +7,859.2
     - +7,859.2
     - +0.0
   * - ``dnr_tile``
     - shift
     - FF
     - hold
     - +8.3
     - +8.3
     - -0.0
   * - ``dnr_top``
     - func
     - SS
     - setup
     - +23.6
     - +23.7
     - +0.1
   * - ``dnr_top``
     - func
     - SS
     - hold
     - +21.9
     - +21.9
     - +0.0
   * - ``dnr_top``
     - func
     - FF
     - setup
     - +176.9
     - +178.7
     - +1.8
   * - ``dnr_top``
     - func
     - FF
     - hold
     - +7.4
     - +7.4
     - +0.0
   * - ``dnr_top``
     - shift
     - SS
     - setup
     - +6,928.6
     - +6,928.6
     - +0.0
   * - ``dnr_top``
     - shift
     - SS
     - hold
     - +21.9
     - +21.9
     - +0.0
   * - ``dnr_top``
     - shift
     - FF
     - setup
     - +7,475.9
     - +7,475.9
     - +0.0
   * - ``dnr_top``
     - shift
     - FF
     - hold
     - +7.4
     - +7.4
     - +0.0

All 16 slacks lie within 1.8 ps of sign-off, inside the tolerance of
13.9 ps. Each tile session leaves 108 drivers without parasitics, all of
them cell outputs that drive no load. Each top session leaves 204: 178 such
cell outputs and the 26 APB inputs that the block does not read.

Cause and fix
-------------

The release run itself built the package with one SDC for each mode,
resolved with SS, TT and FF loaded together, and timed it in the router's
own timer. It missed on the tile's shift setup at SS:

.. code-block:: text

   handoff constraints: clk from u_requant_even.bias[23]$_DFF_P_/CLK, mean arrival 231.2 ps at SS, 160.4 ps at TT, 121.0 ps at FF
   dnr_tile  shift  SS  setup      7754.2     7735.5      -18.7  FAIL
   package timing: 15 of 16 slacks within 13.9 ps of sign-off

With all three corners loaded, the tile's reference at SS was
``u_requant_even.bias[23]``, not sign-off's ``g_lane[10].u_lane.hold[15]``.
Constraints for each corner gave the tile sign-off's register at SS, but the
router's timer still read the shift setup 19.1 ps low. OpenSTA, on the same
package and the same constraints, gave sign-off's slacks. The rows that
moved by more than a picosecond, in ps:

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Check
     - Sign-off
     - One SDC a mode, router's timer
     - One SDC a corner, router's timer
     - One SDC a corner, OpenSTA
   * - ``dnr_tile``
     - func
     - SS
     - setup
     - +26.8
     - +19.5
     - +19.1
     - +26.8
   * - ``dnr_tile``
     - shift
     - SS
     - setup
     - +7,754.2
     - +7,735.5
     - +7,735.1
     - +7,754.2
   * - ``dnr_tile``
     - shift
     - FF
     - setup
     - +7,859.2
     - +7,850.3
     - +7,854.5
     - +7,859.2
   * - ``dnr_top``
     - func
     - SS
     - setup
     - +23.6
     - +24.7
     - +23.6
     - +23.7
   * - ``dnr_top``
     - func
     - FF
     - setup
     - +176.9
     - +167.8
     - +170.6
     - +178.7
   * - ``dnr_top``
     - shift
     - SS
     - setup
     - +6,928.6
     - +6,924.1
     - +6,928.5
     - +6,928.6

The comparison fails as it must on constraints without their reference
pins, which count every port delay from the clock port:

.. code-block:: text

   dnr_tile  func   SS  setup        26.8     -200.7     -227.5  FAIL
   dnr_tile  func   SS  hold          8.5     -200.7     -209.2  FAIL
   package timing: 0 of 2 slacks within 13.9 ps of sign-off

The constraints step stops on an SDC that does not source that procedure's
file exactly once, and the package script on a missing view. Both stops were
checked again on the present scripts:

.. code-block:: text

   Error: handoff_sdc.tcl, 22 handoff constraints: /tmp/ho/nohelper.sdc must source the constraints' helper exactly once
   FAIL handoff package: missing or empty /tmp/ho/badbuild/dnr_tile/6_final.gds

Not checked
-----------

The package has been read by OpenSTA only, the timer that sign-off runs
too. No other timer has read the package's SDC. The TT sessions are run but
not compared, since the record holds no TT bound. The package's SPEF is one
file for every corner, as sign-off's extraction is: the kit has one set of
extraction rules. The sign-off run's top verdict failed on its record alone
(716 excepted endpoints against 712 recorded, the four more being the new
APB reset synchronizer stage in the core clock), and the record now holds 716.

Earlier packages
----------------

Release 1.1 resolved one reference for all three corners, the same in both
modes:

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

Its package, timed by the router's timer against the release runs of both
levels on the release 1.1 layouts, with the package built at the same
commit, in ps:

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

In release 1.0 the package carried the layout tool's own extraction, which
read the tile's adder paths about 5 ps slower than sign-off's and the top's
scan-shift setup at SS 11.2 ps lower. On the 1.1 top, whose APB pins stand
together and reach the register decode over a longer wire, that extraction
read the same APB path 16.4 ps slower than sign-off, over the tolerance::

    dnr_top   shift  SS  setup      6779.5     6763.1      -16.4  FAIL
    package timing: 15 of 16 slacks within 13.9 ps of sign-off

Cell by cell along that path the package's delays were up to 2 ps longer
than sign-off's, with the same reference register and clock arrivals. The
layout tool's extraction of the routed database gave the same SPEF with the
platform's via resistance set on the cut layers, so the difference lay in
the extraction itself. OpenROAD's extraction of the routed DEF gave the
sign-off's slack to the tenth of a picosecond, and the package has carried
it since.
