.. ============================================================================
.. r04_top_placed.rst : top placement seeded in its regions
.. ============================================================================

=========================================
R04: top placed from seeded cell regions
=========================================

1. Cause
========

Stopping the diverging global placement of R03 at an overflow of 0.40 showed
where the cells sat. The placer starts every cell at the core centre, which is
the spine. Cells that belong in the columns or over the lanes' north edges
then have to cross a 76 um lane or an SRAM, where there are no rows and the
density is held at the target, so nothing pushes them on. The following
table shows the stranded cells.

=====================================  =====================
Over                                   Cells
=====================================  =====================
lower SRAMs of columns 0/1 to 6/7      496, 446, 158, 159
upper SRAMs of columns 0/1 to 6/7      82, 91, 13, 25
``u_lane4``, ``u_lane6``, ``u_lane3``  423, 292, 147
``u_jitter_ram``                       171
strip above the lanes (no rows)        25 to 48 a lane
=====================================  =====================

The stranded cells keep the overflow from falling, the density penalty
grows, and the step blows up. Turning off timing-driven mode, port buffering
or raising the density to 0.62 did not change that. The earlier sizing also
read the netlist before the placer removed 2,042 synthesis buffers, so the
columns were sized for 240 um2 where 84 um2 arrive.

2. Fix
======

A placement hook (``flow/spg_top/seed.tcl``) seeds every cell in its own
region (column, spine, DAC rows or a two-row band over the north edge of its
lane) near its fixed pins, and global placement starts from there without the
centre start, at a step coefficient of 1.02, and stops at an overflow of 0.2.
The detailed placer legalizes the rest (average move 1.2 um, largest 75 um).
Supplies of the cells added during placement are connected after detailed
placement.

3. Result
=========

The following table compares the runs.

===================  ==========  ====================
Figure               R03         R04
===================  ==========  ====================
Global placement     diverged    converged to 0.2
WNS at SS (ps)       -           -541.7
TNS at SS (ps)       -           -27,391
Cells (no taps)      -           26,987
SLVT                 -           12.7%
Top utilization      52.6%       52.7% at floorplan
===================  ==========  ====================

The worst paths run from the APB access held in the spine
(``u_regs.acc_addr``) to the pattern controllers in the columns, about 300 um
away, through decode logic that the placer spread along the full-width DAC
rows:

::

    -541.7  u_regs.acc_addr[2]  ->  g_memory[1].u_pattern_ctrl.held_low[2]
    -511.1  u_regs.acc_addr[2]  ->  g_memory[1].u_pattern_ctrl.held_low[13]

The next groups are the reset synchronizer's scan bypass to the controllers'
word addresses under its maximum delay (-154.6 ps), and the lanes' feed
registers, which synthesis merged into one register for all eight lanes, on
their half-cycle paths to the lanes' falling-edge ranks (-74.0 ps on
``feed_rst_n``, about -35 ps on ``feed_sj``, ``feed_ssc``, ``feed_cfg_addr``
and ``feed_cfg_wdata``). The target of -45 ps is missed.
