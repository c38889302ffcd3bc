.. ============================================================================
.. r41_route_eco.rst : route ECO on R40's routed top
.. ============================================================================

===================================
R41: route ECO on R40's routed top
===================================

1. Purpose
==========

R40's top misses function setup at SS (-110.5 ps), shift hold at TT and FF
(-19.1 ps at FF, six of the twelve endpoints SE pins fed by scan_en), the
top's own core_clk skew (89.0 ps against 80 ps), the flat crossing at the
40 ps end of the window in four lanes, and a buffer on 26 ``scan_out``
ports (``runs/r40_release.rst``). R41 is the route ECO stage
(``make top-eco``, ``flow/spg_top/eco.tcl`` and ``eco_route.tcl``) run on
a copy of R40's build at 8e4fd9d, as the second attempt at the shift hold
of scan_en. It did not reach a routed database in the session, so no
sign-off figure comes from it.

2. Cause of the skew and of the crossing misses
===============================================

A timing walk of R40's routed top at SS (SPEF of the final report) shows
that every buffer of the core_clk trunk and of the trees below it passes
the falling edge later than the rising one, about 3 ps a stage and more on
the long trunk nets.

==========================================  ===========================
Point                                       falling edge late by (ps)
==========================================  ===========================
``core_clk_trunk_root`` output              2.0
``core_clk_trunk_east`` output              11.3
lane 4 core_clk pin buffer output           31.9
lane 6 core_clk pin buffer output           35.0
tap 3 leaf buffer output                    46.7
tap 1 leaf buffer output                    48.0
lane 6 lane_clk buffer output               1.8
==========================================  ===========================

The top's falling-edge registers (the pattern controllers' SRAM address
and write-data registers) are therefore its latest sinks (529 to 531.7 ps),
and its rising-edge registers on the tap 1 leaves its earliest (442.7 ps),
which gives the 89.0 ps of skew. Each lane's falling-edge rank is launched
about 35 ps later than the lane's own run assumes, which it takes off the
crossing's setup at the 40 ps end and explains the flat misses. Measured
from the lanes' pins, the rank sits 40.8 to 45.6 ps before the lane
registers in the flat design at SS, against 102.0 ps in the lane's own run
(``scripts/flat_clock.tcl`` as restated after R40).

3. Changes
==========

The repair sessions gained three corrections.

- Leaf buffers whose earliest register lies more than 72 ps before the
  latest core_clk register take a slower Vt of the same cell. A Vt twin has
  the same pins, so its wires and extracted parasitics are kept, and the
  route session does not route it again.
- Each output port that no buffer drives gets a BUFx2 beside its pin.
- Each lane whose T - d exceeds 255 ps at SS gets a BUFx4 delay buffer in
  front of its lane_clk buffer for each 22 ps.

The route session routes only the nets that the repair changed, and keeps
every other wire. Three faults were found on the way.

- Extraction rewrites the wires so that the detailed router no longer reads
  them as routed. A plain detailed route of R40's routed top found 96
  violations at 20% of its first pass, and 391,532 after an
  ``extract_parasitics`` in the same session. The extraction now runs in a
  session of its own, which writes only the SPEF.
- The unchanged nets keep their guides from the route stage, and the router
  then routes them again over their own wires. Only the nets to be routed
  keep guides now.
- The third pass stopped on DRT-1231 (``u_ssc.rise_limit[5]`` SE has no
  access point), a net that the repair had not changed, beside a new cell.
  The nets of every cell beside a new or moved cell (2,620 more) are now
  routed again as well, and a pin that loses its access points is retried.

4. Results
==========

The repair sessions' figures are the flow's SDCs on extracted parasitics,
with the placement estimate on changed nets, at the slow and fast corners.

====================================  ====================  ============================
Item                                  R40 routed            after the repair (estimate)
====================================  ====================  ============================
core_clk setup at SS                  -110.5 ps             -18.2 ps
function hold                         +6.5 ps               -2.6 ps (one endpoint)
shift hold                            -32.5 ps (ports)      -2.6 ps (one endpoint)
core_clk skew at SS, top registers    89.0 ps               76.3 ps (68 Vt swaps)
unbuffered output ports               26                    0
lanes with lane_clk delay buffers     -                     7 (two in lanes 6 and 7)
====================================  ====================  ============================

The first repair round reached +20.6 ps of setup, and legalization of its
524 new and resized cells into the gaps of the crowded north rows (3,137.5
um moved in all) took it back to -25.3 ps; the second round ended at
-18.2 ps on ``u_regs.lane_reg``. The flow SDC's 750 ps bound from scan_en
also covers the lanes' scan_en to ``scan_out`` paths (-256.0 ps over 990
endpoints before the repair), which sign-off times in shift against
4,000 ps, so the repair met paths that sign-off does not need it to.

The route session with the changed nets only (1,142) stood at 4,975
violations after its first pass and 320 after its second, and stopped on
DRT-1231 in its third. With the neighbours' nets (3,762 nets) its passes
ended at 19,987, 1,007, 551, 137 and 115 violations, and from then on at
114 or 115, through the thirteenth pass. The report of the tenth pass holds 111 metal
spacing violations on M1 and M2, three end-of-line keep-outs and one
short, nearly all between clock nets that the repair had not changed (the
lane_clk roots of lanes 0 and 2, the apb_clk delay chain, a tap net of
column 1, an SRAM clock) and the supply rails. Those nets kept their wires
and no guides, so the router could not route them again. The session was
stopped there.

An inverting trunk (an inverter at each half buffer and at each pin and tap
buffer, so that the stages between carry the other edge) was tried at the
tree step on R40's placement. The flow's ``repair_clock_inverters`` moved
the inverters to the registers, so that the tree builder found no tap net
(CTS-0056); held dont-touch through that step, the trunk balanced the
lanes' pins to only 316.9 to 351.3 ps (R40 300.0 to 310.1 ps), because an
INVx13 drives the long trunk nets more slowly than a BUFx24. The trial was
stopped at the tree step and is not in the tree.

5. Not run
==========

- The route session did not converge, so the ECO's database was not
  finished, signed off or measured, and the stage stays outside the GDS
  chain. Attempt two at scan_en's shift hold therefore has no routed figure.
- The remaining hold misses after the route were to get delay cells in a
  later session, which was not written into the stage.
