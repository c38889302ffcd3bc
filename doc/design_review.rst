.. ============================================================================
.. design_review.rst : review findings, fixes and coverage
.. ============================================================================

===========================
Ditsor-SPG design review
===========================

1. Findings
===========

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. Each fault that could be shown is listed in
the following table with its failing case, its severity, the fix taken into
the specification and the test or run that covers it. Findings R1 to R12 come
from the first review, S1 to S4 from a second reading of the plan, S5
from writing the top's constraints, S6 from the lane's clock tree, S7 from
the top's placed timing, and S8 from the top's clock tree. T1 to T5 come
from a review of two later changes to the architecture, the core reset
copies (specification 6.2) and the top's clock trunk (specification 8.2),
worked from the requirements and the specification alone. C1 to C3 come
from a review of the revised clock plan of specification 8, and D1 to D5
from a second review of the same plan, again from the requirements and the
specification alone. D6 and D7 come from R27's sign-off and flat timing.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``acc <= acc + step`` with a per-sample step. At 20.625 Gb/s the next
       cycle starts 0.573 UI later, so 31 of its 32 samples repeat.
     - high
     - ``A(m+1) = A(m) + 32 T(m)`` (specification 2.3).
     - bench runs ``workload`` and ``prbs``: every DAC code against the model
       over many words at both rates
   * - R2
     - 2,250 um2 for 26,000 cells left 0.04 um2 a logic cell once the scan
       flops were counted.
     - high
     - Lane sized from its flop count plus 0.07 um2 a logic cell, then
       recomputed from the first synthesis (integration notes 2).
     - first synthesis cell and flop counts; ``scripts/check_floorplan.tcl``
   * - R3
     - Gate enable from the falling-edge core rank at leaf depth against a gate
       at the root: about -330 ps at the 40 ps end of the window.
     - high
     - Enable from a lane_clk register on the ungated branch (specification
       5.3).
     - gating-check slack in the sign-off run; bench runs ``gating`` and
       ``enable_clear``
   * - R4
     - A core reset cleared the lane enable, so the gate closed before the
       synchronous reset reached the lane flops.
     - high
     - Gate held open during the lane reset, while the lane runs, and until
       the DAC register holds the idle code.
     - bench runs ``core_reset`` (idle code after a core reset in
       mid-traffic); ``scripts/reset_xcheck.sh``
   * - R5
     - Toggle handshake: an odd number of accesses left both toggles at 1, so
       a core reset replayed the last access and an APB reset invented one.
     - high
     - Four-phase level handshake, core acts only after seeing the request
       low, APB side drops its request on its reset and on PSLVERR, held
       address and data outside the APB reset (specification 6.3).
     - bench runs ``apb_reset`` and ``core_reset`` (``parity`` 0 and 1): each
       reset alone with odd and even access counts, and an access in the
       first cycle after each reset
   * - R6
     - Rank 200 ps after the lane sinks left 31 to 35 ps before wire on the
       rank-to-lane paths, not 70 ps.
     - medium
     - core_clk at the rank 100 +/- 60 ps after lane_clk at its registers,
       rank beside the capture registers (specification 8.1).
     - crossing slack at both window ends at SS, TT and FF (routed lane)
   * - R7
     - One SSC offset for all lanes gave -4,028 ppm to a PAM3 lane scaled for
       NRZ.
     - medium
     - SSC broadcast as a fraction, each lane scales it by its own rate.
     - bench run ``ssc``: two lanes at different rates, peak deviation
       5,000 ppm
   * - R8
     - Five taps need six symbols, while the bit-slip was fixed at five.
     - medium
     - Bit-slip selects ``FIR_TAPS`` + 1 symbols.
     - bench at the chosen tap count; synthesis at it
   * - R9
     - The named strips gave about 39% top utilization, not 53%.
     - medium
     - Top rows sized to the top's cell area at 53%, SRAM-wide columns with
       rows at their north ends.
     - ``scripts/check_floorplan.tcl`` in CI
   * - R10
     - Lane outputs from the falling-edge rank to the spine, about 220 um,
       had about -90 ps at SS.
     - medium
     - Rising-edge collect registers beside each lane, then full-cycle paths.
     - placed and routed timing of the top
   * - R11
     - With the test enable held at 1 in the flow's SDC, shift hold on the
       lane_clk chains was never repaired.
     - medium
     - The flow's SDC leaves ``scan_en`` and ``scan_mode`` free.
     - shift-mode hold in the sign-off run; hold-buffer share
   * - R12
     - Arm and an early trigger started the memory lanes late or with an
       empty window.
     - medium
     - Lanes report ready, the sequencer accepts a trigger only when all
       armed lanes are ready, an early trigger is flagged.
     - bench run ``trigger``: a trigger one cycle before and after ready,
       equal latency in all lanes
   * - S1
     - Sign-off's shift SDC set ``scan_en`` = 1 on the port, which holds the
       clock gate's test enable at 1, so scan_clk stopped at the lane gate and
       most lane flops had no shift check.
     - high
     - The shift SDCs hold no case value on ``scan_en`` or the scan-enable
       pins, so the gate's test enable stays free and scan_en is timed into
       every SE pin, and a check fails when a scan flop has no scan_clk.
     - ``constraints/spg_scan.tcl``, read by both shift SDCs: it fails when
       a scan flop gets no scan_clk edge (5,669 flops failed with the gate's
       test enable held at 1)
   * - S2
     - A core reset of a few core cycles inside one APB cycle cleared the
       acknowledge, the APB side never saw the reset, and both sides waited.
     - high
     - The core answers a request that is high when it leaves reset with an
       error acknowledge, so the access ends with PSLVERR.
     - bench runs ``core_reset``: core resets of 4.4 ns during a pending
       access, with the request in the core synchronizer and with the
       acknowledge raised but not yet seen; the access ends with PSLVERR
       within 100 core cycles
   * - S3
     - An SJ offset added to the step is integrated by the accumulator, so a
       0.1 UI sine at 1 MHz moved edges by 573 UI.
     - high
     - Table points are displacements. The engine broadcasts the per-sample
       change, exact in units of 2^-24 UI, so a period sums to zero
       (specification 4.2).
     - bench runs ``workload`` and ``ssc`` with SJ on, against the model
   * - S4
     - Insertion delays of 350 and 595 ps left no room for the marker and DAC
       output budgets.
     - medium
     - Tree targets derived from the output budgets: lane_clk about 290 ps,
       marker and status registers at most 300 ps, rank about 390 ps
       (specification 8.1).
     - ``scripts/clock_tree.tcl`` and port timing after the clock tree.
       Routed lane: lane_clk insertion 251 ps at SS, DAC output setup slack
       +218 ps at SS at the lane level. The top's tree is not built yet
   * - S5
     - The top times each DAC output against its lane_clk, but no top
       register is clocked by a lane_clk, so the output delay has no
       reference pin. Launch takes the 160 ps end of the source window and
       capture the 40 ps end. On the built tree the outputs also carry the
       lane_clk delay that balances each lane against core_clk (about
       210 ps) and the lane's own 250 ps tree. After the top's clock tree the
       DAC outputs missed setup by 326 ps at SS. On the routed top of R13,
       with flat lane_clk insertion of 420 to 468 ps at SS, they missed the
       355 ps budget by 325.3 ps.
     - high
     - The top DAC register. Each lane's word is registered again in
       ``spg_top``, beside the south pins, on the lane's ungated
       ``lane_clkN`` port with a short tree of its own, and ``dac_codeN``
       comes from that register. The output budget counts from the lane_clk
       port. This adds one lane_clk cycle, 17 in all (specification 5.2).
     - DAC output budget in the top's sign-off timing; the bench's latency
       check. The routed result is pending
   * - S6
     - In shift, the port budgets count from the mean scan_clk arrival, which
       the lane_clk registers set, while the read-data capture flops sit one
       rank offset later on the core_clk tree. Their hold was -52 ps.
     - medium
     - Shift-mode hold repair after the tree (``flow/spg_lane/shift_hold.tcl``).
     - shift-mode hold in the lane's sign-off run: +9.2 ps at FF
   * - S7
     - Each SRAM address multiplexer sat between the controller's rising-edge
       state and the falling-edge launch register, so it had half a cycle.
       Placement spread the column logic outside the column, and the address
       paths missed setup by up to 453 ps at SS.
     - high
     - The request is registered on the rising edge and copied to the SRAM
       pins by falling-edge registers with no logic in front of them. A read
       reaches the lane one cycle later, which the 8-word prefetch buffer
       absorbs, and APB accesses to the pattern memory take one more cycle.
     - bench runs underflow and patterns (memory lanes without underflow),
       collide and regs; the top's placed timing
   * - S8
     - Measured flat from the top's ports, lane_clk insertion cannot stay
       within 350 ps while each lane sees the 40 to 160 ps window at its own
       pins. core_clk needs 160 to 210 ps to reach the lanes from the
       north-edge centre, each lane_clk is delayed by as much, and the lane's
       own tree adds 250 ps.
     - high
     - Open. Since the fix of S5 the DAC outputs no longer carry this delay.
       Leaving lane_clk undelayed would move the window at the lane pins by
       150 to 200 ps and break the crossing, which ranks above the tree
       targets.
     - ``scripts/flat_clock.tcl`` on the routed levels
   * - T1
     - The DAC output register tree, delayed to 214 ps after its lane's
       lane_clk pin, puts the registers 392 to 475 ps after the port at SS,
       against the 320 ps that specification 8.1 derives from the 355 ps
       budget. Read as 214 ps from the port instead, the DAC outputs miss
       shift hold against the mean scan_clk arrival by about 54 ps at FF.
     - high
     - Specification 8.1 is corrected: a port budget counts from the mean
       clock arrival at the registers that launch the port's paths, as
       sign-off measures it, so the DAC registers' insertion is not part of
       the 355 ps. The shift-hold case was real. On R22 it put two HB4xp67
       on each of lane 5's outputs, which cost them -103.9 ps of function
       setup at SS. Since 17ece17 the DAC pins carry the idle code in scan
       mode, and no DAC output path is timed or repaired in shift (C1).
     - DAC output setup and shift hold in the top's sign-off run (R22:
       lane 5's outputs -103.9 ps of setup at SS)
   * - T2
     - With the lane_clk ports delayed to each lane's core_clk pin, the
       lanes' ranks sit 534 to 621 ps after the core_clk port at SS and the
       top's core_clk registers near 415 ps, so flat core_clk skew is 150 to
       210 ps against 100 ps and insertion exceeds 595 ps.
     - high
     - Specification 8 as revised: lane_clk reaches each lane through one
       buffer, the lane is timed over the wider window that it sees at its
       pins at each corner, and the top's registers hang on the core_clk
       trunk in regions centred on the lanes' core_clk sinks.
     - ``scripts/flat_clock.tcl`` on the routed levels (R22: insertion
       838.7 ps, skew 533.5 ps)
   * - T3
     - The top's core_clk registers at 383 to 446 ps at SS leave the marker
       and status outputs -109 to -176 ps against 462 ps counted from the
       core_clk port, and specification 8.1's 300 ps limit itself gives
       -22 ps by its own formula.
     - medium
     - No change to the design. The budgets count from the mean arrival at
       the launching registers (T1), where the outputs meet the 400 ps. The
       arrival limits of specification 8.1 are no longer used as budgets.
     - marker and status output setup in the top's sign-off run (R22: met
       at SS, TT and FF)
   * - T4
     - Each lane_clk is delayed to reach its lane 10 to 30 ps after that
       lane's core_clk, so a lane sees 50 to 190 ps at its pins at SS, not
       the 40 to 160 ps that its own sign-off timed. At FF the delay cells
       shrink faster than the trunk's wire, which can take the early end
       below 40 ps.
     - medium
     - The lane is timed over the window that it sees at its pins at each
       corner (specification 8.1). Flat timing of both levels with the 40
       to 160 ps window at the top's ports still judges the crossing.
     - ``scripts/flat_timing.tcl`` at SS, TT and FF (R22: the 40 ps end
       misses by 88.3 to 158.3 ps at SS in every lane, every crossing meets
       at FF)
   * - T5
     - A core reset shorter than two core cycles reaches the lane_clk
       domain for one edge. A closed idle-lane gate opens only for the next
       edge, so a disabled lane's gated registers, such as its sticky
       underflow flag, keep their state through the reset.
     - low
     - ``core_rst_n`` must be asserted for at least three core_clk cycles
       (interface description 1).
     - bench runs ``core_reset`` (resets of 4.4 ns, about five core cycles)
   * - C1
     - With ``scan_mode`` left free in the shift constraints, every DAC
       output register still reaches its pin through the new scan-mode
       gate. At FF the DAC registers sit about 33 ps after the port and the
       top's reference register about 228 ps, so each of the 1,536 outputs
       misses shift hold by about 135 ps, and repair would add 3,000 to
       4,600 HB cells (5.9 to 8.8% of the top's cell area).
     - high
     - ``scan_mode`` is held at 1 by case analysis in the top's shift SDC,
       which the flow's shift hold step reads too. At the top it reaches no
       clock gate. The flat shift timing holds it at the DAC gates only,
       because inside the lanes it is a clock gate's test enable.
     - the top's shift timing in its sign-off run (no DAC output path),
       ``scripts/hold_share.tcl`` on the routed top
   * - C2
     - R22's trunk reached the lanes 168 to 231 ps after the port on the
       placed views but 246 to 447 ps routed. The crossing's 40 ps end keeps
       about 305 - T ps of setup at SS, so at T = 447 ps it misses by about
       142 ps.
     - high
     - T and d are bounded per corner in specification 8.1 (T at most
       290 ps at SS), the lane is timed over the window that the bounds
       give, and ``scripts/flat_clock.tcl`` fails a routed top whose T or d
       leaves them. Global route of the trunk without repeaters gave 303 to
       409 ps, against 231 to 240 ps estimated at placement, because the
       estimate lumps the wire's resistance, so the trunk's nets are cut by
       repeaters at most 55 um apart.
     - ``scripts/flat_clock.tcl`` (trunk and port items) and
       ``scripts/flat_timing.tcl`` at SS, TT and FF on the routed top
   * - C3
     - The lane's 200 ps rank input budget assumed the feed registers lead
       the rank by 90 ps. Centred on the lanes' core_clk sinks they can
       trail it by about 50 ps, so flat timing holds only while the lane's
       pin-to-rank paths stay under about 167 ps.
     - low
     - The budgets are kept, and integration notes 3 states that they keep
       no margin for the offset. Flat timing of the top with its lanes
       judges the boundary.
     - ``scripts/flat_timing.tcl`` at SS, TT and FF
   * - D1
     - At SS with T = 290 ps and d = 15 ps the lane sees lane_clk 235 ps
       before core_clk. If the routed lane tree is 30 ps faster than its
       placement estimate and the rank is not aimed again, and the paired
       flops sit 40 ps from their trees' means, the rank to lane_clk setup
       keeps about -24 ps.
     - medium
     - The lane's sign-off times both window ends at each corner on the
       routed lane, flop by flop, and ``scripts/crossing_slack.tcl``
       reports them. A miss there is repaired at its cause, by aiming the
       rank again.
     - the lane's sign-off run and ``scripts/crossing_slack.tcl`` at SS, TT
       and FF
   * - D2
     - Taps 20 ps apart, each with a tree of 80 ps skew, give the top's
       core_clk registers a spread of 100 ps against 80 ps.
     - medium
     - Each region's tree is delayed at its tap until its registers' mean
       is within 10 ps of the lanes' core_clk sinks, so the spread is the
       widest region tree's own skew plus about 20 ps.
     - ``scripts/flat_clock.tcl`` (skew of the top's core_clk registers
       and over the hierarchy)
   * - D3
     - In shift one scan_clk reaches the rank about 90 ps before the lane
       registers and the top's DAC output registers about 300 ps before its
       core_clk registers, so a shift skew limit of 80 ps would fail.
     - low
     - The skew limits apply to each functional clock (specification 8.1).
       The shift offsets are intended and are covered by shift timing.
     - the shift mode of both sign-off runs
   * - D4
     - The top gated the lanes' chain outputs with ``scan_en`` after each
       lane had gated them already, so 160 gates served no function.
     - low
     - The top passes the lanes' chain outputs to its ports without a gate.
     - ``scripts/reset_xcheck.sh`` on the top and on the lane netlist
   * - D5
     - If ``scan_mode`` were free in functional timing, the path from it
       through the DAC gates would be timed, and held at 0 it might be
       thought to stop the lane clock gate's edges.
     - low
     - No change. The functional SDCs hold ``scan_en`` and ``scan_mode``
       at 0, which leaves the DAC gates transparent. An ASAP7 clock gate
       whose test enable is 0 passes its clock under its own enable.
     - the functional mode of both sign-off runs
   * - D6
     - Without the top's gate, each lane's chain outputs reach the top's
       ``scan_out`` ports through the lane's timing view, which cannot show
       the lane's own ``scan_en`` gate, so the top's functional timing saw
       160 outputs without an output delay (R27 sign-off, constrained).
     - low
     - The top's functional SDC holds the lanes' chain output pins at 0
       where the lanes are read as macros, as their gate does with
       ``scan_en`` at 0.
     - the constrained check of the top's sign-off run (passes on R27's
       layout with the change)
   * - D7
     - Flat timing links the lanes' netlists, so the SDC's reference for a
       port budget, the register nearest the clock's mean arrival, was
       chosen among the lanes' registers too. The DAC budgets then counted
       from the mean of every lane_clk register (R27: every DAC output
       missed hold by up to 70.8 ps at SS), and the shift inputs from a
       lane's rank (hold -45.4 ps at SS).
     - medium
     - The top's SDCs name their references through ``budget_reference``,
       which is ``at_mean_arrival`` where the lanes are macros and, in flat
       timing, the top register nearest the mean of the top's own
       registers.
     - ``scripts/flat_timing.tcl`` in both modes at SS, TT and FF (R27 at
       SS: function hold +8.9 ps, shift hold -12.1 ps)
