Verification
============

The denoiser is signed off at two levels, the MAC tile ``dnr_tile`` and the
top ``dnr_top``, by the sign-off command configured in ``signoff/``. It runs
the self-checking testbench on the RTL and the netlists, proves equivalence
and checks timing, power and layout. A few targets of the specification lie
outside what it measures, and the project checks them with its own scripts.

Testbenches
-----------

The top testbench (``tb/dnr_top_tb.sv``) drives the stream and APB ports of
``dnr_top`` from the specification in ``doc/interface.rst`` and checks every
output pixel and hidden-state word against the vectors of the bit-exact
model in ``tests/cases/``. The sign-off runs it on the RTL and on the
netlists of both levels, with these runs:

.. list-table::
   :header-rows: 1

   * - Run
     - What it drives
   * - ``workload``
     - one strip at full rate, which gives the cycle count and the activity
       for power
   * - ``idle``, ``halfrate``
     - a reduced strip after an idle gap, and one at half the pixel rate.
       ``idle`` also loads and reads back a word with ``test_mode`` high
   * - ``warp``
     - motion vectors at and beyond their limit and at the strip's edges,
       misplaced framing, and read-backs during a load and in every
       sixteenth of a row
   * - ``resets``
     - products, scales and shifts at their extremes, with core and APB
       resets at several phases of a strip, and 40 read-backs each met by a
       core reset at another point of its flight. Core resets at each edge
       around a weight word's fourth transfer and across the copy of
       ``LOAD_COUNT``, and ``WDATA`` read after an APB reset that met a
       read-back
   * - ``reset_events``
     - 64 x 1 strips, each followed by a core reset 0 to 2 cycles after its
       last ``m_pix`` transfer, or after a last ``s_pix`` transfer with
       ``tlast`` low, at phases across the ``pclk`` period
   * - ``apb_reset``
     - register reads and writes whose access phase begins at the second
       ``pclk`` edge after ``presetn`` falls, and 40 ``WDATA0`` reads whose
       word arrives as ``presetn`` falls
   * - ``held_framing``
     - six core resets 100 cycles into a stall in which the input buffer of
       ``s_hid``, ``s_pix`` or ``s_mv`` holds a transfer with ``tuser`` or
       ``tlast`` misplaced, as its last or last but one word

Read-backs are checked in a way that does not depend on the schedule's
timing. During a strip, the bench measures the period of the output rows and
splits each row into 16 slots. Each read-back waits for a slot in which no
read-back of the current round has started, and all four ``WDATA`` words are
compared with the stored word. ``warp`` fails when its strip's read-backs do
not cover every slot at least once. During the weight loads of ``warp`` and
``resets``, words already written are read back while the load goes on.

The two reset runs place their events against ``pclk`` on purpose, because
an event near a reset edge crosses between the clocks and can be kept at one
phase and lost at another. ``reset_events`` holds the strip's last beat and
releases it so that it transfers at a set time after a ``pclk`` edge.
``rst_n`` falls 0, 1 or 2 cycles after that transfer and stays low for 30
cycles. Ten ``pclk`` cycles after the release, ``IRQ_STATUS`` must read
``DONE`` (or ``FRAMING``) alone, with ``apb_irq`` high. The transfer steps
through the ``pclk`` period, so each fall time meets two phases 5 ns apart
in the six ``DONE`` strips and three in the nine ``FRAMING`` strips.

``held_framing`` runs 64 x 128 strips in which one stream has no sender,
so the strip stalls. The port under test and ``s_mv`` offer a transfer at
every cycle, and the port must take exactly 10 rows and two transfers of
``s_hid`` (642), 6 rows and two of ``s_pix`` (386), or 2 block rows and two
of ``s_mv`` (10) and then stall. The faulty word is the last one taken
(``tuser`` high at column 1) or the one before it (``tlast`` high at column
0). ``rst_n`` falls 100 cycles into the stall and stays low for 30 cycles.
Ten ``pclk`` cycles after the release, ``IRQ_STATUS`` must read ``FRAMING``
alone, with ``apb_irq`` high, and no output transfer may have come.

