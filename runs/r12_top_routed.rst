.. ============================================================================
.. r12_top_routed.rst : lane from a clean clone, the top routed to GDS
.. ============================================================================

==================================================
R11 to R13: first routed top and its sign-off run
==================================================

1. Runs
=======

- **R11**: the lane, built by ``make lane-final lane-views-routed`` in a clean
  clone of 86986d6 with an empty build folder, in 46 minutes. Its lane
  inputs are those of R09 and its figures are the same.
- **R12**: the top, built in the same folder with the flow of 086477e, in
  which global routing skips the stock incremental repair. It routed
  without overflow and with no DRC marker, and then stopped in the final
  report (``PSM-0069``).
- **R13**: the top again from placement with the flow of 48e36ab, in a second
  build folder that reads R11's lane. It reached GDS.

2. Findings
===========

- **SRAM pins off track.** The first detailed route of R12 stopped with
  ``DRT-0255`` on the jitter SRAM's pins. Every SRAM's signal pins are
  24 nm squares on M4 whose centres sat 36 nm above an M4 track, between
  two. ``flow/spg_top/macros.tcl`` now raises each SRAM to the next height
  at which its pins lie on tracks (12 nm).
- **Held registers upside down.** 316 feed and collect flops, which the seed
  hook holds in the column blocks, stood R0 in MX rows, so their supply pins
  met the wrong rails (``PSM-0069`` in R12's final report). The hook now
  gives each the orientation of its row.
- **Repair on the routed database.** ``flow/spg_top/eco.tcl`` turned those
  316 cells on R12's routed database and repaired hold with extracted
  parasitics (no buffer was needed with a 12 ps margin). The incremental
  global route then ended with overflow, and the detailed route rerouted
  far more than the 1,558 changed nets (670,144 violations at 60% of its
  first pass), so it was stopped. The stage stays as ``make top-eco`` and
  writes a copy that the GDS step does not read.
- **Routed slack.** With extracted parasitics (the flow's SDC, both corners)
  R12 read setup -314.9 ps and hold -10.8 ps, against -653.6 ps and
  -344.6 ps that R10 read at global route after 44 minutes of repair.
- **Core_clk trunk.** The hand-built trunk to the lanes' core_clk pins was
  estimated at about 210 ps at the tree with M5 wire RC. Flat timing of the
  routed top puts the lanes' rank about 367 ps after the port (rank arrival
  less the lane's own 387 ps), which drives the clock and crossing misses
  in section 3.

3. Result
=========

Stage times of R13 (4 threads, detailed route 6): global placement 3.6
minutes, tree 8.6, global route 10.7 with 22 extra congestion iterations,
detailed route 43.2 to 0 violations in 8 passes, final report 1.4.

::

    Layer   Resource   Demand   Usage (%)   Overflow       (R13, global route)
    M2        684092   147812     21.61%          0
    M3        795414   190872     24.00%          0
    M4        686791   124447     18.12%          0
    M5        716039   133313     18.62%          0
    M6       1179325   149398     12.67%          0
    M7       2309472    95036      4.12%          0
    Total    6371133   840878     13.20%          0
    detailed route: 481,672 um of wire, 345,441 vias, 0 violations

The whole ``signoff run signoff/spg_top.toml`` of R13 (48e36ab) and the
own scripts on it (``build/final``):

::

    SIGNOFF FAIL spg_top: 22 passed, 38 minutes at -j 8
    PASS  lock placement grid size design parasitics corners equiv routing
          lvs macros bench power exceptions sdc gatesim coverage rtl
          mutants levels goals
    PASS  drc          244 of 1,216 windows; 74,565 markers in 16 rules that
                       stock blocks also break, not judged
    ERROR record       runs/signoff.csv has no spg_top row (needs a run with --record)
    FAIL  structure    6 unread APB inputs not listed under [[allow]]
    FAIL  electrical   slew 853 pins over at SS (scan_out port buffers 1.536 ns),
                       capacitance 17 pins over (held feed registers, 74.7 fF)
    FAIL  slack        setup/func/SS -565.7 ps  u_regs.wait_lane[1] -> u_regs.bus_rdata[28]
                       output_setup/func/SS -325.3 ps  u_lane7/dac_code[15] -> dac_code7[15]
                       hold/func/SS -115.2 ps  u_regs.lane_reg[7][10] -> lane_reg[5][10]/SI
                       hold/func/FF -120.0 ps  (263 endpoints)
                       setup/shift/SS -1,541.5 ps  scan_en -> u_lane0/scan_en
    FAIL  crossings    250 crossings without a [[crossing]] entry
    FAIL  clocks       slew 64.2 ps against 60 ps at TT on one register clock pin
    FAIL  constrained  scan_out[177:160] have no output delay in function mode
    FAIL  ir           VDD 73.6% (515 mV at a core_clk buffer in the south DAC
                       rows), VSS 1.45% at u_lane4
    PASS  gatesim      24 of 24 runs

    flat timing (both netlists, SPEF on the top and each lane instance)
      func  SS  setup -565.7  hold -115.2   crossing 40 ps end -44.6 .. -102.1 (8 of 64)
      func  TT  setup -346.8  hold -118.2   crossings all met
      func  FF  setup -207.0  hold -120.0   crossings all met
      shift SS/TT/FF  setup met  hold -115.2 / -118.2 / -120.0
    flat clock, SS: lane_clk insertion 420.2 .. 467.5 ps, core_clk 759.0 ps,
      skew over the hierarchy 313.6 ps, rank offset 241.5 .. 299.0 ps
    top: hold buffers and delay cells 3.94% of cell area, SLVT 17.79% of
      31,324 cells, utilization 62.4% of 6,974.6 um2 of rows
    scan shift of the top netlist: 178 chains, longest 313 flops, all pass
    four-state reset: RTL passes; the lane netlist leaves scan_out unknown
      after reset, the top netlists scan_out[177:160] with scan_en low

The structure miss is the APB bridge's deliberate unread inputs (PENABLE,
PADDR[1:0], PPROT); they are now listed under ``[[allow]]`` with their
reason, and ``signoff run --only structure`` on the same database then
passed. The other misses stand in ``signoff/pending``.
