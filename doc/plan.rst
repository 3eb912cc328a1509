Denoiser implementation plan
============================

The denoiser is hardened in two levels: ``dnr_tile``, a MAC tile placed
sixteen times, and ``dnr_top``, which holds the memories, the warp unit, the
sequencer, the stream ports and the APB registers around the tiles. The
external behaviour is given in the interface specification (Denoiser
interface). This document gives the microarchitecture, the
schedule, the memory map and the clocking, and sums up the floorplan and the
budgets, which the floorplan document (Denoiser floorplan) and the timing
budgets document derive in full.

Schedule
--------

The strip is processed in steps. Step s (0 to H+3) runs, in this order, the
layers whose rows exist:

.. list-table::
   :header-rows: 1

   * - Layer
     - Row
     - Reads
     - Writes
   * - L1
     - s
     - warp window, pixel ring
     - L2 ring, slot s mod 3
   * - L2
     - s-1
     - L2 ring
     - L3 ring, slot (s-1) mod 3
   * - L3
     - s-2
     - L3 ring
     - L4 ring, slot (s-2) mod 3
   * - L4
     - s-3
     - L4 ring
     - L5 ring, slot (s-3) mod 3
   * - L5
     - s-4
     - L5 ring
     - L2 ring, slot (s+1) mod 3 (L6 input)
   * - L6
     - s-4
     - L2 ring slot (s+1) mod 3, pixel ring
     - output staging, slot (s-4) mod 2

A layer on row r runs only for 0 <= r <= H-1. A 3 x 3 layer on row r reads
rows r-1, r and r+1 of its ring; when L2 runs on row s-1, the L2 ring holds
rows s-2, s-1 and s. The slot that L5 uses for the L6 input holds row s-2 of
L1's output, which L2 no longer needs in step s and L1 overwrites only in
step s+1.

L1 needs, before it starts in step s, pixel row s in the pixel ring, hidden
rows up to min(s+7, H-1) in the warp window and the motion vectors of block
row s/16. L6 needs staging slot (s-4) mod 2 to be drained.

Each layer is one phase. A phase issues the layer's three parameter words
into the parameter set that the previous layer did not use, then the layer's
weight words for each group of 16 pixels (W/16 groups), and then waits until
the collector has written the last result of the layer. The next phase's
parameter words go out while that wait lasts. Because a phase's reads start
only after the previous phase's writes have ended, and each phase reads and
writes different macros (see Memories), every macro sees at most one access
a cycle.

The sequencer issues one slot a cycle. A slot reads one activation word for
one tile, and two cycles later the weight memory reads the weight word of the
same index, so that both reach the tile in the same cycle. The offsets below
are counted from the cycle c in which the sequencer issues the slot.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - Ring or pixel-ring read
     - c+1
   * - Weight read
     - c+3
   * - Control of the word at tile 0
     - c+4
   * - Weight word and activation byte 0 at tile k
     - c+5+k
   * - Warp go of L1 (pixel x of the row on the warp output at go+8+x)
     - c-5, for slot 0 of the phase
   * - First result beat on ``res_data`` of tile k, whose last weight word is
       on ``wt_in_data`` in cycle d
     - d+8
   * - Collector write of tile k's word, whose first beat is on ``res_data``
       in cycle b
     - b+9
   * - Pixel-ring read of L6 for the tiles 4j to 4j+3, before the write of tile 4j
     - 4 cycles
   * - First slot of the next phase, after the last write
     - same cycle (its read follows the write by one cycle)

Between the last weight read of one phase and the first of the next, the
last word travels 2 cycles to tile 0 and 15 along the chain, tile 15 takes 15
cycles to its last result beat, the collector 2 cycles to the write, and the
next phase 3 cycles from that write to its first weight read. That leaves 36
idle cycles at each layer change. L1 waits 6 more for the warp, and saves the
6 idle slots at the end of its last group.

.. list-table::
   :header-rows: 1

   * - Part of one step (W = 128)
     - Cycles
   * - L1, 8 groups of 16 (10 words and 6 idle)
     - 128
   * - L2 to L5, 4 x 8 groups of 144
     - 4,608
   * - L6, 8 groups of 16
     - 128
   * - Wait at each of the six layer changes, 36
     - 216
   * - Total, against 40 x 128 = 5,120
     - 5,080