``apb_reset`` drives the APB master at its own timing, because the agent
expects one wait state, and counts ``pclk`` edges from each ``presetn``
edge. ``presetn`` stays low for eight ``pclk`` cycles. Each register access must
keep ``apb_pready`` low from the third edge after the fall and complete at
the fifth edge after the rise, a read with the register's reset value and a
write taking effect then. The ``WDATA0`` reads start at once after a
``WADDR`` write, and ``presetn`` falls 3.0 to 3.9 periods after that write
completed. A read that completes by the third edge after the fall must
return the stored word, and a later one 0. The run fails if no read is
still waiting at the third edge.

The tile's sign-off also runs ``tb/dnr_tile_tb.sv`` on ``dnr_tile`` alone,
because the top's sequencer never sends a parameter word inside a group,
nor a group that mixes narrow and wide words. From three seeds it sends
random parameter words and wide, narrow and mixed groups, with idle gaps and
parameter writes during drains. Every cycle it checks ``wt_out_*`` against
the capture rule of the tile section of ``doc/plan.rst``, and it checks the
eight result beats of each group against its own accumulators and the
model's requantization. Each run takes under 0.1 s.

Coverage and mutants
--------------------

With both benches the tile reaches 100% of lines and branches, and the top
bench alone 98.2% and 96.2%. The top reaches 99.7% of lines and 99.0% of
branches. Mutants are drawn by the sign-off command. The tile's benches catch
30 of 30 and 20 of 20 in control logic, and the top's 30 of 30 and 19 of 20.

The top's one survivor holds the chip enable of warp bank 4 at 1
(``rtl/dnr_warp.sv``, ``u_warp.g_bank[4].u_sram.ce``). The bank is then
read in cycles whose data nothing uses, and stays enabled in the cycles of a
reset in which every memory access stops. Since release 1.1 its clock gate
then also stays open, which costs power alone. Read from the warp unit's RTL,
both change only power, or warp window contents that a strip writes again
before it reads them, so no test at the ports is expected to see this
mutant. No proof of that was run. The sign-off would set it aside by its
rule for unused reads, but its analysis does not finish on the top.

A bench check of the specification's rule that no memory access starts
after the third edge of a core reset caught the mutant, but it reached the
memories by ``bind``, and the sign-off's design check fails a bench that
reaches inside the design; it was taken out (``runs/memory_rule.rst``). An
assertion in the RTL would not catch it either, since mutants are drawn from
the RTL without its assertions.

Project checks
--------------

Each check is a make target that prints its progress and ends in PASS or
FAIL. A check that cannot run (a missing file, a line that it cannot read, or
a simulation past its time limit) fails. Outputs go to ``build/checks/``.

.. list-table::
   :header-rows: 1

   * - Target
     - Reads
     - Passes when
   * - ``tile-scan``
     - netlist of the tile's last layout database
     - the chain shifts every bit through, with no mismatch or unknown
   * - ``top-scan``
     - netlists of the top's last database and of the tile
     - all 20 chains shift every bit through, with no mismatch or unknown,
       and no SRAM's clock pin rises or is enabled at any clock edge of the
       shift
   * - ``reset-check``
     - RTL of the top and its tiles, then both synthesized netlists
     - no control output is unknown after reset
   * - ``reset-start``
     - RTL of the top and its tiles
     - from an unknown start and from 8 random starts, every register reads
       its reset value after both resets, ``apb_irq`` stays low with nothing
       sent, and a misplaced hidden-state transfer sets ``FRAMING``
   * - ``tile-mix``
     - DEF of the tile's last database
     - SLVT at most 28% of cells, at least 95% of flops behind clock gates,
       every routed cell of exactly one kind
   * - ``top-mix``
     - DEF of the top's last database, and the tile's
     - the same limits, for the top alone and with its 16 tiles
   * - ``flat-timing``
     - final netlists and SPEF of the top and the tile, both SDCs; in
       ``make signoff`` those that the two sign-off runs exported and
       extracted
     - setup and hold met at SS and FF in both modes, with every tile copy
       linked to its gates and every loaded net annotated
   * - ``flat-compare``
     - the flat sessions' logs and both levels' sign-off timing tables
     - the flat worst slack at most 3 ps below the worse level's own, for
       setup at SS and hold at FF in both modes
   * - ``power-figures``
     - final netlists and SPEF, activity of the ``workload``, ``idle`` and
       ``halfrate`` runs on those netlists
     - idle standard-cell power at most 15% and half rate at most 60% of
       full load, at TT
   * - ``power-map``
     - instance power of the full-load run, final DEFs of both levels
     - over a 150 um window, the keep-out's slot runs within 90% of the
       hottest slot of the tile field, each tile slot judged with its cells
       moved into the keep-out's place

