Open cases of the specification and read-backs on every phase
=============================================================

The interface specification did not give the outcome of four cases: a weight
word whose fourth transfer meets a core reset, ``LOAD_COUNT`` after a core
reset ends load mode, ``WDATA`` after an APB reset that meets a pending
read-back, and ``test_mode`` high with ``scan_en`` low. Each was read from the
RTL and then simulated.

A load word reaches the memory two edges after its fourth transfer, and no
memory access happens after the second edge after ``rst_n`` falls (``stop``
in ``dnr_reset_sync``), so a word is kept only when its fourth transfer comes
before the fall. ``LOAD_COUNT`` crosses by a handshake in ``dnr_cdc_count``
that a core reset cuts, and the core's count and its sent copy both reset to
0, so nothing is sent again until the next load writes a word. An APB reset
clears the pclk side of ``dnr_cdc_readback``, including ``readback_word``, and
the core's answer to the abandoned read is not captured. With ``test_mode``
high the SRAM wrappers hold chip enable and write enable low, and the SRAM
model then drives its read data to X. The specification's Load mode, Resets
and Test mode sections now give these outcomes, and the RTL was not changed.
The reference model covers only the computation of a strip, so it needed no
change.

The read-backs during a strip had run with a fixed pause of 30 ``pclk``
cycles, tuned to one layer timing of a 64-column strip. They now wait in turn
for each sixteenth of the output row, compare all four ``WDATA`` words, and
``warp`` fails if a strip leaves a slot out. Words already written are also
read back while the loads of ``warp`` and ``resets`` go on.

New phases:

.. list-table::
   :header-rows: 1

   * - Run
     - Phase
     - Checks
   * - ``idle``
     - test_mode high with scan_en low
     - a read-back completes, a loaded word is lost while ``LOAD_COUNT``
       counts it, and the words stored before are read back once
       ``test_mode`` falls
   * - ``resets``
     - core reset at the fourth transfer of a word
     - ``rst_n`` falls with the fourth transfer at edge 3, 2, 1, 0 and -1 of
       the fall, and the word and the one before it are read back
   * - ``resets``
     - LOAD_COUNT across a core reset
     - seven falls 15 transfers apart: ``LOAD_COUNT`` is at most 36 words
       short, keeps its value after the core enters load mode again, and
       reads 1 after one more word
   * - ``resets``
     - WDATA after an APB reset with a read-back pending
     - ``WDATA0`` to ``WDATA3`` read 0 with one wait state, again 80
       ``pclk`` cycles later
   * - ``warp``, ``resets``
     - weight loads, read-back during the strip
     - read-backs during loads, and in every sixteenth of a row

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - ``signoff run signoff/dnr_top.toml --only bench``, before
     - PASS, 9 of 9. ``idle`` 9,602 cycles, ``warp`` 54,643, ``resets``
       55,711
     - 94 s, runs 45 s in all
   * - the same, after
     - PASS, 9 of 9. ``idle`` 11,057 cycles, ``warp`` 54,932, ``resets``
       71,561. ``workload`` and ``halfrate`` and every recorded figure
       unchanged
     - 120 s, runs 55 s in all (``resets`` 16.6 s, ``warp`` 15.6 s)
   * - ``signoff run signoff/dnr_top.toml --only
       lock,design,bench,coverage,mutants -j 4``
     - PASS. Mutants 30 of 30 and 19 of 20 in control, survivor 92 as
       before. Lines 99.7%, branches 99.0%
     - 12.4 min
   * - the five runs in the simulator, four states
     - BENCH PASS each
     - under 3 s each
   * - ``resets`` on RTL copies that break cases a to c, ``idle`` on one that
       breaks case d
     - BENCH FAIL, each in its new phase
     - up to 15 s each
   * - ``warp`` and ``resets``, old and new bench, on RTL copies whose
       read-back ignores the sequencer's reads or the load's writes
     - sequencer: both benches fail. Load: the old bench passes, the new
       one fails in both runs
     - up to 15 s each

The second row is the final bench, in which the ``test_mode`` phase comes
after the idle window, so ``bench_idle_from_ns`` stays at 5,204 ns. The
mutant run used the bench from before that move, with the phase inside the
register checks. The wall times vary with the load of the machine, which ran
other work at the same time.

The boundary of a load word and the lag of ``LOAD_COUNT``, from ``resets``::

    fourth transfer of word 10 at edge 1 after rst_n fell: LOAD_COUNT reads 1
    fourth transfer of word 11 at edge 0 after rst_n fell: LOAD_COUNT reads 1
    rst_n fell after 65 words: LOAD_COUNT reads 43
    rst_n fell after 69 words: LOAD_COUNT reads 65

The read-backs of ``warp``, and ``WDATA`` with ``test_mode`` high in the
four-state simulator::

    6 read-backs in load mode
    50 read-backs during the strip, 2 times over all 16 row slots
    WDATA0 with test_mode high: xxxxxxxx

Each new check failed on a copy of the RTL, kept outside the repository, with
its behaviour broken. The weight write without ``!stop``, ``sent`` reset to
all ones in ``dnr_cdc_count``, ``readback_word`` kept through an APB reset,
and SRAM wrappers without the ``test_mode`` gate gave::

    ERROR in core reset at the fourth transfer of a word: read of WDATA0 returned ebde0009, expected 00000000 under mask ffffffff
    ERROR in LOAD_COUNT across a core reset: LOAD_COUNT reads 0 after a core reset that met word 50
    ERROR in WDATA after an APB reset with a read-back pending: read of WDATA0 returned 72613503, expected 00000000 under mask ffffffff
    ERROR in test_mode high with scan_en low: read of WDATA0 returned ebde0000, expected eb910e3c under mask ffffffff

