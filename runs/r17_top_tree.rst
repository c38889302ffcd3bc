.. ============================================================================
.. r17_top_tree.rst : top tree placed for shift hold at the DAC outputs
.. ============================================================================

==================================================
R17 and R18: the top's tree set by the DAC outputs
==================================================

1. Runs
=======

- **R17**: the tree step of R15's placement in the working build folder,
  with the register tree brought forward, the DAC trees set from their lane
  pins, delay buffers on late collect registers and HB delay cells for hold
  repair (the changes of 5b9b319 without its fixed tree buffers and second
  repair round). Its tree was then routed globally twice.
- **R18**: ``make signoff`` in the clean clone of R15 at 5b9b319. The lane's
  stages and the top's placement were kept by their content stamps. The top
  stopped in global route with R17's overflow, and ``make signoff`` was run
  again at 820afca, which changed only the global-route reserve. The lane's
  whole sign-off run gave SIGNOFF PASS again (26 checks). The top's detailed
  route did not converge (section 2), and no top sign-off step ran.

2. Findings
===========

- **Shift hold at the DAC outputs.** In shift every port counts from the
  mean scan_clk arrival over all the top's registers. With the core_clk
  registers at 550 ps and the DAC trees at 478 to 485 ps (R16), the DAC
  outputs missed hold by 46 ps at FF on 1,536 ports. Hold repair with HB4
  cells on R16's tree took 2,379 cells in function mode and 5,407 in shift
  (794 um2, 15% of the top's cell area), so delay cells alone could not meet
  the 8% limit. The register tree's root balancing buffers are now removed
  until the earliest DAC output arrives 20 ps after the late arrival of the
  register that the port budget refers to, at FF. Nine of eleven were
  removed, and the top's core_clk registers sit at 432.8 ps (216.7 ps after
  the lanes' mean core_clk pin). The DAC trees sit 214 ps after their lane
  pins (456.0 to 463.5 ps), which leaves their hold from the lane's DAC word
  at FF.
- **Lane status capture.** With the registers earlier, the collect
  registers of the lanes' status and credit outputs (which leave the rank
  about 520 ps after the lane's pin) missed setup. Of 29 registers within
  20 ps, 18 took 1 to 8 clock delay buffers. 11 took none, since their own
  outputs had too little room, and 5 of those (lanes 0 and 6) were still
  short by 22 to 42 ps, which was left to repair.
- **Hold cells.** In R17, function hold repair took 1,386 cells and shift
  hold 298 (R16: 3,112 BUFx2, then 8,263 in shift before it ran out). The
  hold share at the tree was 3.31%, and 2.97% in R18.
- **Legalization.** Legalizing the first repair round moved cells by up to
  84.9 um (HPWL +7%), and setup fell from -29.0 ps to -354.2 ps in R17
  (-332.7 ps in R18), on the memory controllers and reset fanout in the
  north rows of the columns. The lane trunk's east buffer was among the
  moved cells. R18 fixes every tree, trunk and delay-chain buffer before
  repair and runs a second repair round on the legal placement: 56 buffers
  and 248 resized cells took setup to -62.8 ps (TNS -249.1 ps), with hold
  +12.0 ps in function mode and shift.
- **Global route.** With 15% reserve on M4 to M7, R17's tree left 48
  overflows (42 on M6, in gcells over the lanes whose four tracks lose one
  to the reserve). With no reserve on M6 and 10% on M4, M5 and M7 the same
  database routed globally without overflow in 11 minutes.

The table below compares the tree step of R16 and R18.

=====================================  ===================  ==================
Figure                                 R16                  R18
=====================================  ===================  ==================
core_clk registers, mean (SS)          550.4 ps             432.8 ps
DAC registers, mean (SS)               477.7 to 485.0 ps    456.0 to 463.5 ps
Function hold cells                    3,112 BUFx2          1,390 (HB4 mostly)
Shift hold cells                       8,263, ran out       115
Hold share at the tree                 4.33% (function)     2.97%
Setup after the tree step              -404.3 ps            -62.8 ps
=====================================  ===================  ==================

- **Detailed route.** R18's detailed route went from 13,518 violations to
  4 and then stayed at 4 for its last 11 of 45 iterations, which took 5 to
  10 minutes each. The four are one spot of M2 end-of-line spacing
  (``Lef58SpacingEndOfLine``, ``Lef58EolKeepOut``) between nets ``_19164_``
  and ``net7940`` at (664.8, 153.5) um, in the top rows over column 6/7,
  where port buffers, scan port buffers and wire buffers crowd the pins.
  The run was stopped there, so R18 has no routed database. Spreading the
  cells of the north rows, or an ECO of that spot, is the next step.

``runs/pictures/spg_top_grt_r18.png`` shows R18's top at global route:
the eight lanes, the SRAM columns and the spine, with the dense cell
blocks at the north end of each column.

The router's last report lists the spot as below::

    violation type: Lef58SpacingEndOfLine
        srcs: net:_19164_ net:net7940
        bbox = (664.7810, 153.4680) - (664.8070, 153.4860) on Layer M2

3. Not checked
==============

The tree's figures are the flow's estimate with placement parasitics. The
FF figures used to place the register tree take the mean register and the
DAC outputs from one estimate; sign-off's own reference register can differ
by a few ps.