The last database is the routed one (``6_final``) once it exists and the
placed one (``3_place``) before. The top reads the tile netlist of the same
stage as the tile views that it was built from. A target rebuilds the database
that it reads when the inputs of that database have changed.

Scan shift
----------

The scan check writes a Verilog netlist from the layout database and traces
every chain in it before simulating. A chain starts at bit c of ``scan_in``
and passes through buffers, inverters, scan flops (``SI`` to ``QN``) and, at
the top, through one tile instance. It must end at bit c of ``scan_out``. The
trace fails on a chain that stops, forks, loops or ends at another output,
and on a scan flop that no chain reaches. It gives each chain its length and
its inversion. ASAP7's scan flop has only a ``QN`` output, so every flop
inverts, and the chain inverts when its flops and inverters are odd in
number.

The testbench then holds the netlist in shift mode:

.. list-table::
   :header-rows: 1

   * - Input
     - Value
   * - ``clk``, ``pclk``
     - 100 MHz, in phase
   * - ``scan_en``, ``test_mode``
     - high
   * - ``rst_n``, ``presetn``
     - high
   * - every other input
     - low

Each chain receives the pattern 0011 repeated, shifted by its index, for its
length plus 8 cycles, and then a single one at a cycle of its own. From the
cycle at which the first bit reaches ``scan_out``, every bit is compared with
the bit shifted in one chain length earlier, inverted when the chain inverts.
A mismatch or an unknown value fails. The walking one catches a chain whose
length is off by a multiple of four, which the 0011 pattern alone would pass,
and the phases differ between chains, so that one chain's bits cannot pass
for another's.

At the top, a checker bound into each SRAM model counts every rise of its
clock pin, and the clock edges at which its chip enable or write enable is
high or unknown. The shift fails unless all 19 memories are watched and none
is clocked or enabled. Each SRAM's clock gate is held shut in test mode, so a
netlist whose gates pass the clock fails, as the 1.0 layout, whose memories
were clocked on every shift edge, does with 112,100 edges. The case
``top-scan-case-test-mode-low`` runs the same shift with ``test_mode`` low,
where the memories' enables follow the chains, and must fail.

The netlists run on the kit's cell models with zero delays and without timing
checks. The kit models the regular Vt only, so the check makes renamed copies
for the low and super-low Vt cells, whose function is the same. The SRAMs run
on the models in ``tb/models/``.

Reset
-----

The reset check runs the top from a state in which every register is
unknown, first as RTL and then as the synthesized netlists of the top and the
tile. The inputs stay idle: every ``tvalid`` and ``tready`` input is low,
there is no APB access, and ``scan_en`` and ``test_mode`` are low. Both
clocks run at their functional rates (``clk`` at 1.44 GHz, ``pclk`` at
100 MHz).

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - ``rst_n`` and ``presetn`` low
     - 8 ``pclk`` cycles from the start
   * - ``presetn`` released
     - at the end of those cycles
   * - ``rst_n`` released
     - once ``presetn`` has been high for 4 ``pclk`` cycles, as the interface
       specification requires at power-up
   * - outputs checked
     - from the release of ``rst_n`` for 300 ``pclk`` cycles (about 4,300 ``clk`` cycles)

