Denoiser interface
=================

The denoiser ``dnr_top`` takes one plane of a fluoroscopy sequence in vertical
strips and returns the denoised strip together with the new hidden state of a
recurrent network. This document gives everything that is seen at the ports
and registers. The bit-exact reference is ``model/dnr_model.py``, which
follows this text.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.44 GHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - Core reset, active low
   * - ``s_pix_tdata``
     - in
     - 32
     - ``clk``
     - Pixel in bits 11:0, noise map in bits 19:12, bits 31:20 ignored
   * - ``s_pix_tvalid``, ``s_pix_tready``, ``s_pix_tlast``, ``s_pix_tuser``
     - in, out, in, in
     - 1
     - ``clk``
     - Pixel stream handshake and framing
   * - ``s_hid_tdata``
     - in
     - 64
     - ``clk``
     - Previous hidden state, channel c in bits 8c+7:8c, two's complement
   * - ``s_hid_tvalid``, ``s_hid_tready``, ``s_hid_tlast``, ``s_hid_tuser``
     - in, out, in, in
     - 1
     - ``clk``
     - Hidden-state stream handshake and framing
   * - ``s_mv_tdata``
     - in
     - 32
     - ``clk``
     - Motion vector, dx in bits 15:0 and dy in bits 31:16, two's complement, 1/16 pixel
   * - ``s_mv_tvalid``, ``s_mv_tready``, ``s_mv_tlast``, ``s_mv_tuser``
     - in, out, in, in
     - 1
     - ``clk``
     - Motion-vector stream handshake and framing
   * - ``m_pix_tdata``
     - out
     - 16
     - ``clk``
     - Denoised pixel, unsigned
   * - ``m_pix_tvalid``, ``m_pix_tready``, ``m_pix_tlast``, ``m_pix_tuser``
     - out, in, out, out
     - 1
     - ``clk``
     - Output pixel stream handshake and framing
   * - ``m_hid_tdata``
     - out
     - 64
     - ``clk``
     - New hidden state, channel c in bits 8c+7:8c
   * - ``m_hid_tvalid``, ``m_hid_tready``, ``m_hid_tlast``, ``m_hid_tuser``
     - out, in, out, out
     - 1
     - ``clk``
     - Output hidden-state stream handshake and framing
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - ``pclk``
     - APB reset, active low
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - Byte address; bits 1:0 are ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - APB4 control
   * - ``apb_pwdata``, ``apb_pstrb``, ``apb_pprot``
     - in
     - 32, 4, 3
     - ``pclk``
     - Write data and strobes; ``apb_pprot`` is ignored
   * - ``apb_pready``, ``apb_prdata``, ``apb_pslverr``
     - out
     - 1, 32, 1
     - ``pclk``
     - APB4 response
   * - ``apb_irq``
     - out
     - 1
     - ``pclk``
     - Interrupt, active high, level
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - Scan shift enable and test mode, both low in functional operation (see Test mode)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20
     -
     - Scan chains

Every stream follows AXI4-Stream: a transfer happens on a rising ``clk`` edge
at which ``tvalid`` and ``tready`` are both high. The block never withdraws
``tvalid`` or changes ``tdata``, ``tlast`` or ``tuser`` of an output before the
transfer happens. The senders must not make one input stream wait on another,
because the block takes the hidden state up to ten rows and two transfers
ahead of the pixels.
The receivers must not make one output stream wait on the other either,
because the block offers ``m_pix`` and ``m_hid`` at most seven transfers
apart.

Strips
------

A frame of 1,024 columns is cut into strips of 128 columns that overlap by 8.
Strip k starts at frame column 120k for k = 0 to 7. The ninth strip starts at
column 960 and is 64 columns wide. The receiver keeps columns 4 to 123 of a
full strip (0 to 123 of the first), and columns 4 to 63 of the ninth. The
warp clamps at the strip's edge, so where the motion has a horizontal
component, up to seven kept columns on each side of a seam differ from the
network run on the whole frame, and the difference carries into later frames
through the hidden state.

The block sees only the strip. Its width W (128 or 64) and height H (1 to
1,024 rows) come from the ``STRIP`` register, captured when the first transfer
of a strip is accepted. A write of ``STRIP`` applies to every strip whose
first transfer is accepted after the write has completed. Every stream
carries the strip in raster order, row by row and left to right within a row:

.. list-table::
   :header-rows: 1

   * - Stream
     - Transfers a strip
     - ``tuser``
     - ``tlast``
   * - ``s_pix``, ``s_hid``, ``m_pix``, ``m_hid``
     - W x H
     - first transfer of the strip
     - last transfer of each row
   * - ``s_mv``
     - W/16 x ceil(H/16)
     - first transfer of the strip
     - last vector of each block row

