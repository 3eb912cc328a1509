Repair cells of release 1.1
===========================

The routed top (``dnr_top``) of release 1.1 holds 20,108 design-repair
buffers and 5,342 hold buffers, and every one of the 16 tiles (``dnr_tile``)
holds 915 hold buffers, 14,640 in all. This record classes each of them by
the net or path it sits on and gives each class's standard-cell power at TT
in the workload run, so that you can see what each planned flow change is
worth before it is made.

Runs
----

The inputs are the 1.1 build at cff59cd, read from a copy of the build
folder named ``REL`` below: each level's ``3_place.def`` and
``6_final.def``, the tile's abstract (``dnr_tile/views/dnr_tile.lef``) and
the per-cell power report of the workload run
(``power/workload_cells.rpt``, written by ``scripts/power.tcl`` with the
columns internal, switching, leakage and total power in W, then the
instance). Each table below was made by one of these commands, in about 8 s
each::

    python3 scripts/repair_cells.py dnr_top --build REL --power REL/power/workload_cells.rpt
    python3 scripts/repair_cells.py dnr_tile --build REL --power REL/power/workload_cells.rpt

The script traces each design-repair buffer back through buffers to the
root driver of its tree and forward to the tree's leaf sinks, and classes
the tree by its root and sinks. Repair cells named as a repair but built from
inverters (301 of the tile's 543) are traced through as well. It traces
each hold buffer back to its launch point and forward to its endpoints,
through buffers and the inverters that synthesis adds to give the flops'
``QN`` a ``Q``. A scan hop is counted within one gate group when the flop's
clock and the capture flop's clock come from the same ``ICGx1`` cell. The
script stops with ``FAIL`` on a net without exactly one driver, a buffer
loop, a cell missing from the LEFs or the power report, or a tree net
without routing.

The power of a buffer is its own internal power, the switching power of
its output net and its leakage. It does not include the input load that the
buffer adds to its driver's net, and removing a buffer moves part of its
output load back onto that driver, so each saving below is an upper bound.
The tiles' figures are the sum over the 16 copies, each of which the report
names under its own path (``g_tile[k].u_tile/...``).

Top design repair
-----------------

========================== ====== ====== ======== ========= ========== ===== ====== ========= ======== =======
Class                      Placed Routed rebuffer load_slew max_length Trees Sinks  Wire (um) Reach um Power uW
========================== ====== ====== ======== ========= ========== ===== ====== ========= ======== =======
Memory read data             1875   2761     1245       327       1189  1154   1389  109277.5    324.4   828.0
Memory address, write data   2727   3107     2170       762        175   454   1944   92198.2    305.0   503.9
Activation feed to tiles      586    607      477       103         27   253    255   24255.8    333.6   991.1
Tiles' results               1405   1818     1358       401         54   654    686   64999.7    390.5  1435.0
Stream ports                  149    166       93        46         27   102    142    5555.5    179.4     7.6
APB                            75     78       75         3          0    50    116    3582.3     98.0     0.0
Scan enable                  1174   1375     1157       186         32     1   9359   22760.7    585.3     1.6
Scan data                     106     90       74         8          8    29     29    4559.3    235.2     6.9
Resets                        179    201      157        34         10    34    947    6775.3    453.1     2.7
Port ``test_mode``              0      7        0         7          0     1     10     335.5    298.2     0.0
Logic, ``u_feed``            1058   1194     1035       146         13   498   3809   39044.4    217.8  1749.7
Logic, ``u_linebuf``         1348   1581     1081       434         66   552   2655   52048.0    373.0   601.8
Logic, ``u_weights``          398    460      380        71          9   250   1204   12425.9    119.7   553.7
Logic, ``u_collect``         1743   2190     1467       662         61   981   6439   69553.0    367.4   284.2
Logic, ``u_warp``            2603   3012     2378       601         33  1906  10105   57913.3    194.0   151.2
Logic, ``u_seq``              315    376      294        78          4   231   1582    9298.2    379.8    71.0
Logic, ``u_out``              461    538      403       106         29   292   1040   15852.9    396.1    19.0
Logic, other modules          461    547      452        85         10   362   1868   14595.0    213.1     8.0
All                         16663  20108    14296      4060       1747  7804  43579  605030.5        -  7215.2
========================== ====== ====== ======== ========= ========== ===== ====== ========= ======== =======

The routed count also holds 5 ``wire`` buffers on the tiles' results, and
the layout has no ``max_cap`` or ``fanout`` buffers. "Other modules" sums
the script's rows for ``u_apb``, ``u_cdc``, ``u_hid_in``, ``u_hid_out``,
``u_mv_in``, ``u_pix_in``, ``u_pix_out`` and the logic behind the APB and
``test_mode`` ports. Wire is the routed length of every net of the classes'
trees, and reach is the farthest sink from its root in the class. Together
these buffers take 7.215 mW, 40 % of the top's 18.118 mW of standard-cell
power and 4.7 % of the design's 153.775 mW.

Most of them come from placement. Timing-driven global placement runs its
own design repair, and its buffers carry the name ``rebuffer``, as setup
repair's do. The place log shows that repair grew the placed area by 27 %
in its first pass (1,340 um2) and by 29 % in all (1,446 um2). The design
repair after placement then added only 1,171 buffers on 465 nets, and setup
repair after placement removed 3,234 buffers and inserted 3,287. The log
lines are kept with the log excerpts in tools/. So about 15,900 of the
15,985 placed ``rebuffer`` cells were left by placement's own repair, if
setup repair removed and inserted only cells of that name. The
``load_slew`` and ``max_length`` buffers grow from 678 to 5,807 in the
design repair on the global routes, which also found long wires and nets
over the blocks. It found 3,313 long wires and 4,942 nets into or over the
blocks that need sharper edges, and inserted 6,374 buffers on 5,493 nets.

The tile has 543 design-repair cells, all of them ``rebuffer`` (3.26 mW for
16 tiles). Its placement repair grew its area by 1.8 %, so the tile is not
part of fix (i).

Hold buffers
------------

=============================== ====== ======== ======= ======== ======== =====
Class                           Top    Top (uW) Tile    16 tiles 16 tiles Saving
                                                        (count)  (uW)     fix
=============================== ====== ======== ======= ======== ======== =====
Scan hop within a gate group        29      1.0       1       16      0.5 (ii)
Scan hop between gate groups      3548    109.8     590     9440   1534.3 (ii)
Port inputs                        645      1.5     313     5008   2862.1 (iii)
Top to tile                          0        -       0        0        - (iii)
Tile to top                        123      4.9       0        0        - none
Memory inputs                      158      2.4       0        0        - none
Functional flop to flop            792     42.7      11      176     80.9 none
Other                               47      0.6       0        0        - none
All                              5342    162.8     915    14640   4477.8
=============================== ====== ======== ======= ======== ======== =====

A tile's port inputs are the top-to-tile paths seen from inside the tile
(266 of its 313 start at ``wt_in_data`` and 27 at ``act_data``). The top's
port inputs start at its ports or their input buffers. The "other" class
holds the paths that fit none of the classes above, for example an
endpoint that is a flop's ``SI`` reached from logic rather than from a
flop. The top's hold buffers are inserted in three steps, and the worst
endpoint of each step is a scan input. The clock tree stage found 880
endpoints that missed hold and inserted 2,411 and then 2,290 hold buffers,
and the global routing stage inserted 596. The last is the padding of 864 endpoints that
meet hold too narrowly, before detailed routing. In the tile, 722 of the 915
buffers come from the clock tree stage, and its worst endpoint is also a
scan input (``u_requant_odd.operand_shift[2]$_DFF_P_/SI``).

Planned fixes
-------------

=========================================== ======= ==========
Fix                                         Buffers Power (mW)
=========================================== ======= ==========
(i) Top design repair                         20108      7.215
(ii) Scan hops, top and 16 tiles              13033      1.646
(iii) Port-input and top-to-tile hold          5653      2.864
Left as they are                               1296      0.132
=========================================== ======= ==========

(i) Design repair within timing-driven placement will be kept from making
the buffers that the table above counts as ``rebuffer`` at placement. The
figure is every design-repair buffer of the top, so it holds the
``load_slew`` and ``max_length`` buffers of global routing as well, which
this fix reaches only where the placement changes. The largest classes are
``u_feed``'s logic (1.750 mW), the tiles' results (1.435 mW), the activation
feed (0.991 mW) and the memory read data (0.828 mW). The scan enable tree
holds 1,375 buffers but takes 1.6 uW, because ``scan_en`` is held low in the
workload.

(ii) Each scan chain will be stitched again after the clock tree, in an
order in which every hop's capture clock arrives no later than its launch
clock. Nearly all scan-hop buffers sit between gate groups (3,548 of 3,577
at the top and 590 of 591 in each tile), where the two clocks come from
different clock gates.

(iii) The port-input and top-to-tile hold buffers follow from where the
tiles' flops sit in time against the top's registers, so they will be
addressed by that placement in time rather than by hold repair. The tiles'
port inputs carry 2.862 mW of this figure.

Cross-check and gaps
--------------------

The counts agree with the release 1.1 figures: 20,108 design-repair buffers
in the top (the names ``rebuffer``, ``load_slew``, ``max_length`` and
``wire``), 915 hold buffers in each tile, 5,342 in the top and 158 of them
on memory inputs. The standard-cell power of the workload run is 153.775
mW, as in ``power/figures.txt``. The script does not count all cells, so
the 53,876 cells of the top and the 303,700 routed cells without taps were
not checked here.

The following were not measured: the power of the idle and half-rate runs,
any corner other than TT, the input load that each buffer puts on its
driver, and the timing after a fix. Wire and reach are given after routing
only, because the placed DEF holds no routes. The lines above are kept in
the log excerpts in ``tools/``.
