Framing lost at a core reset for words held in the input buffers
================================================================

A misplaced input transfer did not set ``IRQ_STATUS.FRAMING`` when a core
reset came while the transfer was still held in its input buffer. The
interface specification excuses only transfers accepted at the first to
third rising ``clk`` edge after ``rst_n`` falls, so this broke its framing
rule. The RTL was frozen; the failing bench run below is the reason for its
change, the fourth since the freeze.

Cause and mend
--------------

The framing checks sat in the consumers behind the input skid buffers: the
pixel writer (``dnr_linebuf_pixel``), the warp unit (``dnr_warp``) and its
vector buffer (``dnr_warp_vectors``). A word was checked only when it left
its buffer. While a consumer was stalled, its buffer held the last two
accepted words, and the core reset cleared the buffer's occupancy, so those
words were never checked. A word that a consumer took at the third edge
after the fall was checked, but the reset at the fourth edge cleared the
check's flag and ``ev_framing`` before the event reached the framing
crossing.

The mend (bac14e3) moves the check to the ports. The strip unit
(``dnr_seq_strip``) registers ``tuser`` and ``tlast`` with each port
handshake, beside the late copy of the handshake that its transfer counts
already take, and checks them in the next cycle. ``tuser`` is expected on a
stream's first transfer of the strip, and ``tlast`` where the count of
transfers left is 1 modulo the row length (W, or W/16 for the vectors),
since a strip is a whole number of rows and block rows. Words of a load are
not checked, as before. A misplaced transfer taken at edge N sets
``ev_framing`` at N + 2, and the framing crossing takes the event at N + 3,
so a transfer taken at the last edge before the fall reaches the crossing
at the third edge after it, one edge before the reset acts. The crossing
keeps an event through a reset of the core alone (``reset_mend.rst``). The
input buffers no longer carry the framing bits, and the consumers' checks
are gone. The buffers' depth is unchanged, so the hidden-state lead of ten
rows and two transfers stands.

Bench run
---------

The run ``held_framing`` of ``tb/dnr_top_tb.sv`` was added before the mend
(48c10ff). It makes six core resets, each 100 cycles into a stall in which
the input buffer of ``s_hid``, ``s_pix`` or ``s_mv`` holds a misplaced
transfer as its last word (``tuser`` high at column 1) or last but one
(``tlast`` high at column 0). ``doc/verification.rst`` gives its steps. It
was run in the sign-off's bench (``signoff run signoff/dnr_top.toml --only
lock,design,bench``) on the RTL before the mend, and in the whole sign-off
of 974ee6f, whose RTL is that of the mend:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of e93819f
     - RTL with the mend (bac14e3)
   * - ``held_framing``
     - BENCH FAIL: ``FRAMING`` lost in 6 of 6 core resets
     - BENCH PASS, none lost, 1.9 s
   * - the seven earlier runs
     - BENCH PASS
     - BENCH PASS

The first failure on the RTL before the mend::

    ERROR in core reset with s_hid transfer 641 (tuser high) in the input
    buffer: IRQ_STATUS reads 00000000 and apb_irq 0 after s_hid transfer 641,
    tuser high, held 100 cycles before rst_n fell, expected 00000002 and
    apb_irq high

Before the mend the ports stalled at the same counts (642, 386 and 10
transfers), which the run checks, so the run fails only on ``FRAMING``.
The run gave the same verdicts and counts in the four-state simulator
(seed 1) on both RTLs.

The reset start check's case lost its register, the warp unit's
``hid_framing_q``. It now removes the reset of the one framing register left
on the core side, ``ev_framing`` in the strip unit
(``reset-start-case-framing``). It fails in random starts 4 and 8, which read
``FRAMING`` set after both resets with nothing sent. Its four-state run
passes, because the event's input is 0 from the first edge on while no
transfer is offered (``doc/verification.rst``, Reset start). ``make
reset-start`` passes in 9 of 9 runs on the mended RTL.

Layout
------

The top was laid out again by the flow from the mended RTL; the tile's RTL
did not change, and its layout is the same as before. No ECO or metal change
was made, so no ECO script or patch stands outside the flow.

The first layout (bac14e3) failed sign-off's electrical check on one net and
passed every other top check that had finished when the run was stopped:

::

    FAIL  electrical   11 of 13 items passed, 3360 s
            fail slew/func/SS: 7 pins over; worst rebuffer4460/A 0.3315 ns (at most 0.32), ...
            fail slew/shift/SS: 7 pins over; worst rebuffer4460/A 0.3315 ns (at most 0.32), ...

The seven pins are the driver and the six loads of one net, the output of
the inverter of ``test_mode`` (INVx1), with 17 fF of wire. Under the case
analysis of either mode the net is constant, so the layout tool's repair saw
a slew of 50 ps on it, while sign-off judges it as if it switched. With the
case on ``test_mode`` lifted, the layout tool reads the same seven pins at
up to 0.344 ns. The net had met the limit in earlier layouts by its
placement alone.