Vector b of block row r applies to the 16 x 16 pixels at columns 16b to 16b+15
and rows 16r to 16r+15 of the strip. A block row of the last blocks may extend
past row H-1.

The block checks ``tuser`` and ``tlast`` of every input transfer against its
position. A mismatch sets ``IRQ_STATUS.FRAMING``, and the transfer is still
used at the position that the count gives.

Strips do not overlap in the block. The first transfer of a strip is accepted
only once every output transfer of the previous strip has completed, the
block is armed (``STATUS.ARMED``) and not in load mode.

Computation
-----------

All arithmetic is on integers. ``sat8`` clamps to -128..127. Shifts of signed
values are arithmetic (floor).

Inputs of the first layer
~~~~~~~~~~~~~~~~~~~~~~~~~

For the pixel p (12 bits) and the noise map n (8 bits) of one position, the
first layer's ten input channels are:

.. list-table::
   :header-rows: 1

   * - Channel
     - Value
   * - 0
     - p[11:4] with bit 7 inverted, read as INT8 (p/16 - 128)
   * - 1
     - n with bit 7 inverted, read as INT8 (n - 128)
   * - 2 to 9
     - warped hidden-state channels 0 to 7

Warp
~~~~

Each motion-vector component is first clamped to -96..96 (6 pixels). For the
pixel at column x and row y with the vector (dx, dy) of its block:

.. code-block:: text

   px = 16x + dx        py = 16y + dy
   x0 = px >> 4         fx = px & 15
   y0 = py >> 4         fy = py & 15
   xa = clamp(x0, 0, W-1)    xb = clamp(x0+1, 0, W-1)
   ya = clamp(y0, 0, H-1)    yb = clamp(y0+1, 0, H-1)
   h  = ((16-fx)(16-fy) S[ya][xa] + fx(16-fy) S[ya][xb]
        + (16-fx)fy S[yb][xa] + fx fy S[yb][xb] + 128) >> 8

S is the previous hidden state of the strip as received on ``s_hid``, per
channel. The result always lies in -128..127.

Layers
~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Kernel
     - Inputs
     - Outputs
     - Weight words
     - First word
   * - L1
     - 1 x 1
     - 10
     - 16
     - 10
     - 0
   * - L2
     - 3 x 3
     - 16
     - 16
     - 144
     - 10
   * - L3
     - 3 x 3
     - 16
     - 16
     - 144
     - 154
   * - L4
     - 3 x 3
     - 16
     - 16
     - 144
     - 298
   * - L5
     - 3 x 3
     - 16
     - 16
     - 144
     - 442
   * - L6
     - 1 x 1
     - 16
     - 9
     - 16
     - 586

A weight word holds 16 INT8 weights, the weight of output channel j in bits
8j+7:8j. Word i of a 1 x 1 layer belongs to input channel i. Word i of a 3 x 3
layer belongs to input channel i mod 16 and tap t = i / 16, which reads the
input at row y + t/3 - 1 and column x + t mod 3 - 1. Inputs outside the strip
(row below 0 or above H-1, column below 0 or above W-1) are zero. Weights of
L6's output channels 9 to 15 are not used.

For each output channel the 32-bit accumulator is the sum of weight times
input over the layer's words. It is then requantized with the channel's scale
s (unsigned, 16 bits) and shift k (0 to 31):

.. code-block:: text

   v = acc * s                                (49-bit signed)
   r = v                                 if k = 0
   r = (v + 2^(k-1)) >> k                if k > 0 and v >= 0
   r = (v + 2^(k-1) - 1) >> k            if k > 0 and v < 0
   out = sat8(r)

This rounds half away from zero.

Outputs
~~~~~~~

L6 gives the residual e (channel 0) and the new hidden state (channels 1 to 8,
which become ``m_hid_tdata`` channels 0 to 7). The denoised pixel is
``max(p - 16e, 0)``, with p the input pixel of the same position, and it fits
in 16 bits.

Parameter memory
~~~~~~~~~~~~~~~~

The weight memory holds 768 words of 128 bits. Words 0 to 601 are the weights
above. Layer l (1 to 6) has three parameter words from word 599 + 3l:

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 602 + 3(l-1)
     - scales of channels 0 to 7, channel j in bits 16j+15:16j
   * - 603 + 3(l-1)
     - scales of channels 8 to 15, channel j in bits 16(j-8)+15:16(j-8)
   * - 604 + 3(l-1)
     - shifts, channel j in bits 8j+4:8j; bits 8j+7:8j+5 are ignored

Words 620 to 767 are not used by the network and can be written and read
back.

Throughput
----------

