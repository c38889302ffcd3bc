.. ============================================================================
.. r03_top_divergence.rst : first top placement diverged
.. ============================================================================

==================================
R03: top global placement diverged
==================================

The first top floorplan (764.64 x 153.63 um, lanes, SRAM columns, channels
and spine as planned) deleted the rows in every cut-out, which left rows only
in the spine, in thin strips beside the SRAMs, along the north edge and in the
two DAC rows. Global placement diverged at target densities of 0.60 and 0.72
and in trials up to 0.95. The overflow stayed between 0.75 and 1.1:

::

    [INFO GPL-0019] Utilization:                    56.745 %
    [INFO GPL-0023] Placement target density:       0.7200
         2630 |   1.1412 |  4.449002e+06 |   -7.89% |  9.20e+32 |
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

The columns had no rows at their north ends, where the plan puts each pair's
memory controllers and feed and collect registers beside the lanes' north
pins, because the sizing counted only the flops that carry the column's
instance names. The cells that belong near the lanes then had nowhere to go, which is the
likely cause. The next run tests it.
