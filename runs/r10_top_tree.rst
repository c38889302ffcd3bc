.. ============================================================================
.. r10_top_tree.rst : top scan, clock tree and global routing
.. ============================================================================

==================================================
R10: top clock tree and global route, not closed
==================================================

1. Run
======

R08's placement was scanned, clock-tree built and globally routed with the
flow of b138222 (``make top-grt``), the lanes read by R09's routed views. The
top's own flops form 18 chains: 17 on core_clk of 312 or 313 flops, falling
edge first, and one of 94 on apb_clk. Seven synchronizer and reset flops stay
unscanned.

::

    cts repair: removed 11 macro tree buffers
    cts repair: u_lane0 core_clk 209.6 ps, lane_clk 231.3 ps after 10 delay buffers
    cts repair: u_lane2 core_clk 160.3 ps, lane_clk 187.8 ps after 8 delay buffers
    cts repair: lanes' core_clk pins mean 183.9 ps, top core_clk registers mean 515.7 ps (aim 533.9)
    cts repair: apb_clk registers mean 519.8 ps after 20 delay buffers

2. Findings
===========

- In shift, the APB tree first sat about 300 ps ahead of the core_clk
  registers' mean, which the shift port budgets count from. Shift hold repair
  then inserted 5,866 buffers on the APB outputs, the synchronizer inputs and
  the DAC outputs. With the APB tree delayed to the core_clk mean and each
  lane_clk 10 to 30 ps after its core_clk, it inserted 534.
- Global routing first ended with 23 gcells over lane 6 one track short on M4
  and M6 (``GRT-0116``). With 15% reserve on M4 to M7 it ended with no
  overflow after 18 extra iterations. The repair after it then failed to
  legalize (``DPL-0036``) with the default displacement limit, which
  ``flow/spg_top/legalize.tcl`` now lifts for every later stage.
- The DAC outputs miss setup by 326 ps at SS after the tree (review S5 and
  S8). Other groups after the tree's repair: SRAM read data into the lanes
  -164 ps (the SRAM clock pin hangs on a long leaf, 292 ps slew), one feed
  register into ``mod_ssc`` -160 ps (an unbuffered held register, 622 ps
  slew), column read data into ``u_regs.bus_rdata`` -132 ps, the core reset
  into 1,100 registers -50 to -78 ps.
- With global-route parasitics the long nets between the spine and the
  columns, which cross the lanes on M6 and M7, lost several hundred ps.
  Repair took 44 minutes and stopped short.

The worst DAC path of lane 3 on this database (placement parasitics, SS)
shows where the time goes:

::

    162.0 ^ lane_clk3 (in)                      source latency 160 ps
    371.8 ^ lane_clk3_delay_07756/Y             9 balance buffers, 209.8 ps
    828.3 v u_lane3/dac_code[15] (spg_lane)     lane view arc 455.4 ps
    848.6 v dac_code3[15] (out)                 port buffer
    546.9   data required time                  capture at 40 ps, 355 ps budget
   -301.8   slack (VIOLATED)

3. Result
=========

The following table lists the slow-corner figures with the flow's SDC.

==============================  ===============  ===============
Figure                          after the tree   global route
==============================  ===============  ===============
setup WNS (ps)                  -325.8           -653.6
setup TNS (ps)                  -383,675.4       -1,248,623.5
violating endpoints             -                4,581
hold WNS (ps)                   +5.4             -344.6
hold buffers, function          2,029            +9
hold buffers, shift             534              -
overflow                        -                0
==============================  ===============  ===============

Detailed routing was not started, because setup was far from met. The next
fixes are a clock buffer at each SRAM clock pin, buffers behind the held
feed registers, a column copy of the core reset, a register stage on the
column read data, and for S5 and S8 the DAC register moved to the top's
south rows on a short lane_clk branch. The hold-buffer share, SLVT share and
flat figures were not measured on this database.
