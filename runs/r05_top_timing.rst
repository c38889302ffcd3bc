.. ============================================================================
.. r05_top_timing.rst : top placed timing after the column copies
.. ============================================================================

==========================================
R05: top timing after the column copies
==========================================

1. Causes found in R04
======================

- The SRAM placement loop matched every instance under ``g_memory[L]``, not
  only the SRAMs, and fixed 1,608 pattern-controller cells on top of their
  SRAM at the south edge. The APB decode then ran from the spine to them
  and back through the DAC rows.
- Synthesis merged the eight lanes' feed registers into one register each,
  so one flop drove all eight lanes on a half-cycle path.
- The reset synchronizer's scan-mode multiplexer left a combinational path
  from ``core_rst_n`` into every flop of the domain.

2. Fixes
========

The loop places blocks only. Each column registers its own copy of the APB
access (write, word, half) and of the returning read data, so the spine to
column paths are register to register, at a cost of two core cycles of APB
latency. A synthesis hook (``flow/spg_top/feed_keep.tcl``) splits the feed
registers into bits and keeps each cell, which leaves eight copies of each.
In scan mode the synchronizer's second stage loads the port, so the bypass
starts from a register.

3. Result
=========

The following table compares the runs at SS with the flow's SDC.

=============================  ==========  ==========
Figure                         R04         R05
=============================  ==========  ==========
WNS (ps)                       -541.7      -453.4
TNS (ps)                       -27,391     -14,880.5
Violating endpoints            389         179
Cells (with macros)            27,004      28,053
Flops                          4,571       5,323
SLVT                           12.7%       13.0%
=============================  ==========  ==========

The groups named above are now positive (the column paths +133.7 ps, the
feed registers +51.7 ps and more, the reset port +813 ps). The new worst
paths launch the SRAM addresses from the columns' falling-edge registers:

::

    -453.4  feed_arm[2]        ->  g_memory[2].u_pattern_ctrl.ram_addr[2] (falling)
    -381.6  feed_arm[2]        ->  g_memory[2].u_pattern_ctrl.ram_addr[0] (falling)
    -333.9  feed_arm[3]        ->  g_memory[3].u_pattern_ctrl.ram_addr[2] (falling)
    -146.5  u_lane0/sts_underflow  ->  collect_underflow[0]
    -109.5  g_memory[1].u_pattern_ctrl.apb_pending  ->  ram_ce (falling)

The address multiplexer has only local inputs, but global placement moved
its gates out of the column into the spine and over lane 3, because the
seeding sets only the starting positions. A fence for each column's cells,
and keeping all but the port buffers out of the DAC rows, are the next
fixes. They were not run. The target of -45 ps is missed.
