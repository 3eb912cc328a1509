Memory rule of the core reset and the top's surviving mutant
============================================================

The whole sign-off run of the frozen top caught 19 of 20 control mutants
(``dnr_top_signoff.txt``, commit e098490)::

    note: survivor 92 (control): rtl/dnr_warp.sv:311: u_warp.g_bank[4].u_sram.ce stuck at 1

With the chip enable held at 1, warp bank 4 is read in every cycle in which
the warp unit does not write it, and it stays enabled in the cycles of a
core reset in which every memory access stops. Read from
``rtl/dnr_warp.sv``, the extra reads reach no output, and a strip writes
the warp window again before it reads it, so no check at the ports is
expected to see the mutant. The sign-off's rule for unused reads did not
finish on the top, and the mutant stayed a survivor.

A check that was tried and taken out
------------------------------------

The Resets section of the interface specification says that no memory
access starts after the third ``clk`` edge after ``rst_n`` falls; the bench
checks only the ports' half of that rule. Commit 56fbae6 bound a checker
into both memory models from ``tb/dnr_top_tb.sv``, which reported an error
when a chip enable was high from the fourth edge after ``rst_n`` fell until
``rst_n`` rose. Runs at that commit, each with its own output folder:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``--only bench``
     - PASS, 9 of 9 items; the five runs took 53 s together
   * - ``--only gatesim``
     - PASS, 10 of 10 items
   * - ``--only mutants,coverage``
     - PASS; mutants 30 of 30 and 20 of 20 in control; lines 99.7%,
       branches 99.0%
   * - whole run with ``--record``, stopped after ``lvs``
     - ``design`` FAIL, 13 of 14 items::

           fail bench/inside: 2 places where the bench reaches inside the design: tb/dnr_top_tb.sv:187 bind fakeram_256x128, tb/dnr_top_tb.sv:188 bind fakeram_256x64

The check caught mutant 92 in the ``idle`` run, at the power-up reset::

    ERROR in power-up: memory dnr_top_tb.dut.u_warp.g_bank[4].u_sram.u_mem.u_memory_rule enabled (ce_in 1) at edge 4 after rst_n fell

but the sign-off's design rules allow a bench to reach the design only at
its ports, and a bind reaches inside it. The tile's function check in CI,
which runs the same bench, failed on the same item. Commit 4fe3f1b took the
checker out, and the bench is back to the form that passed the whole runs.

Where that leaves the survivor
------------------------------

An assertion in the RTL would not serve either: the sign-off draws mutants
from the RTL as synthesis reads it, without assertions. Mutant 92 therefore
stays a listed survivor at the top (19 of 20 in control, against a bar of 14
of 20), with the reason above, which comes from reading the RTL; no proof
was run. The memory rule of the specification is still checked only at the
ports.