With every input available and every output ready, the block emits a row of
128 pixels at most every 5,120 cycles (40 a pixel) in steady state. A
64-column strip takes at most 2,720 cycles a row, because the waits at the
six layer changes of a row do not shrink with the width. A strip of H rows
takes about (H + 0.3) row periods.

Load mode
---------

Weights and parameters are written through ``s_pix``. Setting ``CTRL.LOAD``
requests load mode. The core enters it when it is armed and no strip is in
flight, resets its word address to 0, and sets ``STATUS.LOADING``. With the
core armed and no strip in flight, load mode has begun when the write that
sets ``CTRL.LOAD`` completes, and has ended when the write that clears it
completes. Each group of four ``s_pix`` transfers then forms one word, the
first transfer giving bits 31:0 and the fourth bits 127:96, and the word is
written at the next address. ``tuser`` and ``tlast`` are ignored, and words
past address 767 are dropped. ``LOAD_COUNT`` gives the number of words
written. On entry into load mode, ``LOAD_COUNT`` returns to 0, except after a
core reset (see Resets). Clearing ``CTRL.LOAD`` ends load mode; one to three
transfers of an unfinished word are discarded. While the core is in load
mode, ``s_hid_tready`` and ``s_mv_tready`` are low.

``LOAD_COUNT`` is copied to the APB side by a handshake, so during a load it
trails the words written by a few ``pclk`` cycles. The Resets section
describes what a core reset does to a load and to ``LOAD_COUNT``.

Writing ``CTRL.LOAD`` to 1 while ``STATUS.BUSY`` reads 1 completes with
``apb_pslverr`` and leaves the bit clear. ``STATUS.BUSY`` lags the core by up
to three ``pclk`` cycles; a write that slips through in that window is
accepted, and load mode then starts at the end of the strip.

Registers
---------

The APB4 slave answers every access with exactly one wait state (``apb_pready``
high in the second cycle of the access phase), except reads of ``WDATA0`` to
``WDATA3`` while a read-back is pending, which wait until the word has
arrived. Accesses to an address not in the table complete with
``apb_pslverr``; reads of them return 0 and writes change nothing.
``apb_pstrb`` bits that are low keep the corresponding bytes of a written
register.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x444E5201
     - Block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``LOAD``: request load mode
   * - 0x008
     - ``CMD``
     - WO, reads 0
     -
     - bit 0 ``START``: writing 1 arms the input streams until the next core
       reset
   * - 0x00C
     - ``STATUS``
     - RO
     - see text
     - bit 0 ``ARMED``, bit 1 ``BUSY`` (a strip in flight), bit 2 ``LOADING``,
       bit 3 ``CORE_RESET`` (core in reset), bit 4 ``READBACK`` (read-back pending)
   * - 0x010
     - ``STRIP``
     - RW
     - 0x00000400
     - bits 10:0 ``HEIGHT`` (1 to 1,024), bit 16 ``NARROW`` (W = 64 when set, else 128)
   * - 0x014
     - ``LOAD_COUNT``
     - RO
     - 0
     - bits 9:0 words written in the current or last load mode
   * - 0x018
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - bit 0 ``DONE`` (a strip completed), bit 1 ``FRAMING`` (``tuser`` or
       ``tlast`` out of place). ``DONE`` is set within five ``pclk`` cycles
       after the strip's last output transfer, and ``FRAMING`` before the
       ``DONE`` of the strip that carried the faulty transfer.
   * - 0x01C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - same bits; ``apb_irq`` is high while any enabled bit of ``IRQ_STATUS`` is set
   * - 0x020
     - ``WADDR``
     - RW
     - 0
     - bits 9:0 word address for read-back (0 to 767); a write starts the
       read-back. A write while a read-back is pending replaces it.
   * - 0x024 to 0x030
     - ``WDATA0`` to ``WDATA3``
     - RO
     - 0
     - bits 31:0 to 127:96 of the word read back

A write to a read-only register changes nothing and completes without error,
but for ``WDATA0`` to ``WDATA3`` during a core reset (see Resets). Bits
outside the fields read 0, and writes to them are ignored. A write of
``HEIGHT`` outside 1 to 1,024, or of ``WADDR`` above 767, completes with
``apb_pslverr`` and changes nothing. A read-back is served in a cycle in
which the weight memory is otherwise idle, so it may wait up to one row
period for a layer change while a strip runs. The word returned is the one
stored at that cycle. An ``IRQ_STATUS`` bit that the core sets in the same
cycle as software clears it stays set.

Resets
------

