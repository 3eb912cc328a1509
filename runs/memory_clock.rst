Memory clock arrival and the top's hold buffers
===============================================

Each SRAM asks for 50 ps of hold on every input at every corner. In release
1.0 the memories hung on the register tree and were clocked within about
20 ps of the registers that drive them, so hold repair padded their
address, data and enable nets: 912 hold buffers of the top's 5,632 stand on
them in the 1.0 layout. Release 1.1 puts a clock gate in front of each
memory, and the tree step now places each memory's clock arrival ahead of
its driving registers (the plan, section Memory clock arrival).

The counts below all come from one query, ``scripts/memory_timing.tcl``
(``make memory-timing``, with ``MEMORY_DB`` and ``MEMORY_SPEF`` for another
layout). It walks back from every input pin of every memory through any
chain of buffers and counts the instances that hold repair named
``holdN``, and it counts every such instance in the top.

Lead after the tree
-------------------

Each row is the clock tree stage (``4_cts.odb``, placement parasitics) of
the top with the clock gates in the RTL. The first two rows measure the lead
against the mean of all registers, and the rest against the mean of the
registers that start paths into each memory. The last three rows ran on the
placement with the interface pins in order, the first four on the 1.0 pin
placement.

.. list-table::
   :header-rows: 1

   * - Lead at SS (ps)
     - Measured against
     - Memories from their registers at SS (ps)
     - Hold buffers, memories' inputs
     - Hold buffers, top
     - Setup, hold after the tree (ps)
   * - 1.0, no lead
     - 
     - -9.8 to +5.8 (all registers)
     - 538
     - 2,722
     - +3.8, +6.2
   * - 30
     - all registers
     - -40.4 to -21.7
     - 267
     - 2,384
     - +0.9, +6.1
   * - 50
     - all registers
     - -58.5 to -40.4
     - 218
     - 2,452
     - +4.1, +6.1
   * - 30
     - driving registers
     - -40.1 to -23.7
     - 297
     - 2,445
     - +8.8, +5.2
   * - 45
     - driving registers
     - -56.9 to -35.3
     - 123
     - 2,219
     - +6.7, +6.1
   * - 30
     - earliest driving register
     - -41.0 to -19.9
     - 174
     - 2,379
     - +5.1, +5.6
   * - 45
     - driving registers
     - -52.1 to -35.2
     - 215
     - 2,416
     - +0.6, +5.2
   * - 55
     - driving registers
     - -65.5 to -46.4
     - 58
     - 2,447
     - +2.0, +5.8

A lead against all registers leaves the pixel ring and the warp banks with
most of their buffers, because their write-data registers sit behind clock
gates of their own and are clocked well ahead of the mean. Against the
driving registers the count falls with the lead, and 55 ps, the value now in
``flow/dnr_top/settings.tcl``, left 58. The earliest driving register as the
reference reached only -41 ps before the tree step came to the clock port's
net on some gates, and it takes setup from every other path into the
memory. A gate that cannot reach its lead stays on the highest net it
reached.

Routed top
----------

On the routed top with the flow's extraction (``make memory-timing``):

.. list-table::
   :header-rows: 1

   * - Layout
     - Hold buffers, memories' inputs
     - Hold buffers, top
     - Input setup at SS (ps)
     - Gate enable setup at SS (ps)
     - Read setup at SS (ps)
   * - 1.0 (f54d546)
     - 912
     - 5,632
     - +32.2
     - 
     - +76.1
   * - 1.1, lead 55 ps, before the timing ECO
     - 158
     - 5,359
     - +33.6
     - +88.1
     - +88.8
   * - 1.1, after the timing ECO
     - 158
     - 5,342
     - +33.6
     - +88.1
     - +88.8

The memories' inputs keep 17% of 1.0's hold buffers, inside the quarter
that this release aims at. 79 of the 158 stand on the pixel ring (bank 6 of
the line buffer), whose write-data registers are clocked ahead of the
ring's other drivers. The memories arrive 36.9 to 60.0 ps ahead of their
registers at SS and 27.1 to 38.5 ps at FF.

Setup at the ports
------------------

The first sign-off slack run of the routed top with the lead
(``signoff run --only slack,electrical,clocks``) passed with setup
+17.9 ps at SS and hold +7.9 ps at FF, under the +20 ps that this release
asks for. Every path under +25 ps ran from a stream input port to its skid
register, for example::

    Startpoint: s_pix_tdata[10] (input port clocked by clk)
    Endpoint: u_pix_in.spare_data[10]$_DFF_P_
      u_weights.write_addr[6]$_DFF_P_/CLK   0.5225   (reference register, late)
      hold35584 ... hold35588, hold45806     six hold buffers, 178 ps
      u_pix_in.spare_data[10]$_DFF_P_/CLK    1.1467   (capture, early)
                                             0.0179   slack (MET)

The port budgets count from the register nearest the mean clock arrival,
which came about 21 ps after the skid registers at SS, against about 5 ps
in 1.0, and the hold buffers that repair put on these inputs after the
tree left 31 to 58 ps of hold at FF once the tree was routed. Holding the
port registers to 12 ps of the mean in place of 25 ps at the routing stage
(12 leaf buffers delayed in place of 3) moved sign-off setup only to
+18.6 ps and cost hold 2.5 ps (+5.4 ps). The flow's extraction put the skid
registers within 12 ps of the mean, where sign-off's put them about 21 ps
ahead, so their leaves were not delayed. That setting was not kept.

A timing ECO stage now runs on the routed top (``flow/dnr_top/eco.tcl``,
``5_2_eco.odb``). Each endpoint under +30 ps of setup at SS gives up one
hold buffer of its worst path, where every endpoint behind that buffer keeps
at least 30 ps of hold at FF, and the joined nets are routed again. It took
17 buffers off the paths of 17 of the 19 endpoints (the other two had no
buffer to give), with no router violation, and moved the flow's setup from +19.7 to +29.7 ps with
hold unchanged at +7.9 ps.