In this draw the read-back logic has two mutants, 15 (``~wait_word`` in
``dnr_apb``) and 19 (``answer_sync`` stuck at 1 in the launch of
``dnr_cdc_readback``). Both stop every read-back and are caught by ``idle``,
whose "short load with a partial word" is the first read-back of the runs.
Mutant 19 was also run through ``warp`` and ``resets`` with the mutant
bench, and the new checks catch it in both::

    FAIL in load of 770 words with s_hid offered: read of WDATA0: no apb_pready after 2000 wait states
    FAIL in core reset at the fourth transfer of a word: read of WDATA0: no apb_pready after 2000 wait states

The RTL copy whose read-back ignores the load's writes fails only in the new
load read-backs::

    ERROR in load of 770 words with s_hid offered: read of WDATA0 returned 00000000, expected c0de028d under mask ffffffff

Not run: gatesim and the power activity. The netlists of the last layout were
built before the SRAM wrappers took ``test_mode``, so the ``idle`` run's new
phase can pass only on netlists synthesized from the current RTL. No strip
was run with ``test_mode`` high, so the specification's row for a strip in
test mode rests on reading the RTL. The layout checks of ``make check`` were
not run.

Events and APB accesses across a reset
--------------------------------------

Two runs check what the specification's Resets section gives for events
and APB accesses that meet a reset edge. Both use the 64 x 1 case ``row``,
whose strip offers its last output about 2,800 cycles after it starts.

.. list-table::
   :header-rows: 1

   * - Run
     - Phase
     - Checks
   * - ``reset_events``
     - core reset after a strip's last output
     - six strips, ``rst_n`` falling 0, 1 or 2 cycles after the last
       ``m_pix`` transfer, which steps through the ``pclk`` period.
       ``IRQ_STATUS`` reads ``DONE`` alone and ``apb_irq`` is high
   * - ``reset_events``
     - core reset after a misplaced tlast
     - nine strips, the same after a last ``s_pix`` transfer with ``tlast``
       low, and ``FRAMING``
   * - ``apb_reset``
     - accesses begun as presetn falls
     - reads of ``ID``, ``STRIP``, ``STATUS`` and ``IRQ_ENABLE`` and writes
       of ``STRIP`` and ``IRQ_ENABLE``, at two fall times each, complete at
       the fifth edge after the rise with the reset value, and the writes
       then take effect
   * - ``apb_reset``
     - WDATA0 read whose word arrives as presetn falls
     - 40 reads, ``presetn`` falling 3.02 to 3.92 periods after the
       ``WADDR`` write. Each returns the stored word by the third edge after
       the fall, or 0 at the fifth edge after the rise

Both runs were run on the RTL before and after its mend. The mended pulse
crossing (``dnr_cdc_pulse``) keeps its request through a reset of its
source side alone, and the mended APB slave (``dnr_apb``) completes no
access from the edge before ``apb_rst`` rises.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - ``signoff run signoff/dnr_top.toml --only lock,design,bench -j 4``,
       before the mend
     - FAIL, 9 of 11. ``reset_events`` lost ``DONE`` in 6 of 6 strips and
       ``FRAMING`` in 8 of 9. ``apb_reset`` failed 12 of 12 accesses and 40
       of 40 reads, each completing at the fourth edge after the fall
     - 32 s
   * - the same, after the mend
     - PASS, 11 of 11. The five older runs print the same logs as before,
       and every recorded figure is unchanged
     - 33 s, ``reset_events`` 4.8 s and ``apb_reset`` 2.2 s
   * - ``--only lock,design,bench,coverage -j 4``, after the mend
     - PASS. Lines 99.74% (1,153 of 1,156), branches 99.03% (408 of 412),
       the same with or without the two new runs
     - 67 s
   * - both runs in the four-state simulator, seeds 1 and 7, before and
       after the mend
     - the same verdicts and counts as above
     - under 2 s each
   * - a scratch copy of ``reset_events`` with 60 ``DONE`` and 60
       ``FRAMING`` strips, the transfer in steps of 0.5 ns
     - before the mend, ``DONE`` lost in 51 and ``FRAMING`` in 52, kept only
       with the transfer 5.8 to 7.9 ns after a ``pclk`` edge. After the
       mend, none lost
     - 43 s

The first failures before the mend::

    ERROR in core reset after a strip's last output: IRQ_STATUS reads 00000000 and apb_irq 0 after rst_n fell after edge N + 0, with the strip's last m_pix transfer at edge N, 2.033 ns after a pclk edge, expected 00000001 and apb_irq high
    ERROR in accesses begun as presetn falls: read of ID completed at edge 4 after presetn fell with apb_pslverr 0 and data 444e5201, expected apb_pready low from edge 3 after presetn fell and completion at edge 5 after presetn rose with OKAY and 444e5201
    ERROR in WDATA0 read whose word arrives as presetn falls: WDATA0 read of word 0 completed at edge 4 after presetn fell with apb_pslverr 0 and data ebde0000, expected ebde0000 by edge 3 after presetn fell, or apb_pready low from edge 3 and 0 at edge 5 after presetn rose

In every ``WDATA0`` read the word arrived at the third edge after the fall,
so the run does not reach a word that arrives one edge earlier or later.
Events of transfers at the first three edges after ``rst_n`` falls, which
may be lost, are not checked. Not run: gatesim and mutants. The netlists of
the last layout predate the mend, so the two new runs can pass only on
netlists built from the mended RTL.
