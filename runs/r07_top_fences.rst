.. ============================================================================
.. r07_top_fences.rst : column fences tried and withdrawn
.. ============================================================================

=======================================
R07: column fences, tried and withdrawn
=======================================

R05's worst paths launch the SRAM addresses from column logic that global
placement had moved out of the columns. R07 fenced each column's row areas,
the DAC rows and the north band as exclusive regions, each cell in the
rectangle it was seeded in, and pulled the buffers added after global
placement into their regions before detailed placement. None of it is in the
flow, because every variant placed worse. The following table lists the
variants, timed before legalization at SS.

=========================================  =====================================  ==========
Variant                                    Outcome                                WNS (ps)
=========================================  =====================================  ==========
one region per column                      96-99% of column cells in the SRAM     -
                                           halos and the gap
hard blockages over the gaps               negative utilization in every region   -
one region per row rectangle               GPL-0304, then overflow back to 0.93   -
same, routability off                      overflow 0.256, then 0.93              -
same, timing-driven, stop at 0.3           converged; DPL-0016, spine overfilled  -622.5
same, not timing-driven, stop at 0.3       converged; detailed placement stopped  -1,210.4
=========================================  =====================================  ==========

With the fences in place the address multiplexer sat in its column's north
block, but the ``ram_addr`` registers were seeded in the strip beside the
SRAMs, and the half-cycle path then crossed the row-less gap through ten
buffers, about 320 ps. The fix is in the floorplan and the attribution: the
address registers and their logic must share rows next to the SRAM pins, and
the spine needs room for the cells the fences leave to it. That was not run.
