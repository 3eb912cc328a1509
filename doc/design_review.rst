Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. A second reading of the
plan added cases S1 to S3, and a reading of the signed-off block for its
hand-off added cases F1 to F6. For release 1.1, the plan's new memory clock
gates and memory clock arrival were read apart from the change, from the
requirements and the updated plan alone, which added cases M1 to M12
(enable timing at SS, hold at FF, scan shift and capture with ``test_mode``
high, a reset of either domain and the first access after idle among
them). Each row gives the failing case, its severity, the
fix that the design now carries (or why there is none) and the test or run
that covers it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The chain register's byte gates took their enables from the word
       already held, so after a bubble the next valid word was never
       captured, and at the L6 to L1 change bytes 9 to 15 of the first
       parameter word were lost.
     - High
     - The control of each word travels one cycle ahead of its data in an
       ungated register, and the data bytes' gates use that lookahead.
     - Every case has byte 15 of word 602 different from word 601;
       ``workload`` starts the strip after an idle gap and crosses the L6 to
       L1 change on every row.
   * - R2
     - A 16-bit add with an incrementer on the upper half added 65,536 for
       every negative product (accumulator 5, product -7 gave 65,534).
     - High
     - The upper half is chosen among its value minus one, itself and plus
       one by the lower carry and the product's sign.
     - ``resets``, whose strips carry the requantization case (all-negative,
       all-positive and mixed products), against the model; the model's own
       test of the example.
   * - R3
     - The last layer's drain wrote a ring while the next layer read it, so
       one single-port macro saw two accesses in a cycle.
     - Medium
     - Each phase waits for the collector's last write of the previous layer,
       and consecutive 3 x 3 layers use disjoint bank groups, so no macro is
       shared between the reads and writes of one phase.
     - The schedule check of the model; an SVA assertion of one access per
       macro per cycle in every bench run.
   * - R4
     - Loading the 620 weight words over APB took over 71,000 core cycles,
       so no checked run fitted in 50,000 cycles.
     - High
     - Weights load through ``s_pix`` in load mode, four transfers a word
       at the core clock (about 2,500 cycles); APB reads them back.
     - ``idle`` and ``halfrate`` print their cycle counts and stay under
       50,000.
   * - R5
     - The tile outline was sized from its synthesized area and left no room
       for scan flops, the clock tree, repair and hold buffers.
     - High
     - Outlines are sized from the expected placed area (scan flops and 15%
       for the tree, repair and taps), then from the trial placement.
     - The floorplan check on the placed databases of both levels.
   * - R6
     - The locked cell ceiling allows three times the estimate.
     - Medium
     - None: the ceiling leaves room for synthesis settings. The cell counts
       of each synthesis are recorded against the estimates.
     - The run table in runs/.
   * - R7
     - Supply straps that cross the whole die run through the keep-out.
     - Low
     - An all-layer routing blockage covers the keep-out, and the straps
       stop at its edges.
     - The floorplan check, which is seen to fail on a database with one
       strap across the keep-out.
   * - R8
     - A stream could accept a transfer in the cycle in which the core reset
       asserted, because ``tready`` came from a flop with a synchronous
       reset.
     - Medium
     - Fixed differently from the plan, because of S3: the core reset is
       synchronized on assertion, the port handshake registers close first
       and the logic behind them is reset one cycle later. No transfer
       happens from the fourth ``clk`` edge after ``rst_n`` falls.
     - ``resets`` asserts ``rst_n`` at several phases against transfers and
       offers a transfer and an APB access right after the reset ends.
   * - R9
     - With ``apb_pready`` registered, a slave that armed on the setup phase
       missed a setup phase that fell in its own reset and hung.
     - Medium
     - The slave answers any access phase that it has not answered yet, one
       wait state later, whatever it saw of the setup phase.
     - ``resets`` starts accesses in the last cycle of the APB reset and in
       the first cycle after it.
   * - S1
     - With a stride of 120 columns, the ninth strip of a 1,024-column frame
       has only 64 real columns, and a block that always works on 128 columns
       pads in the wrong place or loses the right edge.
     - High
     - The ``STRIP`` register has a width bit (128 or 64 columns). The layers
       pad and the warp clamps at that width; the receiver keeps columns 4 to
       63 of the ninth strip.
     - ``warp`` and ``resets`` run 64-column strips against the model.
   * - S2
     - After a core reset alone, senders that keep running can pair the hidden
       state and the pixels of different strips without any error.
     - High
     - A core reset clears ``ARMED``, which keeps every input ``tready`` low
       until software has restarted the three senders at one strip and
       written ``CMD.START``. Misplaced ``tuser`` or ``tlast`` set
       ``IRQ_STATUS.FRAMING``.
     - ``resets`` checks that no transfer is accepted before
       ``CMD.START``; ``warp`` injects a misplaced ``tuser`` and ``tlast``.
   * - S3
     - An asynchronous reset edge reaches flops with synchronous resets and
       the ports' handshakes without timing, so SRAM addresses can move in a
       setup window and a running neighbour can see ``tready`` fall between
       its own flops.
     - High
     - Assertion is synchronized as well as release. The ports close from
       registers and memory accesses stop before the logic is reset.
     - ``resets``; static timing covers every path from the synchronizer
       outputs.
   * - F1
     - The outlines were frozen with the RTL, but no limit held them, so a
       later change could grow either die and still sign off.
     - Low
     - The sign-off limits carry the frozen outlines as goals on the die
       area: the tile at most 3,834 um2 and the top at most 152,883 um2.
     - The goals item of both levels' whole sign-off runs.
   * - F2
     - The tile signed off at +23.9 ps and the top at +28.2 ps, but the same
       layouts timed flat gave +6.8 ps at SS, so a later change could fail
       the chip while both levels passed.
     - High
     - The difference lay in the flat session, not in the budgets or the
       tile's views. Its constraints counted the top's port budgets from the
       mean clock arrival over every flop of the flat netlist, about 20 ps
       later than the top's own, its timer counted inputs that switch
       together, and it read the flow's parasitics. Timed from the top's own
       reference, with inputs one by one and the sign-off's parasitics, the
       flat worst slack lies within 0.1 ps of the tile's sign-off, and the
       paths across the tiles' pins within 6 ps of the top's.
     - ``make flat-compare`` after both whole runs, which fails when the
       flat worst slack lies more than 3 ps below the levels' own, and its
       case with inputs counted together, which must fail.
   * - F3
     - The run records gave the worst slack of each level, but not the
       paths behind it.
     - Low
     - The worst setup and hold paths of each level and mode stand in the
       run records, each with what dominates it and what would be tried
       next.
     - The whole sign-off runs of the final layouts.
   * - F4
     - ``test_mode`` reached no logic, and in scan shift the chip and write
       enables of all 19 SRAMs followed the chain contents, so every shift
       read and wrote the memories at random.
     - High
     - While ``test_mode`` is high, each SRAM wrapper holds its memory's chip
       enable and write enable low. Both SDCs hold ``test_mode`` by case
       analysis, and its allowance as an unread input is gone.
     - The top's scan shift, which counts every clock edge at which a memory
       is enabled (none of 19 with ``test_mode`` high) and must fail with
       ``test_mode`` low; ``idle`` loads and reads back a word with
       ``test_mode`` high.
   * - F5
     - The interface specification left four cases open: a weight word whose
       fourth transfer meets a core reset, ``LOAD_COUNT`` after a core reset
       ends load mode, ``WDATA`` after an APB reset that meets a pending
       read-back, and ``test_mode`` high with ``scan_en`` low, which now
       holds every SRAM inactive.
     - Medium
     - The specification gives each outcome as the RTL has it. A word is
       kept only when its fourth transfer comes before ``rst_n`` falls.
       ``LOAD_COUNT`` keeps the value that last crossed, up to 10 ``pclk``
       cycles behind, until the next load writes a word. An APB reset
       abandons the read-back and ``WDATA`` reads 0. ``test_mode`` must be
       low, and while it is high loaded words are lost and read-backs return
       an undefined word. The RTL was not changed.
     - ``resets`` resets the core at each edge around a fourth transfer and
       at seven points of the ``LOAD_COUNT`` copy, and reads ``WDATA`` after
       an APB reset. ``idle`` loads and reads back a word with ``test_mode``
       high. Each check fails on a copy of the RTL with that behaviour
       broken.
   * - F6
     - The read-backs during a strip ran with a fixed pause of 30 ``pclk``
       cycles, tuned to the layer timing of a 64-column strip. The read-back
       checks depended on that one timing, so a change of the schedule could
       let a mutant of the read-back logic survive unseen, and no read-back
       met the writes of a load.
     - Medium
     - Each read-back during a strip waits for a sixteenth of the output row
       in which none has started yet, and all four ``WDATA`` words are
       compared. During loads, words already written are read back while the
       load goes on.
     - ``warp``, which fails unless its read-backs cover all 16 slots of a
       row, and ``resets``. A copy of the RTL whose read-back ignores the
       load's writes passed the old bench and fails both runs.
   * - M1
     - The lead and its tolerance (up to 67 ps at SS) come out of every
       input path's setup time, and 1.0's worst path into a memory had only
       32 ps, so the paths into the memories and the gates' enables, which
       lose the gate's delay as well, were expected at -23 to -77 ps.
     - High
     - None in the design. The worst 1.0 input paths carried hold buffers
       that the lead removes, and setup repair runs after the tree step.
       The plan's budget now counts the tolerance and names the source of
       the gate's delay.
     - ``make memory-timing`` on the routed top: input setup at least
       +33.6 ps (output staging bank), gate enables at least +88.1 ps, read
       paths at least +88.8 ps, all at SS with flow extraction. Sign-off
       slack of the routed top: setup +28.1 ps at SS, hold +7.9 ps at FF,
       after the timing ECO of the memory clock record.
   * - M2
     - The plan gave neither the place nor the depth of the enable logic, and
       the warp banks' enables, the stream arbitration and the single
       ``stop`` register that reaches all 19 gates are its likely worst
       paths.
     - Medium
     - The plan says how each gate's enable slack is reported. No register
       was added in front of the enables and ``stop`` was not copied,
       because the enables have at least 88 ps to spare.
     - ``make memory-timing``, which gives each gate's enable setup at SS
       and hold at FF beside its memory's figures.
   * - M3
     - The lead is measured against the mean arrival of a memory's driving
       registers, while hold depends on the earliest of them, so a
       register clocked ahead of the mean keeps its hold buffers, and the
       count after the tree understates the count after routing.
     - Medium
     - The plan says so. The lead stays against the mean, because the
       earliest register of a memory can be far ahead of the rest and would
       take setup from every other path into it.
     - ``make memory-timing`` on the 1.0 and 1.1 layouts: 912 and 158 hold
       buffers on the memories' inputs, 79 of the 158 on the pixel ring,
       whose write-data registers sit behind their own gate.
   * - M4
     - The tree step had no stopping rule, a gate's clock could hang from a
       long upper-level wire, and later repair, placement or routing could
       take the lead away.
     - Medium
     - A gate that reaches the clock port's net without its lead stays
       there and hold repair takes the rest. The flow prints each memory's
       arrival after the step, and the routed top is measured again with
       extracted parasitics.
     - The tree step's log, ``make memory-timing`` (memories at -36.9 to
       -60.0 ps from their registers at SS on the routed top), and sign-off
       clocks and electrical, which bound clock slew and load.
   * - M5
     - The freeze table said ``test_mode`` reaches no logic, while the new
       section gates every memory with it, so which statement holds decided
       whether the memories are clocked and written in a shift.
     - High
     - The freeze row now says that since finding F4 ``test_mode`` reaches
       the SRAM wrappers alone. Both SDCs hold it by case analysis, as
       before.
     - The top's scan shift, which now also counts every rise of a memory's
       clock pin: 0 on the 1.1 top with ``test_mode`` high, 112,100 on the
       1.0 layout, whose memories were clocked but never enabled, and it
       must fail with ``test_mode`` low.
   * - M6
     - Scan insertion that joins every gate's test pin to ``scan_en`` would
       clock the memories through every shift.
     - Low
     - None. The flow's scan step swaps and stitches flops alone.
     - The top's scan shift counts memory clock edges, so such a netlist
       fails.
   * - M7
     - The plan did not say what the chains cannot test: the memories, the
       nets into them, the gates' enables and the gates, and the flops that
       capture ``rd_out`` need masking in capture.
     - Low
     - The plan says so, and that the memories are tested functionally.
     - Documentation only. No capture patterns are made here.
   * - M8
     - The order of release of ``stop`` and ``rst`` was not stated, and a
       weight read-back whose read meets ``stop`` now leaves the held word
       in the read-back register, where 1.0's model left an unknown value.
     - Medium
     - None in the design. ``stop`` and ``rst`` both follow the second
       synchronizer stage, ``stop`` at once and ``rst`` one cycle later, on
       assertion and on release. A read that ``stop`` blocks raises no
       acknowledge, because ``rst`` clears it in the next cycle, and the
       read-back is repeated after the reset, as the interface
       specification gives it.
     - Not covered by a test. No bench run resets the core in the cycles of
       a read-back's read, and the bench is locked for this release, so the
       case rests on the reading of the RTL above. ``resets`` covers core
       resets around load transfers and an APB reset with a read-back
       pending, and passed on the 1.1 RTL.
   * - M9
     - The standard-cell power targets do not count the memories, and the
       gates, delay buffers and longer clock wires add power in every cycle.
     - Medium
     - None. The three runs were measured again.
     - ``make power-figures`` on the 1.1 layout: standard cells 153.8 mW at
       full load (153.4 mW in 1.0), 13.8 mW at idle (9.0%) and 83.1 mW at
       half rate (54.1%); SRAMs 11.0, 2.4 and 6.6 mW, estimates.
   * - M10
     - 19 x 3.87 mW is 73.6 mW, not the 76.1 mW that the plan gave, and the
       figures were not marked as estimates.
     - Low
     - The plan gives the split (73.6 mW on the clock pins, 2.4 mW of
       leakage), calls it an estimate from typical-only views and names
       its run record.
     - The SRAM power record, whose model reproduces 1.0's idle figure
       exactly.
   * - M11
     - The delay buffer's family and the gate's delay had no source.
     - Low
     - The plan names the delay buffer as one of the tree's own low-Vt
       family and the gate's delay as the flow's timing at the memory's pin
       load.
     - Documentation only.
   * - M12
     - ``test_mode`` could change while ``clk`` runs, inside the gate's
       closing window.
     - Low
     - The plan states that ``test_mode`` is static: it changes only while
       the clocks are stopped or the core is in reset, and both modes hold
       it by case analysis.
     - Sign-off's exceptions and constraints checks of both modes.