The waits do not shrink with the width, so a strip of W = 64 takes 2,432 +
216 = 2,648 cycles a step, within the 2,720 that the interface specification
allows.

Tile
----

``dnr_tile`` has ``LANES`` lanes (16), one for each output channel.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, registered in the tile
   * - ``wt_in_valid``, ``wt_in_kind``, ``wt_in_first``, ``wt_in_last``,
       ``wt_in_pset``, ``wt_in_narrow``
     - in
     - 1 each
     - Control of the word that arrives on ``wt_in_data`` in the next cycle
   * - ``wt_in_pidx``
     - in
     - 2
     - Parameter word index, with the control above
   * - ``wt_in_data``
     - in
     - 128
     - Weight or parameter word
   * - ``act_data``
     - in
     - 8
     - Activation for the word on ``wt_in_data`` in the same cycle
   * - ``wt_out_*``
     - out
     - as in
     - The same control and data, one cycle later
   * - ``res_data``
     - out
     - 16
     - Requantized channels 2i (bits 7:0) and 2i+1 (bits 15:8) in beat i
   * - ``res_valid``
     - out
     - 1
     - High for the eight beats of one pixel's result
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1
     - Scan chain of the tile

The control fields are:

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - ``valid``
     - The word is real; with ``valid`` low no data, accumulator or
       parameter register in the tile changes
   * - ``kind``
     - 0 for a weight word, 1 for a parameter word
   * - ``first``
     - Weight word: the accumulators load the product instead of adding it
   * - ``last``
     - Weight word: after this word the accumulators are copied to the
       holding registers and requantized with parameter set ``pset``
   * - ``pset``
     - Parameter word: the set written; last weight word: the set used
   * - ``pidx``
     - Parameter word: 0 scales of channels 0 to 7, 1 scales of channels 8 to
       15, 2 shifts
   * - ``narrow``
     - Weight word: lanes 9 to 15 are idle (L6)

The control of each word travels one cycle ahead of its data in a small
ungated register (``wt_out_*`` control comes from it), which follows its
inputs in every cycle, ``valid`` low or high. The clock gates of the
data bytes take their enables from that register, so they open for the word
that is arriving. A byte is captured when the arriving word is valid and its
lane is active; a parameter word enables every byte. The activation byte is
captured with the data, into one copy for each lane, gated the same way, so
idle lanes hold their multiplier operands.

Each lane registers the 8 x 8 signed product, and adds it to its 32-bit
accumulator in the next cycle. The add is split: the lower 16 bits are added
directly, and the upper half is chosen among its value minus one, itself and
plus one by the lower carry and the sign of the product. After the last word
each accumulator is also copied to a holding register. Two requantizers then
drain the holding registers, two channels a cycle, over eight beats. The
last words of two groups are at least 16 cycles apart, so a drain always
ends before the next copy. The drain reads the parameter set as it goes, so
that set must not be written until 16 cycles after the last word of a group
that uses it. When the last word of a group is narrow, the bytes of channels
9 to 15 in its result beats carry no value and must be ignored. An idle lane
ignores ``first`` too, so a group that has any wide word must begin with
one. The sequencer sends every word of a group with the same ``narrow``, and
writes each layer's parameters into the set that the layer before it does
not use.

Every tile input goes to a register, and every output leaves from one. The
tile resets only its control; data registers start unknown and are written
before they are read.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - ``dnr_axis_skid``
     - Two-entry buffer at every stream port; ``tready`` of an input and
       ``tvalid`` of an output leave from registers
   * - ``dnr_warp``
     - Warp window and its writes from ``s_hid``, motion-vector buffer,
       four reads a cycle and bilinear interpolation of eight channels a cycle
   * - ``dnr_seq``
     - Strip and step control, the phase schedule, chain control words,
       weight addresses, start of the warp, feeder and collector control
   * - ``dnr_weights``
     - Weight memory, load mode from ``s_pix``, read-back
   * - ``dnr_linebuf``
     - Line-buffer macros: rings, pixel ring written from ``s_pix``, output
       staging, one access a macro a cycle
   * - ``dnr_feed``
     - One 128-bit register for each tile, loaded one tile a cycle, giving
       each tile one activation byte a cycle
   * - ``dnr_collect``
     - Assembles each tile's eight result beats into a word and writes it to
       the next ring, or for L6 forms the denoised pixel and writes the output
       staging
   * - ``dnr_out``
     - Drains the output staging to ``m_pix`` and ``m_hid``
   * - ``dnr_apb``
     - APB4 registers in the ``pclk`` domain
   * - ``dnr_cdc``
     - Handshakes and synchronizers between ``pclk`` and ``clk``
   * - Wrappers
     - ``dnr_sram_256x128``, ``dnr_sram_256x64``, ``dnr_clock_gate``,
       ``dnr_sync``, ``dnr_reset_sync``

