Reset start check
=================

A copy of the RTL without the reset of the warp unit's hidden-state framing
flag (``rtl/dnr_warp.sv``, ``hid_framing_q <= 1'b0`` in the reset branch)
passed every check that CI ran at 3aef3e2. The flag is a pulse of one
``clk`` cycle, so it matters only where the reset finds it set: at
power-up, or after a misplaced transfer at the last edge before the core's
reset acts. The reset check reads control outputs alone, where
``IRQ_ENABLE`` at 0 after the APB reset masks the interrupt, and no bench
run sends a misplaced transfer at that edge.

``make reset-start`` (``scripts/reset_start.py``, ``tests/reset_start_tb.sv``)
runs the RTL of the top through both resets in four states from an unknown
start and in two states from eight random starts of ``dnr_top``. Each run
reads the 13 registers, watches ``apb_irq`` with every interrupt enabled and
nothing sent, then arms and sends one hidden-state transfer with ``tuser``
low at row 0, column 0, which must set ``FRAMING`` alone.
``doc/verification.rst`` (Reset start) gives the steps.

Results
-------

Both at d16b419, on this machine, four simulations side by side:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Result
     - Time
   * - ``make reset-start``
     - as committed
     - PASS in all 9 runs: 16 reads at their expected values, ``apb_irq``
       low for 100 ``pclk`` cycles with nothing sent, ``FRAMING`` set by
       the misplaced transfer
     - 44 s (four-state run 1 s, random starts 18 to 24 s)
   * - ``make reset-start-case-hid-framing``
     - reset of ``hid_framing_q`` removed
     - FAIL in 2 of 9 runs. Four-state: ``apb_irq`` still low 20 ``pclk``
       cycles after the misplaced transfer and ``IRQ_STATUS`` 0x0, not 0x2.
       Random start 8: ``IRQ_STATUS`` 0x2 after both resets, and
       ``apb_irq`` high in 100 of the 100 cycles with nothing sent. Random
       starts 1 to 7 pass.
     - 40 s

In the four-state run of the case, a probe of the RTL read the flag, the
strip unit's ``ev_framing`` and the framing crossing's queue at 200 ns and
at 2,000 ns: the queue (``pending``) was ``xx`` from the core's release on,
and its request stayed 0, against ``00`` and 0 with the reset in place.
The probe was a scratch testbench and is not committed.

Before choosing draws 1 to 8, the case was run from random starts 1 to 40
with the first steps alone (registers and ``apb_irq``); starts 8, 9 and 24
failed, 3 of 40. The design passed random starts 1 to 16 of the whole
testbench.

Not covered
-----------

The check runs the RTL only, not the netlists. It sends no transfer near a
core reset: the fault's other effect, ``FRAMING`` set as the core leaves the
reset for a misplaced hidden-state transfer that the warp unit takes at the
last edge before the reset acts, is allowed by the interface specification
for a transfer accepted at the first to third edge after ``rst_n`` falls.

Since bac14e3
-------------

The framing check moved from the consumers to the ports at bac14e3
(``framing_mend.rst``), and ``hid_framing_q`` went with it. The case now
removes the reset of the strip unit's ``ev_framing`` and is named
``reset-start-case-framing``. It fails in random starts 4 and 8, and its
four-state run passes.