``rst_n`` and ``presetn`` are asynchronous inputs, each active low and
synchronized to its own clock on assertion and on release, so a reset acts
two to three cycles of its clock after the edge. The clocks must run during
a reset. Hold ``rst_n`` or ``presetn`` low for at least four ``pclk`` cycles.
``pclk`` may stop while ``clk`` runs, but stop ``clk`` only together with
``pclk``.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Every input ``tready`` and output ``tvalid`` is driven low by a
       register at the third rising ``clk`` edge after ``rst_n`` falls, so no
       transfer happens from the fourth edge on. No memory access starts
       after the third edge, and the logic behind the ports is reset at the
       fourth. (A fall that meets the first edge's setup window can add one
       cycle.) The pipeline empties, the strip in flight is lost, ``ARMED`` and
       ``LOADING`` clear, and the contents of the weight memory and every APB
       register are kept. A strip whose last output transfer is accepted at
       the first, second or third rising ``clk`` edge after ``rst_n`` falls is
       lost too. Its ``DONE`` may not be set, nor ``FRAMING`` for a transfer
       accepted at those edges. A read-back that is pending is served after
       the reset, and ``WDATA0`` to ``WDATA3`` then hold the word stored at
       the address in ``WADDR``.
   * - ``presetn`` alone
     - The APB registers return to their reset values. Clearing ``LOAD`` ends
       load mode. A strip in flight keeps the height and width that it
       captured. A read-back that is pending is abandoned. From the end of
       the reset, ``STATUS.READBACK`` is clear and ``WDATA0`` to ``WDATA3``
       read 0 with one wait state. The word that the core may still fetch
       for the abandoned read is discarded, so write ``WADDR`` again to read
       a word.

A core reset in load mode keeps every word whose fourth transfer was accepted
at or before the last rising ``clk`` edge before ``rst_n`` falls. A word whose
fourth transfer is accepted at the first, second or third edge after the fall
is lost and not counted, and so are the transfers of an unfinished word. (A fall in the setup window of the first edge can move this limit one
edge later.) ``CTRL.LOAD`` stays set, so the core enters load mode again from
word 0 once software writes ``CMD.START``.

A core reset also stops the copy of ``LOAD_COUNT`` to the APB side.
``LOAD_COUNT`` then keeps the value that last crossed, which can be short of
the words written by those written in the last 10 ``pclk`` cycles before
``rst_n`` fell (36 words at one transfer a cycle). It keeps that value after
the core has entered load mode again, until the new load has written its first
word. An APB reset clears it to 0, and a copy under way as ``presetn`` falls
may still land afterwards. To learn which words the reset let through, read
them back, or load again from word 0.

After a core reset the input streams stay closed (every input ``tready`` low)
until software writes ``CMD.START``. Software first restarts all three senders
at the same strip, so that their first transfers carry ``tuser``.

An APB access to core state (``CMD``, a write of ``CTRL.LOAD``, ``WADDR`` and
``WDATA0`` to ``WDATA3``) completes with ``apb_pslverr`` while the core is in
reset. The APB side learns of a core reset three ``pclk`` cycles after the
core does, so an access that completes within three ``pclk`` cycles after the
core enters or leaves its reset, at the third rising ``clk`` edge after the
``rst_n`` edge, may end either way. Outside that window the outcome is fixed.

The APB side leaves its reset at the third rising ``pclk`` edge after
``presetn`` rises. An access that is under way before then is not lost: it
completes with ``apb_pready`` high in the cycle after the APB side leaves its
reset, at the fifth rising ``pclk`` edge after ``presetn`` rises.

At power-up, ``rst_n`` must stay low until ``presetn`` has been high for four
``pclk`` cycles, so that the core leaves reset after the registers that it
reads.

Test mode
---------

``test_mode`` must be low in functional operation. While it is high, the chip
enable and write enable of every SRAM are held inactive, whatever ``scan_en``
is, so that neither a scan shift nor a capture reads or writes a memory. With
``scan_en`` low the logic still runs, but no memory is read or written:

.. list-table::
   :header-rows: 1

   * - Operation with ``test_mode`` high
     - Outcome
   * - Weight load
     - Every word is lost, and the word stored before at its address stays.
       ``LOAD_COUNT`` still counts the words.
   * - Read-back
     - Completes as usual, but ``WDATA0`` to ``WDATA3`` hold an undefined
       word, because a memory's read data is undefined after a cycle in
       which its chip enable was inactive.
   * - Strip
     - ``m_pix_tdata`` and ``m_hid_tdata`` are undefined, because the line
       buffers, the warp window and the weights read nothing.

Once ``test_mode`` is low again, the memories hold the words stored before it
rose, and a read-back returns them. Load again any word that was written while
``test_mode`` was high.

Scan
----

In scan shift, ``scan_en`` and ``test_mode`` are high and both clocks run at
100 MHz. Chain c shifts from ``scan_in[c]`` to ``scan_out[c]``. Chains 0 to 15
each pass through one tile, chains 16 to 18 hold the rest of the core clock
domain and chain 19 the APB domain.
