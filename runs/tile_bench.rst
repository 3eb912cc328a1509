Tile testbench and the tile's surviving mutants
===============================================

The whole sign-off runs of the frozen tile left three mutants in its control
logic alive, 17 of 20 caught (``dnr_tile_signoff.txt``)::

    note: survivor 99 (control): rtl/dnr_tile.sv:95: '!ctrl_kind' stuck at 1, in the logic of word_weight
    note: survivor 100 (control): rtl/dnr_tile.sv:187: prod_narrow stuck at 0 in '!(prod_narrow && (j >= NARROW_LANES))', in the logic of g_lane[12].prod_active
    note: survivor 110 (control): rtl/dnr_tile.sv:185: ctrl_narrow stuck at 0 in '!(ctrl_narrow && (j >= NARROW_LANES))', in the logic of g_lane[14].ctrl_active

The tile was tested only through the top bench, and the top's sequencer
never sends a parameter word with ``last`` set or inside a group, nor a
group that mixes narrow and wide words. Mutant 99 multiplies and accumulates
a parameter word, mutant 100 lets an idle lane accumulate on a narrow word,
and mutant 110 lets an idle lane capture its weight byte, which shows on
``wt_out_data`` of the tile but is ignored by the next tile.

``tb/dnr_tile_tb.sv`` now drives the tile alone from three seeds, as an
extra bench of the tile's sign-off configuration. Each of the three
mutations, made by hand in a scratch copy of ``rtl/dnr_tile.sv``, failed
all three of its runs::

    99:  res_valid high in cycle 22 with no beat due
    100: group 8 beat 6: res_data 0061, expected 007f
    110: wt_out_data byte 14 is 44, expected 18

The bench also showed four rules of the tile that the plan had left open,
which the tile section of ``doc/plan.rst`` now states. The RTL was not
changed.

Function checks of the tile (``signoff run signoff/dnr_tile.toml --only
lock,design,bench,coverage,mutants -j 4``, commit d646782, 8.6 minutes):

.. list-table::
   :header-rows: 1

   * - Figure
     - Top bench alone
     - With the tile bench
   * - Mutants, all
     - 30 of 30
     - 30 of 30
   * - Mutants, control
     - 17 of 20
     - 20 of 20
   * - Lines
     - 98.2%
     - 100% (110 of 110)
   * - Branches
     - 96.2%
     - 100% (26 of 26)

The sign-off notes that an extra bench does not count at a release, where
the top bench's figures (85% of control mutants, 98.2% and 96.2%) bind;
they meet the limits too. This run left out gatesim, so the tile bench has
not been run on the tile's netlists.
