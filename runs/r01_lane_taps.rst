.. ============================================================================
.. r01_lane_taps.rst : lane size and the tap count
.. ============================================================================

=====================================
R01 and R02: lane size and tap count
=====================================

1. Runs
=======

R01 placed the lane at the planned four taps. It had 46,684 cells, 6,194
flops and 6,699 um2 at 53% utilization, against the plan's 26,000 cells.
Setup missed by 97.2 ps, with 6,757.9 ps in total.

Two causes were found in the report. First, 120 ps of every lane_clk path
came from the clocks being ideal before the tree: OpenSTA gives an ideal
clock no reconvergence credit for the 40 to 160 ps source latency, so launch
took the late end and capture the early one. A small netlist showed the same
120 ps with ideal clocks and none with propagated ones. The flow's SDC now
uses the window's centre and adds its half-width to the crossings'
uncertainty until the tree is built, which keeps the crossings exact and the
rest fair. Second, the worst true paths were the phase generator's group
positions (``step`` times a constant plus the accumulator), as a ripple
chain of MAJ cells:

::

    Startpoint: u_phase.step[2]$_DFF_P_
    Endpoint: u_phase.group_position[1][27]$_DFF_P_
                                 -97.2   slack (VIOLATED)

2. Decision
===========

Synthesis at three, four and five taps gave 39,908, 46,031 and 49,959 cells
(integration notes, section 2). ``FIR_TAPS`` was set to 3, the count nearest
the planned 26,000. R02 placed it.

The following table compares the two placements.

===========  =========  =========
Figure       R01 (4)    R02 (3)
===========  =========  =========
Cells        46,684     38,695
Flops        6,194      5,502
Area (um2)   6,699      5,641
WNS (ps)     -97.2      -6.2
TNS (ps)     -6,757.9   -39.5
SLVT         8.6%       7.1%
===========  =========  =========

The worst paths of R02 are the FIR coefficient fan-out to all 32 slices and
the same group-position adders:

::

    -6.2   coef_neg[15]      ->  g_sample[0].u_fir.head_q[15]
    -5.9   coef_neg[15]      ->  g_sample[8].u_fir.head_q[15]
    -5.9   u_phase.step[3]   ->  u_phase.group_position[0][114]
    -3.1   u_phase.step[3]   ->  u_phase.group_position[1][85]
    -2.8   u_if.ssc[3]       ->  u_phase.partial_q[89]

The lane is within the placement target of -45 ps. A copy of the
coefficient and step registers for each group of slices would remove both
fan-outs, and is left for the clock-tree stage if it is needed there.
