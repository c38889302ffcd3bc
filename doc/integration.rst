.. ============================================================================
.. integration.rst : hardening levels, sizes and budgets
.. ============================================================================

==============================
Ditsor-SPG integration notes
==============================

1. Levels and views
===================

``spg_lane`` is hardened once and placed eight times in ``spg_top``. Its
views for the top are a LEF abstract and one Liberty file a corner, each
written in a session with only that corner loaded, because with several
corners loaded the fast view takes the slow corner's clock-to-output and hides
hold misses at the top. The views are written from an SDC without a driving
cell on the clock ports, since the timing model would otherwise count the
driver into every arc. The lane is routed on M1 to M5 and has its supply pins
on M5. The top joins them from M6.

The RTL of the lane stays in the top's file list, so the top's bench
exercises all eight instances. The top instantiates ``spg_lane`` with no
parameter override.

2. Sizes
========

2.1 Lane sizing parameter
-------------------------

``FIR_TAPS`` was chosen from the first synthesis of the lane. The counts in
the following table come from the flow's synthesis at the slow corner, with
LVT, RVT and SLVT cells allowed, before scan replacement.

========  =======  =====  ===========
FIR_TAPS  Cells    Flops  Area (um2)
========  =======  =====  ===========
3         39,908   5,503  5,270
4         46,031   6,195  6,099
5         49,959   6,407  6,590
========  =======  =====  ===========

A tap costs about 6,000 cells, twice the plan's figure, and even at three
taps the lane is 53% over the planned 26,000 cells. ``FIR_TAPS`` is therefore
3, the count nearest the plan. The excess has two causes. Each of the 32
sample slices carries about 140 pipeline flops (index and fraction, the
selected symbols, two partial sums a FIR output, the interpolator terms and
the code), so the lane holds 5,500 flops against the plan's 4,400. Each slice
also holds its position adder, the FIR sums and the interpolator's
4 x 10 multiplier. No function was cut and
nothing was added to reach a size.