The mend (974ee6f) repairs the design rules on the global routes with
``test_mode`` free, and the final stage now stops where any pin is over its
slew or capacitance limit with ``test_mode`` free. Run on the first layout,
that stage stopped as it must::

    final: 7 pins over their slew or capacitance limit
    Error: finish.tcl, 70 final: design rule violations are left, see .../6_final_design_rules.txt

On the new layout it reads 0. Only the stages from global routing on ran
again as changed; synthesis, floorplan, placement and the clock tree gave the
same databases as before.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - ``signoff run signoff/dnr_top.toml --only lock,design,bench``, the
       RTL of e93819f with the bench of 48c10ff
     - 48c10ff
     - bench FAIL, 11 of 12 items: ``held_framing`` lost ``FRAMING`` in 6 of
       6 resets
   * - ``make signoff``, first layout
     - bac14e3
     - ``dnr_tile`` SIGNOFF PASS; ``dnr_top`` electrical FAIL (7 pins over
       the slew limit on one net), every other finished check passed; the
       run was stopped there
   * - ``make signoff``
     - 974ee6f
     - ``dnr_tile`` SIGNOFF PASS (28 checks). The top's run stopped at once
       with SIGNOFF ERROR, because the stopped run above had left files in
       its folder
   * - ``signoff run signoff/dnr_top.toml`` and the steps of ``make
       signoff`` after it, by the same commands, on the same build
     - 974ee6f
     - ``dnr_top`` SIGNOFF PASS (30 checks, record compared); every own step passed: flat compare with 0 of 4 bounds missed, power
       figures, scan shift of both levels, reset check, cell mix, power map,
       the package and its timing (16 of 16 slacks within 2.2 ps), the six
       cases failing as they must, and both floorplan checks. 149 min with
       the CI run beside it, exit 0
   * - ``.ci/run``, clean clone, empty HOME, beside the top's sign-off
     - a64f869
     - 35 checks passed, 0 failed, 2,817 s. The clone's flow gave the same
       DEFs of both levels as the sign-off's build

Figures
-------

From the sign-off of 974ee6f, against release 1.2 at d34b3ef
(``reset_mend.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - d34b3ef
     - 974ee6f
   * - Top setup at SS, sign-off (ps)
     - +23.6
     - +26.4
   * - Top hold at FF, sign-off (ps)
     - +7.4
     - +1.4
   * - Tile setup at SS, hold (ps)
     - +26.8, +7.4
     - +26.8, +7.4
   * - Flat setup, hold (ps)
     - +26.6, +7.4
     - +26.8, +1.5
   * - Top port-register skew (ps)
     - 21.5
     - 20.7
   * - Top shift setup at SS (ps)
     - +6,928.6
     - +6,849.1
   * - Top cells: synthesized, placed, routed
     - 26,089, 31,089, 35,005
     - 25,662, 30,794, 34,029
   * - Whole design: placed, routed
     - 262,929, 275,197
     - 262,634, 274,221
   * - Top design repair, hold repair (routed)
     - 4,401, 2,970
     - 4,337, 2,220
   * - Memory-input hold buffers
     - 140
     - 51
   * - Standard-cell power, full load, idle, half rate (mW)
     - 150.591, 13.648, 81.474
     - 149.905, 12.969, 80.795
   * - Static IR drop, top (%)
     - 0.52
     - 0.44
   * - Keep-out: share of the hottest slot, rank
     - 97.2%, 5 of 17
     - 96.6%, 5 of 17
   * - Top coverage: lines, branches
     - 99.74%, 99.03%
     - 99.74% (1,161 of 1,164), 99.04% (414 of 418)
   * - Top mutants: all, control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20 (the same survivor, warp bank 4's chip enable)

The top's hold at FF is +1.4 ps, met with the 8 ps of hold uncertainty but
under the +5 ps that releases 1.1 and 1.2 set, although the flow's own
timing read +7.6 ps. The worst path runs from the input ``m_pix_tready``
to ``pix_row_seen``, whose clock arrives 53 ps after the registers' mean at
FF, and sign-off's input delays count from its own reference register
(``u_hid_in.m_tdata[38]``), not the flow's. No mend was tried: it needs a
new layout and another sign-off, which did not fit in this change.
Standard-cell power at full load, 149.9 mW, now meets release 1.2's
150.0 mW.

Not checked
-----------

No release run (``SIGNOFF_FLAGS=--release``) was made of this layout, and
the sign-off was not repeated from a clean clone; the CI run's clean clone
gave the same DEFs. The bench run covers the pixel, hidden-state and
vector ports with one faulty word each, at W = 64 only.