The weight chain runs from ``dnr_seq`` through tile 0 to tile 15. Tile k
therefore sees each word k cycles after tile 0, and the feeder delays tile
k's activation byte by the same k cycles.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Type
     - Contents
   * - ``u_weights`` banks 0 to 2
     - 256 x 128
     - Weight memory, word a in bank a / 256 at row a mod 256
   * - ``u_linebuf`` banks 0 to 2
     - 256 x 128
     - L2 ring (slot q at words 128q to 128q+127 of the 384) and L4 ring
       (the next 384 words)
   * - ``u_linebuf`` banks 3 to 5
     - 256 x 128
     - L3 ring and L5 ring, in the same arrangement
   * - ``u_linebuf`` bank 6
     - 256 x 128
     - Pixel ring: six rows of 32 words, four positions a word
   * - ``u_linebuf`` bank 7
     - 256 x 128
     - Output staging: two slots of 128 words
   * - ``u_warp`` banks 0 to 7
     - 256 x 64
     - Warp window: 16 rows of 128 positions; row y, column x in bank
       4 (x mod 2) + (y mod 4), at row 64 ((y mod 16) / 4) + x / 2

A ring word holds the 16 channels of one position, channel c in bits
8c+7:8c, at column x of the slot. A pixel-ring word holds positions 4w to
4w+3 of a row, position j in bits 20j+19:20j (pixel in the low 12 bits,
noise in the high 8). A staging word holds the denoised pixel in bits 15:0
and the hidden state in bits 79:16.

The L2 and L4 rings share banks 0 to 2, and the L3 and L5 rings banks 3 to
5, so a 3 x 3 layer always reads one group of banks and writes the other. The
four bilinear neighbours of a position fall into four different warp banks,
or onto the same word where the strip edge clamps them.

Writes from the input streams (pixel ring, warp window) and reads for the
output drain use a macro only in cycles in which the phase does not; the
stream then waits in its skid buffer. Pixel-ring writes stop from the warp go
of L1, and from the start of L6, until the phase's last result is written,
and the staging drain stops for the whole of L6. Pixel row y is written only
after L6 has finished row y-6, whose slot it takes. Each macro's port
multiplexer asserts that it sees at most one access a cycle, so every
simulation checks the schedule.

Each input port also closes after the last transfer of its strip, through a
register of its own beside the skid buffer, so that the next strip's first
transfer waits outside the block until the strip in flight has finished.

Clocks and resets
-----------------

``clk`` clocks everything but the APB registers, which run on ``pclk``.
``dnr_reset_sync`` synchronizes ``rst_n`` on assertion and release. Its
``stop`` output closes the stream ports and the memories one cycle before its
``rst`` output resets the core logic. Datapath registers take no reset;
control registers take a synchronous one. Register groups sit behind
``dnr_clock_gate``, whose test enable is ``scan_en``.

Memory clocks
~~~~~~~~~~~~~

Each memory's clock pin draws 2.69 pJ a cycle at TT whether the memory is
selected or not, 3.88 mW a macro at 1.44 GHz by its typical-only Liberty
view. Clocked every cycle, the 19 macros drew an estimated 76.1 mW at idle
in release 1.0 (73.6 mW on the clock pins and 2.4 mW of leakage), against
13.8 mW for all the standard cells (SRAM power by access duty, in the run
records). Each SRAM wrapper (``dnr_sram_256x128``,
``dnr_sram_256x64``) therefore clocks its macro through a
``dnr_clock_gate`` of its own, ``u_gate``, which drives only the macro's
``clk`` pin and is placed beside it.

.. list-table::
   :header-rows: 1

   * - Gate pin
     - Driven by
   * - Clock
     - ``clk``, from the register tree (see Memory clock arrival below)
   * - Enable
     - ``ce & ~test_mode``, the same term that drives the macro's ``ce_in``
   * - Test enable
     - Tied low

