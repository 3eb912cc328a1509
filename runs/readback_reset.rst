Read-back across a core reset
=============================

The interface specification kept the weight memory and the APB registers
through a core reset, but did not say what becomes of a read-back that is
pending when ``rst_n`` falls. Read from ``rtl/dnr_cdc_readback.sv``: the
core reset clears the clk side of the crossing (``waiting``, ``answer``,
``rb_req``) but not the pclk side's ``request``, so the read is issued again
once the reset ends, and an answer that the reset cut short is either seen
by the pclk side, with ``rb_data`` (which has no reset) still holding the
word, or missed, and then the read is issued again. No run had checked
this.

A scratch copy of the bench (not committed) wrote ``WADDR`` on an idle,
armed core and dropped ``rst_n`` 0 to 119 cycles later, one run for each
offset, then read ``WDATA0`` and ``WDATA3`` after the release. All 120
returned the stored word; polling ``STATUS`` showed ``READBACK`` clear 115
cycles after the write.

The ``resets`` run of ``tb/dnr_top_tb.sv`` now ends with the phase
"read-back across a core reset": 40 read-backs, with ``rst_n`` falling 1
to 157 clk edges after the ``WADDR`` write, in steps of four, each checked
by ``WADDR``, ``WDATA0`` and ``WDATA3`` after the release. The
specification's Resets section now states the behaviour.

Runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run signoff/dnr_top.toml --only bench`` with the new phase
     - PASS, 9 of 9 items; the ``resets`` run took 55,711 cycles (32,037
       before) and 9.6 s
   * - the ``resets`` run on a scratch copy of the RTL whose core reset sets
       ``answer`` in ``dnr_cdc_readback`` to 1
     - BENCH FAIL, only in the new phase::

           ERROR in read-back across a core reset: read of WDATA0 returned 00000000, expected 790a6f5d under mask ffffffff

The RTL was not changed.
