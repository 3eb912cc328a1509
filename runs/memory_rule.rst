Memory rule of the core reset and the top's last surviving mutant
=================================================================

The whole sign-off run of the frozen top caught 19 of 20 control mutants
(``dnr_top_signoff.txt``, commit e098490)::

    note: survivor 92 (control): rtl/dnr_warp.sv:311: u_warp.g_bank[4].u_sram.ce stuck at 1

With the chip enable held at 1, warp bank 4 is read in every cycle in which
the warp unit does not write it, including the cycles of a core reset. The
data of the extra reads reaches no output, so no check at the ports saw it.
The sign-off's rule for unused reads did not finish on the top, and the
mutant stayed a survivor.

The Resets section of the interface specification says that no memory
access starts after the third ``clk`` edge after ``rst_n`` falls. The bench
checked only the ports' half of that rule. ``tb/dnr_top_tb.sv`` now binds a
checker, ``dnr_tb_memory_rule``, into both memory models; it reports an
error when a chip enable is high from the fourth edge after ``rst_n`` falls
until ``rst_n`` rises. Binding to the models' module names reaches the
memories in the RTL and in the flat netlists alike. The RTL was not
changed.

Runs at commit 56fbae6, each with its own output folder:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``--only bench``
     - PASS, 9 of 9 items; the five runs took 53 s together
   * - ``--only gatesim``
     - PASS, 10 of 10 items (synthesized and final netlists, random and
       all-ones starts)
   * - ``--only mutants,coverage``
     - PASS; mutants 30 of 30 and 20 of 20 in control; lines 99.7%,
       branches 99.0%, as before

Mutant 92 now fails the ``idle`` run at the power-up reset, which shows the
check failing on a bad design::

    ERROR in power-up: memory dnr_top_tb.dut.u_warp.g_bank[4].u_sram.u_mem.u_memory_rule enabled (ce_in 1) at edge 4 after rst_n fell

Mutant 106 is still set aside by the sign-off's rule for memories' idle
pins, as in the earlier run; no proof was run for it.