Each control output is read at every falling edge of its own clock:

.. list-table::
   :header-rows: 1

   * - Clock
     - Outputs
   * - ``clk``
     - ``s_pix_tready``, ``s_hid_tready``, ``s_mv_tready``, ``m_pix_tvalid``,
       ``m_pix_tlast``, ``m_pix_tuser``, ``m_hid_tvalid``, ``m_hid_tlast``,
       ``m_hid_tuser``
   * - ``pclk``
     - ``apb_pready``, ``apb_pslverr``, ``apb_irq``

One unknown value fails the check, and the log lists each output that was
unknown and in how many cycles. The data outputs (``m_pix_tdata``,
``m_hid_tdata``, ``apb_prdata``) and ``scan_out`` are not checked.

Reset start
-----------

The reset start check asks of both resets what the reset check does not:
that the state that they leave behaves as the interface specification says.
It runs the RTL of the top nine times, once in four states from a state in
which every register is unknown, and eight times with ``dnr_top`` in two
states from a start drawn at random (draws 1 to 8). The resets follow the
reset check's steps, and the streams stay idle but for one transfer:

.. list-table::
   :header-rows: 1

   * - Step
     - Passes when
   * - 10 ``pclk`` cycles after ``rst_n`` is released, read all 13
       registers
     - each reads its reset value of the register table, with ``STATUS``
       at 0 and ``WDATA0`` to ``WDATA3`` at 0
   * - write 0x3 to ``IRQ_ENABLE``, and watch ``apb_irq`` for 100 ``pclk``
       cycles
     - ``apb_irq`` is low at every falling edge of ``pclk``, and
       ``IRQ_STATUS`` then reads 0
   * - write ``CMD.START``
     - ``STATUS`` reads 0x1 (``ARMED``) five ``pclk`` cycles later
   * - send one ``s_hid`` transfer with ``tuser`` and ``tlast`` low, at row
       0 and column 0 of a strip, where ``tuser`` must be high
     - ``apb_irq`` rises within 20 ``pclk`` cycles, and ``IRQ_STATUS`` reads
       0x2 (``FRAMING`` alone)

Every access must complete without ``apb_pslverr`` within 2,000 wait
states. A run fails on any of these, on a simulator exit other than 0, and
on a log without exactly one verdict line. The runs go four side by side,
and their figures are in ``runs/reset_start.rst``.

The case ``reset-start-case-framing`` removes the reset of the framing event
(``ev_framing`` in ``rtl/dnr_seq_strip.sv``) from a copy of the RTL and must
fail. The event then keeps its start value through the core's reset, and
because the APB side leaves its reset first, the framing crossing carries a
start value of 1 to ``IRQ_STATUS``. Random starts 4 and 8 read ``FRAMING``
set after both resets and ``apb_irq`` high with nothing sent, and the case
fails on them. Its four-state run and the other six random starts pass. In
four states the event's input is 0 from the first ``clk`` edge on, since no
transfer is offered, so the event is 0 before the reset takes hold. The
draws are fixed, so the case fails the same way at every run.

The check runs the RTL only, and reads neither the data outputs nor
``scan_out``.

Vt and clock gating
-------------------

The mix check reads the DEF of a level and counts every standard cell but the
taps, fill and decaps. The SRAMs and the tile instances are blocks, not
cells, and are left out too. The SLVT share is the number of cells whose name
ends in ``_SL`` over all that were counted, and it must not exceed 28%.

A flop is behind a clock gate when the net at its clock pin is driven by an
ICG cell, directly or through buffers and inverters only. A flop clocked
through any other cell, or from a port, counts as ungated, and the check lists
such flops by their clock source. At least 95% of the flops must be gated.

For the top, the check also gives both figures for the whole block with its
16 tiles, taking each tile's figures from the tile's DEF. Because each level
is held to both limits, the whole block meets them too.