The gate's latch is open while ``clk`` is low and closes at the rising edge.
The port multiplexer decodes ``ce`` during a cycle from the requests of the
phase or stream that owns the macro, and the gate passes exactly the rising
edge that ends that cycle, at which the macro samples ``ce_in``, ``we_in``,
``addr_in`` and ``wd_in``, the same edge as in release 1.0. An unselected
cycle has no edge. The first access after an idle stretch therefore needs no
extra cycle, and the macro's read data stay on ``rd_out`` until its next
selected cycle. The design captures ``rd_out`` only in the cycle after a read,
so holding the word in place of the model's unknown value changes nothing
that the design uses.

The enable must meet the gate's setup time at the gate's own clock pin,
which is clocked ahead of the macro by the gate's delay and ahead of the
registers that drive the macro by the memory clock lead below. At SS the
enable path therefore has the period less the lead with its tolerance
(up to 67 ps), the gate's delay (about 25 ps at SS and 18 ps at FF, as
the flow's timing of the ``ICGx1_ASAP7_75t_R`` view gives it at the
macro's pin load), its setup time and the 21 ps of uncertainty. The flow
and sign-off time it like every other path, and ``make memory-timing``
reports each gate's enable slack beside the macro's input, read and hold
figures.

In test mode the enable is low, and the test enable is tied low rather than
joined to ``scan_en``. The gate then stays shut through shift and capture,
so no memory sees a clock edge while ``test_mode`` is high, whatever the
chains load into the port multiplexers. ``ce_in`` and ``we_in`` stay held
low too, as before. ``test_mode`` is a static mode input: it changes only
while the clocks are stopped or the core is in reset, and both modes'
constraints hold it by case analysis (0 in functional mode, 1 in shift).
The scan flow swaps and stitches flops alone and leaves every clock gate's
test enable as the RTL connects it.

The chains cannot test the memory arrays, the nets from the last flops into
``addr_in``, ``wd_in``, ``we_in`` and ``ce_in``, the gates' enable terms or
the gates themselves. The memories are tested functionally, by the weight
load and its APB read-back and by the streams. In capture, the flops that
take ``rd_out`` receive a word that no pattern controls, so a capture
pattern must mask them.

The memories take no reset. While ``rst_n`` is asserted, ``stop`` drops every
``ce`` one cycle before ``rst`` resets the core, so every gate is shut by the
time the core is in reset and stays shut until the first access that a new
phase or stream makes. A reset of the ``pclk`` domain reaches the memories
only through the core's handshakes, which leave ``ce`` to the core.

Memory clock arrival
~~~~~~~~~~~~~~~~~~~~

Each macro asks for 50 ps of hold on every input at every corner. A macro
clocked together with the registers that drive it meets that only with
delay on the data, and release 1.0 put 912 hold buffers on the memories'
address, data and enable nets. The tree now places each macro's clock pin
ahead of the registers that drive it, so that the hold need is met by the
clock arrival:

#. The register tree is built with the memory gates' clock pins as sinks.
#. Each gate's clock pin is then moved up the tree, one level at a time,
   until its macro's clock pin arrives at least the lead ahead of the mean
   arrival at the registers that start paths into the macro's inputs, at SS.
#. A macro that then arrives more than the tolerance ahead of that gets
   delay buffers in front of its gate's clock pin.
#. Timing repair runs after that, so that hold repair sees only what the
   lead leaves.

A gate whose clock pin reaches the clock port's net without its lead stays
there, and hold repair takes what is left. The flow prints each macro's
arrival after the tree step, and ``make memory-timing`` measures it again
on the routed top with extracted parasitics, against the registers' arrival
at that stage. The lead is measured against the mean of the registers that
drive the macro, so a register clocked well ahead of that mean, such as the
pixel writer's data registers behind their own gate, still needs hold
buffers.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
   * - Lead, at SS
     - 55 ps
   * - Tolerance
     - 12 ps
   * - Delay buffer
     - ``BUFx2_ASAP7_75t_L``, of the tree's own low-Vt family

