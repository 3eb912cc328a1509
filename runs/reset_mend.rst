Reset faults at the top's ports, and the layout and sign-off after them
=======================================================================

Two faults at the ports of ``dnr_top`` broke the interface specification's
Resets section. The RTL was frozen; the failing bench runs below are the
reason for its change, the third since the freeze.

Faults and their causes
-----------------------

1. ``IRQ_STATUS.DONE`` was lost when ``rst_n`` fell just after a strip's
   last output transfer, and ``FRAMING`` in the same way after a faulty
   transfer. ``dnr_cdc_pulse`` cleared its request and its queue under the
   source domain's reset, which in ``u_done`` and ``u_framing`` is the core
   reset. The core raises the event two cycles after the transfer, so the
   core reset at the fourth edge after the fall dropped the request unless
   ``pclk`` had already sampled it through its two stages.
2. An APB access completed at the fourth rising ``pclk`` edge after
   ``presetn`` fell, with the APB reset already registered. ``dnr_apb``
   loaded ``apb_pready`` from the access at the third edge, and the early
   output of the APB reset synchronizer (``u_prst``) was left open, unlike
   the core's.

The mend (a87cb2e):

- The pulse crossing keeps its request until it is answered, and the
  events queued behind it, through a reset of its source side alone. It
  clears them only when both sides are in reset, as at power-up, with the
  target's reset synchronized into the source clock (``u_apb_reset_sync`` in
  ``dnr_cdc`` for the two interrupt crossings, the existing
  ``u_reset_sync`` for the ``START`` crossing, whose APB side can also be
  reset alone).
- ``dnr_apb`` completes no access once the APB reset synchronizer's early
  output is up, so an access under way as ``presetn`` falls completes at
  the fifth rising ``pclk`` edge after ``presetn`` rises.

Sign-off's crossings list gained the new synchronizer
(``u_prst.rst_q`` to ``u_cdc.u_apb_reset_sync.stage1``).

Bench runs
----------

The runs ``reset_events`` and ``apb_reset`` of ``tb/dnr_top_tb.sv`` were
added before the mend (``runs/bench_cases.rst`` gives their phases). Each
was run in the sign-off's bench (``signoff run signoff/dnr_top.toml --only
lock,design,bench``) on the RTL before and after the mend:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL before the mend
     - RTL with the mend
   * - ``reset_events``
     - BENCH FAIL: ``DONE`` lost in 6 of 6 strips (falls 0, 1 and 2 cycles
       after the last transfer), ``FRAMING`` lost in 8 of 9
     - BENCH PASS, none lost, 4.8 s
   * - ``apb_reset``
     - BENCH FAIL: 12 of 12 register accesses and 40 of 40 ``WDATA0``
       reads completed at the fourth edge after ``presetn`` fell
     - BENCH PASS, 2.2 s
   * - the five earlier runs
     - BENCH PASS
     - BENCH PASS, the same logs and figures

The first failure on the RTL before the mend::

    ERROR in core reset after a strip's last output: IRQ_STATUS reads 00000000
    and apb_irq 0 after rst_n fell after edge N + 0, with the strip's last m_pix
    transfer at edge N, 2.033 ns after a pclk edge, expected 00000001 and
    apb_irq high

Top coverage with the new runs: lines 99.74% (1,153 of 1,156) and
branches 99.03% (408 of 412), the same as without them.

Layout
------

The top was laid out again by the flow from the mended RTL; the tile's RTL
did not change, and its layout is the same as before. No ECO or metal
change was made, so no ECO script or patch stands outside the flow. The
flow gives the same layout in a clean clone and in a checkout that starts
from an empty build: both read 150.591 mW of standard-cell power and the
same slacks.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - ``make signoff SIGNOFF_FLAGS=--release``, clean clone, empty HOME
     - 5b85251
     - ``dnr_tile`` SIGNOFF PASS (27 checks); ``dnr_top`` 28 checks passed,
       record failed: ``excepted_endpoints`` 716 against 712 recorded (the
       new synchronizer's first stage adds four endpoints under the
       crossing bounds). Own steps: all passed but the package timing, 15
       of 16 slacks within 13.9 ps (the tile's shift setup at SS 18.7 ps
       under sign-off). 76 min.
   * - ``signoff run --record signoff/dnr_top.toml --only exceptions`` on
       that build
     - 5b85251
     - ``excepted_endpoints`` recorded as 716 (c661afc)
   * - ``make views handoff-timing handoff-compare`` on that build, with
       constraints for each corner and OpenSTA sessions
     - 13e84e2 and 77b4eab on 5b85251
     - 16 of 16 slacks within 1.8 ps of sign-off (``handoff_timing.rst``)
   * - ``make signoff SIGNOFF_FLAGS=--release``, clean clone, empty HOME
     - d34b3ef
     - ``dnr_tile`` SIGNOFF PASS (27 checks), ``dnr_top`` SIGNOFF PASS (29
       checks), every own step passed, package timing 16 of 16 within 1.8
       ps; the same DEFs as the run of 5b85251. 85 min, exit 0
       (``release_1.2.txt``). Release 1.2 is declared at this commit.
   * - ``.ci/run``, clean clone, empty HOME, beside the release run
     - d34b3ef
     - checks 33 passed, 0 failed, 1,649 s
   * - ``.ci/run``, clean clone, empty HOME, beside the release run
     - 5b85251
     - checks 33 passed, 0 failed, 1,615 s

Figures
-------

From the clean-clone release run of d34b3ef, against the 1.2 candidate at
d9850cc (``release_1.2.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - d9850cc
     - d34b3ef
   * - Top setup at SS, sign-off (ps)
     - +17.9
     - +23.6
   * - Top hold at FF, sign-off (ps)
     - +7.3
     - +7.4
   * - Tile setup at SS, hold (ps)
     - +26.8, +7.4
     - +26.8, +7.4
   * - Flat setup, hold (ps)
     - +17.9, +7.3
     - +26.6, +7.4
   * - Top port-register skew (ps)
     - 24.4
     - 21.5
   * - Top shift setup at SS (ps)
     - +6,878.4
     - +6,928.6
   * - Top cells: synthesized, placed, routed
     - 25,668, 30,738, 34,772
     - 26,089, 31,089, 35,005
   * - Whole design: placed, routed
     - 262,578, 274,964
     - 262,929, 275,197
   * - Top design repair, hold repair (routed)
     - 4,474, 2,993
     - 4,401, 2,970
   * - Memory-input hold buffers
     - 85
     - 140
   * - Standard-cell power, full load, idle, half rate (mW)
     - 150.245, 13.409, 81.19
     - 150.591, 13.648, 81.474
   * - Static IR drop, top (%)
     - 0.48
     - 0.52
   * - Keep-out: share of the hottest slot, rank
     - 96.0%, 4 of 17
     - 97.2%, 5 of 17

The top's setup now meets release 1.2's +20 ps; its power target is still
missed, by 0.6 mW. The flat compare's setup bound is met at its tolerance:
flat setup reads +26.6 ps against the top's +23.6 ps, 3.0 ps apart, and the
tolerance is 3.0 ps.
