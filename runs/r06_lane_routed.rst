.. ============================================================================
.. r06_lane_routed.rst : lane from placement to GDS
.. ============================================================================

===========================
R06: lane routed to GDS
===========================

1. Run
======

The placed lane of R02 was stitched into 20 chains, given its clock trees,
routed and streamed to GDS (``make lane-cts lane-grt lane-route lane-final``).
The chains are one core_clk chain of 217 flops, with the 152 falling-edge rank
flops first, and 19 lane_clk chains of 278 or 279 flops. The scan shift
simulation passed on the final netlist (``scan_shift: PASS (20 chains
shifted, 0 failing)``). Global routing had no overflow (M2 38.8%, M3 47.5%,
M4 8.3%, M5 6.8%), and detailed routing went from 10,918 violations to 0 in
26 minutes.

2. Figures
==========

Sign-off's timing on the routed lane, with extracted parasitics, is in the
following table. TNS was 0 everywhere.

=================  ========  ========  ========
Check (ps)         SS        TT        FF
=================  ========  ========  ========
func setup         +7.7      +103.0    +125.6
func hold          +31.8     +18.9     +10.3
shift setup        +657      +760      +816
shift hold         +31.8     +18.9     +9.2
=================  ========  ========  ========

The project's scripts measured the clock trees on the routed lane as follows,
each clock from its own pin.

======  ===================  ===================  ============
Corner  lane_clk max, skew   core_clk max, skew   Rank offset
======  ===================  ===================  ============
SS      250.9, 62.3          426.3, 37.8          179.2
TT      187.9, 47.4          306.8, 16.8          121.8
FF      154.5, 39.0          242.2, 7.3           90.3
======  ===================  ===================  ============

Hold buffers were 1.61% of the cell area, SLVT 9.97% of 41,410 cells, and the
utilization 54.6%. All crossing items passed at SS, TT and FF at both window
ends, the worst being core_clk to lane_clk setup at the 40 ps end at SS,
+37.5 ps.

3. Miss and fix
===============

The rank offset at SS is 179.2 ps, against 100 +/- 60. The SLVT delay chain
at the lane's core_clk root was aimed from placement estimates, and the
extracted lane tree came out about 30 ps faster while the chain stayed the
same. Taking two buffers out of the routed chain in the timer gave 131, 87
and 62 ps at SS, TT and FF, so the aim is now 115 ps. The lane has not been
routed again with that aim.

The first whole sign-off run of this database failed gatesim (the bench
judged ``mark_out`` before reset had acted), crossings (core_clk and lane_clk
were not named as related), constrained (the stitched scan ports had no
functional bound) and record. The three fixes are in the bench, the
configuration and the functional SDC.