The lead is taken from the paths into the macros' inputs at the fast
corner, where a register's clock-to-output and the shortest wire give about
35 ps against the macro's 50 ps hold and 8 ps of hold uncertainty. The tree
delay at SS is about 1.6 times that at FF, and a lead of 55 ps at SS came
out as 30 to 44 ps at FF on the placed top. Leads of 45 and 55 ps left 215
and 58 hold buffers on the memories' inputs after the tree, against 538 at
the same stage of release 1.0. The lead comes out of each input path's
setup time, which had at least 32 ps of slack into every macro in release
1.0 with the hold buffers in it, and the read paths gain the same amount.

Floorplan and budgets
---------------------

The outlines were first sized from the expected placed area: the
synthesized cells, 0.073 um2 more for each scan flop, and 15% for the clock
tree, repair, hold buffers and taps. They are now frozen with the RTL (see
RTL freeze below).

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - Core (um)
     - 47.142 x 75.600
     - 548.640 x 272.160
   * - Die (um)
     - 49.302 x 77.760, 3,833.7 um2
     - 552.960 x 276.480, 152,883.4 um2, 2:1
   * - Utilization target
     - 68%
     - 62%, less the 45 x 45 um keep-out
   * - Routing layers
     - M1 to M6, supplies out on M6
     - M1 to M7, supplies on vertical M7 straps
   * - Static drop budget
     - 1.5% a rail
     - 1.5% a rail, 3 mW for each SRAM
   * - Clock
     - 0.694 ns, insertion 229 ps at SS
     - 0.694 ns (``clk``), 10 ns (``pclk``)

The 3% static drop that each rail may lose is shared between the levels,
because the tile's drop adds to the top's. The tile's field is 3 rows of 6
slots with channels of at most 10 um; the keep-out takes row 2, column 3,
and the south-east slot holds the output stage beside the east edge. The
weight chain runs as a serpentine through the field, so every hop but the
one around the keep-out crosses a single channel. The tile's port budgets
leave the top 147 ps for the chain hop, enough for the 110 um detour around
the keep-out, and 360 ps of the 694 ps for the wires from the hub.

RTL freeze
----------

The RTL is frozen from the commit that declares it in the README. A later
change to ``rtl/`` needs a reason from a sign-off report, the design review
or a failing test, and the run record that gives it. The last changes before
the freeze came from the first whole sign-off runs of the top:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - ``dnr_reset_sync`` lost its test-mode bypass, and ``test_mode`` reaches
       no logic (since finding F4 of the design review it reaches the SRAM
       wrappers alone)
     - Synthesis merged the bypass muxes into the next-state logic of 703
       registers, where case analysis on ``test_mode`` did not cut them, and
       sign-off timed ``rst_n`` through them (setup -506 ps at SS). The
       synchronizer's stages are scan flops, so the chains set the reset in
       test without a bypass.
   * - The row-end events of ``m_pix`` and ``m_hid`` are registered beside
       the output buffers, in place of a register behind a clock gate in
       ``dnr_seq_strip``
     - ``m_pix_tready`` reached that gate in the hub, 350 um from the east
       edge, and missed setup by 19.7 ps in the flow. The strip counters see
       each row end in the same cycle as before.

The outline is derived from the routed areas of the layouts made just
before the freeze. The tile's routed cells took 2,431 um2, so a core of
3,575 um2 holds them at 68%. The core is 280 rows (75.600 um) high, as near
the former 1.6 aspect as the rows allow, and 873 sites (47.142 um) wide,
which keeps the die width 0.006 um over a multiple of the M5 pitch, so that
the north pins of a mirrored tile stay on the top's tracks. The top's own
routed cells took 8,576 um2, the sixteen tile outlines 61,340 um2 and the
memories 21,067 um2, so 62% asks for a core of 148,770 um2 with the keep-out.
The core is 126 steps of 2.16 um (272.160 um) high and 1,270 steps of
0.432 um (548.640 um) wide, which with the 2.16 um margins gives a die of
exactly 2:1.

.. list-table::
   :header-rows: 1

   * - Level
     - Core (um)
     - Die (um)
     - Die area (um2)
     - Routed utilization
   * - ``dnr_tile``
     - 47.142 x 75.600
     - 49.302 x 77.760
     - 3,833.7
     - 67.6%
   * - ``dnr_top``
     - 548.640 x 272.160
     - 552.960 x 276.480
     - 152,883.4
     - 61.7%, less the keep-out

The routed utilizations are those of ``scripts/check_floorplan.py`` on the
final layouts of the freeze (``runs/freeze.rst``).

