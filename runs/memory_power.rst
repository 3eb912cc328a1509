SRAM power by access duty
=========================

Every SRAM macro's clock pin (``clk``) hangs on the core clock tree, and
both Liberty views charge 1.345 pJ on each rising and each falling edge of
it, whether or not ``ce_in`` is asserted. At the 0.694 ns period that is
3.876 mW a macro and 73.65 mW for all 19, beside 2.45 mW of leakage. The
release 1.0 figures therefore show the SRAMs at 76.1 to 76.4 mW at every
load, idle included.

The next release places an ``ICGx1_ASAP7_75t_R`` in front of each macro's
clock pin. Its enable is the macro's ``ce_in`` term (``ce`` with test mode
low), so the macro is clocked only in the cycles in which it is selected,
and never in test mode. This record derives the planned power from the
release runs.

Runs
----

The inputs are release 1.0's build at f54d546: the routed top netlist and
the power folder of ``make power-figures`` (the SAIF of each bench run over
its window, ``windows.txt``, ``figures.txt`` and each run's cells report).
They were read from a copy of that build folder, named ``REL`` below; its
netlist has the hash that ``netlists.sha256`` gives for the activity. The
Liberty views are the kit's typical SRAM views and its TT RVT sequential
library::

    NLDM=$FLOW_HOME/platforms/asap7/lib/NLDM
    python3 scripts/memory_power.py --netlist REL/dnr_top/6_final.v \
        --activity REL/power/activity --power REL/power \
        --memory-lib $NLDM/fakeram_256x128.lib $NLDM/fakeram_256x64.lib \
        --gate-lib $NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib \
        --out memory_power_tables.rst

The script finds each macro's nets by its connections in the netlist, reads
them in the top's scope of each SAIF (``TOP/dnr_top_tb/dut``), and checks
each ``ce_in`` net against the macro's own pin record in the same file. It
stops on a missing net, run, window or report line. All 19 macros were
found in all three runs, in about 6 s::

    memory power: workload: 10576.560 ns, 15240.0 cycles, 1855 of 1855 nets found
    memory power: idle: 1387.701 ns, 1999.6 cycles, 1855 of 1855 nets found
    memory power: halfrate: 7106.560 ns, 10240.0 cycles, 1855 of 1855 nets found
    PASS idle 2.551 mW against 7.600 mW
    memory power: passed

Clock energy
------------

Both masters carry the same clock pin energy and leakage.

.. list-table:: Clock pin energy and leakage at TT, clocked every cycle at 0.694 ns
   :header-rows: 1

   * - Group
     - Master
     - Macros
     - Rise (pJ)
     - Fall (pJ)
     - Cycle (pJ)
     - Macro (mW)
     - Group (mW)
     - Leakage, macro (uW)
     - Leakage, group (mW)
   * - Weight memory
     - ``fakeram_256x128``
     - 3
     - 1.345
     - 1.345
     - 2.690
     - 3.876
     - 11.628
     - 128.9
     - 0.387
   * - L2 and L4 rings
     - ``fakeram_256x128``
     - 3
     - 1.345
     - 1.345
     - 2.690
     - 3.876
     - 11.628
     - 128.9
     - 0.387
   * - L3 and L5 rings
     - ``fakeram_256x128``
     - 3
     - 1.345
     - 1.345
     - 2.690
     - 3.876
     - 11.628
     - 128.9
     - 0.387
   * - Pixel ring
     - ``fakeram_256x128``
     - 1
     - 1.345
     - 1.345
     - 2.690
     - 3.876
     - 3.876
     - 128.9
     - 0.129
   * - Output staging
     - ``fakeram_256x128``
     - 1
     - 1.345
     - 1.345
     - 2.690
     - 3.876
     - 3.876
     - 128.9
     - 0.129
   * - Warp window
     - ``fakeram_256x64``
     - 8
     - 1.345
     - 1.345
     - 2.690
     - 3.876
     - 31.009
     - 128.9
     - 1.031
   * - All
     - 
     - 19
     - 
     - 
     - 
     - 
     - 73.646
     - 
     - 2.449

Access duty
-----------

The duty is the time with ``ce_in`` high over the window, and the cycle
count in parentheses is that time over 0.694 ns. No ``ce_in`` spent any time
unknown in any window, and the clock pin of every macro toggled twice a
cycle in every window. The idle run asserts no ``ce_in`` at all.

.. list-table:: Share of cycles with ce_in asserted (cycles), and toggles of ce_in
   :header-rows: 1

   * - Memory
     - Group
     - Duty, workload (%)
     - Duty, idle (%)
     - Duty, halfrate (%)
     - Toggles, workload
     - Toggles, idle
     - Toggles, halfrate
   * - ``u_weights.g_bank[0]``
     - Weight memory
     - 40.86 (6227)
     - 0.00 (0)
     - 20.21 (2070)
     - 87
     - 0
     - 39
   * - ``u_weights.g_bank[1]``
     - Weight memory
     - 40.31 (6144)
     - 0.00 (0)
     - 20.00 (2048)
     - 102
     - 0
     - 34
   * - ``u_weights.g_bank[2]``
     - Weight memory
     - 14.51 (2211)
     - 0.00 (0)
     - 7.21 (738)
     - 88
     - 0
     - 30
   * - ``u_linebuf.g_bank[0]``
     - L2 and L4 rings
     - 20.83 (3175)
     - 0.00 (0)
     - 8.71 (892)
     - 98
     - 0
     - 22
   * - ``u_linebuf.g_bank[1]``
     - L2 and L4 rings
     - 17.56 (2676)
     - 0.00 (0)
     - 10.33 (1058)
     - 128
     - 0
     - 49
   * - ``u_linebuf.g_bank[2]``
     - L2 and L4 rings
     - 16.72 (2548)
     - 0.00 (0)
     - 8.71 (892)
     - 90
     - 0
     - 36
   * - ``u_linebuf.g_bank[3]``
     - L3 and L5 rings
     - 16.73 (2549)
     - 0.00 (0)
     - 8.71 (892)
     - 91
     - 0
     - 34
   * - ``u_linebuf.g_bank[4]``
     - L3 and L5 rings
     - 16.72 (2548)
     - 0.00 (0)
     - 7.46 (764)
     - 128
     - 0
     - 32
   * - ``u_linebuf.g_bank[5]``
     - L3 and L5 rings
     - 16.72 (2548)
     - 0.00 (0)
     - 4.98 (510)
     - 90
     - 0
     - 32
   * - ``u_linebuf.g_bank[6]``
     - Pixel ring
     - 1.46 (223)
     - 0.00 (0)
     - 1.04 (106)
     - 443
     - 0
     - 212
   * - ``u_linebuf.g_bank[7]``
     - Output staging
     - 5.04 (768)
     - 0.00 (0)
     - 2.50 (256)
     - 198
     - 0
     - 66
   * - ``u_warp.g_bank[0]``
     - Warp window
     - 0.21 (32)
     - 0.00 (0)
     - 0.62 (64)
     - 4
     - 0
     - 6
   * - ``u_warp.g_bank[1]``
     - Warp window
     - 0.21 (32)
     - 0.00 (0)
     - 1.17 (120)
     - 4
     - 0
     - 4
   * - ``u_warp.g_bank[2]``
     - Warp window
     - 0.31 (48)
     - 0.00 (0)
     - 0.23 (24)
     - 6
     - 0
     - 3
   * - ``u_warp.g_bank[3]``
     - Warp window
     - 1.39 (212)
     - 0.00 (0)
     - 0.31 (32)
     - 8
     - 0
     - 4
   * - ``u_warp.g_bank[4]``
     - Warp window
     - 0.21 (32)
     - 0.00 (0)
     - 0.62 (64)
     - 4
     - 0
     - 6
   * - ``u_warp.g_bank[5]``
     - Warp window
     - 0.21 (32)
     - 0.00 (0)
     - 1.17 (120)
     - 4
     - 0
     - 4
   * - ``u_warp.g_bank[6]``
     - Warp window
     - 0.31 (48)
     - 0.00 (0)
     - 0.23 (24)
     - 6
     - 0
     - 3
   * - ``u_warp.g_bank[7]``
     - Warp window
     - 1.44 (220)
     - 0.00 (0)
     - 0.31 (32)
     - 8
     - 0
     - 4

.. list-table:: Windows
   :header-rows: 1

   * - Run
     - Window (ns)
     - Cycles
     - Clock pin toggles
     - Unknown on ce_in, most (%)
   * - workload
     - 10576.560
     - 15240.0
     - 30480
     - 0.00
   * - idle
     - 1387.701
     - 1999.6
     - 4000
     - 0.00
   * - halfrate
     - 7106.560
     - 10240.0
     - 20480
     - 0.00

Model of release 1.0
--------------------

With the clock pin charged every cycle, leakage and clock alone give
76.095 mW, which is the idle figure exactly. At load the model adds the
Liberty energy of every toggle on ``ce_in``, ``we_in``, ``addr_in`` and
``wd_in`` (0.013 pJ each) and comes out 1.052 mW high at full load and
0.593 mW high at half rate.

.. list-table:: Release 1.0 model against the power figures (mW)
   :header-rows: 1

   * - Run
     - Leakage
     - Clock
     - ce_in, we_in
     - addr_in, wd_in
     - Model
     - Measured
     - Difference
   * - workload
     - 2.449
     - 73.646
     - 0.002
     - 1.365
     - 77.462
     - 76.410
     - +1.052
   * - idle
     - 2.449
     - 73.646
     - 0.000
     - 0.000
     - 76.095
     - 76.095
     - -0.000
   * - halfrate
     - 2.449
     - 73.646
     - 0.001
     - 0.744
     - 76.840
     - 76.247
     - +0.593

The power session's cells reports show where the difference lies. The
internal power beyond the clock pins equals the model's energy of ``ce_in``
and ``we_in`` to within 0.01 uW in every run, so the session books the
scalar input pins and none of the bus pins (``addr_in``, ``wd_in``). It
books the switching power of the ``rd_out`` nets instead, which the macros
drive. The terms that the gates change, leakage and the clock pins, are
reproduced exactly.

.. list-table:: Power session's split of the 19 memories (mW)
   :header-rows: 1

   * - Run
     - Internal
     - Internal beyond the clock pin
     - Model, ce_in and we_in
     - Switching (rd_out nets)
     - Leakage
   * - workload
     - 73.6479
     - 0.0024
     - 0.0024
     - 0.3133
     - 2.4491
   * - idle
     - 73.6455
     - 0.0000
     - 0.0000
     - 0.0000
     - 2.4491
   * - halfrate
     - 73.6469
     - 0.0014
     - 0.0014
     - 0.1508
     - 2.4491

Planned power
-------------

Each macro's clock term is scaled by its duty. The plan keeps all Liberty
pin energies, bus pins included, and the ``rd_out`` switching of release
1.0, neither of which the gates change, so it lies above what the power
session will report by the bus pins' share. Each gate is costed at
2.654 fJ a cycle (the highest of its enable states, at the worst slew of
its tables and the 25 fF of the SRAM clock pin), 1.074 fJ to charge its
own clock pin and 0.394 nW of leakage, which is 5.4 uW a gate at
1.44 GHz, whether or not it is enabled.

.. list-table:: SRAMs behind ICGx1_ASAP7_75t_R gates enabled by ce_in (mW)
   :header-rows: 1

   * - Run
     - Leakage
     - Clock
     - Input pins
     - rd_out nets
     - Gates
     - Planned
     - Release 1.0
     - Saving
   * - workload
     - 2.449
     - 8.208
     - 1.367
     - 0.313
     - 0.102
     - 12.440
     - 76.410
     - 63.970 (83.7%)
   * - idle
     - 2.449
     - 0.000
     - 0.000
     - 0.000
     - 0.102
     - 2.551
     - 76.095
     - 73.544 (96.6%)
   * - halfrate
     - 2.449
     - 4.052
     - 0.746
     - 0.151
     - 0.102
     - 7.500
     - 76.247
     - 68.747 (90.2%)

The SRAMs will draw 2.55 mW at idle, against the next release's target of
7.6 mW, so the plan meets it with 5.0 mW to spare. Leakage is then almost
all of the idle figure. The saving is 73.5 mW at idle, 68.7 mW at half rate
and 64.0 mW at full load, where weight banks 0 and 1 are clocked in about
40% of the cycles and every other macro in at most 21%.

The clock tree will also stop charging the 25 fF of each SRAM clock pin in
the cycles that a gate holds off. That saving falls in the standard-cell
figures and is not counted here.

Failure cases
-------------

The script fails on an activity folder whose idle SAIF lacks the
``ce_in`` net of one macro, made with
``tests/cases/memory_power/make_case.py --activity REL/power/activity
--netlist REL/dnr_top/6_final.v --out case_net``::

    make_case: case_net/idle.saif lacks net46844, the ce_in net of u_weights.g_bank[1].u_sram.u_mem
    memory power: idle: 1387.701 ns, 1999.6 cycles, 1854 of 1855 nets found
    FAIL memory power: idle: u_weights.g_bank[1].u_sram.u_mem pin ce_in: net net46844 is not in case_net/idle.saif

It also fails on a run that has no window (``--runs idle resets``), with
exit status 1 in both cases. The paths above and below are shortened to
``REL`` and ``case_net``::

    FAIL memory power: resets: no window in REL/power/activity/windows.txt

Not checked
-----------

The planned figures are a model built on release 1.0's activity. No power
session has read a netlist with the gates, and the gates' enable timing,
the clock latency that they add at the macros and their hold in test mode
have not been analysed or simulated. The reason why the power session
books no energy on the bus pins was not looked into.
