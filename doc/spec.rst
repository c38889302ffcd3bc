.. ============================================================================
.. spec.rst : Ditsor-SPG specification
.. ============================================================================

==========================
Ditsor-SPG specification
==========================

1. Design
=========

Ditsor-SPG is the eight-lane stressed-pattern generator of a USB4
receiver-tolerance tester. Each lane delivers 32 six-bit DAC codes per
1.125 GHz core cycle (36 GS/s). That is enough for NRZ at 20.625 Gb/s or PAM3
at 25.6 GBd, with spread-spectrum clocking (SSC), sinusoidal jitter (SJ) and
pre-emphasis applied in the digital domain. The four two-lane ports of
the tester's pattern ASIC are driven by one such block.

The block is built in ASAP7 and hardened in two levels. ``spg_lane`` is
hardened once and placed eight times as ``u_lane0`` to ``u_lane7`` in
DAC-slice order. ``spg_top`` holds the APB4 port, the shared modulation
engines, the trigger sequencer, the eight pattern-memory controllers, the nine
SRAMs and the eight lane instances. No lane logic depends on its index, and
the top instantiates ``spg_lane`` with no parameter override.

The ports, registers and the outcome of colliding requests are given in the
interface description. This document gives the function, clocking, floorplan
and the sizes and margins derived from them.

2. Lane function
================

2.1 Overview
------------

A lane turns a symbol stream into DAC words, which the top registers once
more before its pins. The units, in data-flow order, are listed in the
following table.

======================  ====================  ==========================================================
Unit                    Module                Function
======================  ====================  ==========================================================
Interface               ``spg_lane_if``       core_clk interface rank, crossing, lane registers
Pattern generator       ``spg_pattern_gen``   PRBS, compliance or memory symbols into a 64-symbol window
Phase generator         ``spg_phase_gen``     step, accumulator, per-sample index and fraction
Bit-slip shifter        ``spg_bit_slip``      per sample, ``FIR_TAPS`` + 1 symbols from the window
FIR                     ``spg_fir``           per sample, y(n) and y(n+1)
Interpolator            ``spg_interp``        DAC code from y(n), y(n+1) and the fraction
DAC register            ``spg_lane``          192-bit output register
DAC output register     ``spg_top``           192-bit register on ``lane_clkN``, beside the south pins
======================  ====================  ==========================================================

The behaviour below is exact. The reference model (``model/spg_model.py``)
implements it, and the RTL must give the same DAC codes bit for bit.

2.2 Symbols
-----------

A symbol is a level s in {-1, 0, +1}. In NRZ format only -1 and +1 occur,
except in the level-sweep pattern. The symbol stream of a run is S[0], S[1],
S[2] and so on, produced by the source that the lane's ``CTRL`` register
selects (section 3). S[0] is the first symbol after the lane is armed.

2.3 Sample positions
--------------------

Positions are unsigned integers in units of 2^-24 UI. The lane's programmed
rate R is ``RATE[23:0]``, the advance per sample in UI (R = round(baud rate /
36 GS/s x 2^24)). Words of a run are numbered m = 0, 1, 2 and so on, and word
m carries samples i = 0 to 31.

For each word, the step is

    T(m) = clamp(R - C(m) + J(m), 0, 12582912)

where C(m) = floor(R x d(m) / 2^24) when ``CTRL.ssc_en`` is set (else 0), and
J(m) is the signed SJ delta j(m) when ``CTRL.sj_en`` is set (else 0). d(m) and
j(m) are the values that the top's SSC and SJ engines give for word m
(section 4). The upper bound 12582912 is 0.75 UI.

The position of sample i of word m is

    p(m, i) = A(m) + i x T(m)

with A(0) = 3 x 2^24 + ``PHASE[23:0]`` and A(m+1) = A(m) + 32 x T(m). The
accumulator update is a single cycle. The sample's symbol index is
n = floor(p / 2^24) and its fraction is f = floor(p / 2^20) mod 16, in
1/16 UI. Note that A(0) starts at 3 UI, so the FIR never reaches before S[0].

2.4 FIR
-------

The FIR has ``FIR_TAPS`` taps: one pre-cursor, the main cursor, and
``FIR_TAPS`` - 2 post-cursors. The parameter accepts 3 to 5 and is the
sizing parameter of the lane, and is set to 3 (section 2.7). Coefficients
are 6-bit two's complement numbers from ``TAPS0`` and ``TAPS1``.

    y(n) = c_pre x S[n+1] + c_main x S[n] + c_post1 x S[n-1] + c_post2 x S[n-2] + c_post3 x S[n-3]

Terms beyond ``FIR_TAPS`` are left out (c_post2 at 3 taps, c_post3 at 3 and 4
taps). A sample needs S[n - FIR_TAPS + 2] to S[n+2], which is ``FIR_TAPS`` + 1
symbols.

2.5 Interpolation and DAC code
------------------------------

For each sample

    v    = 16 x y(n) + f x (y(n+1) - y(n))
    code = clamp(OFFSET + floor(v / 16), 0, 63)

where OFFSET is ``LEVEL[5:0]``, unsigned. floor rounds toward minus
infinity. Sample i of a word is ``dac_code[6i+5:6i]``, so sample 0 is in
bits 5:0.

While a lane is not running, every sample of its DAC word is the idle code
``LEVEL[13:8]`` (reset value 32).

Every DAC word, idle codes included, appears at ``dac_codeN`` one lane_clk
cycle after the lane's DAC register holds it, because the top's DAC output
register of the lane takes it on the next lane_clk edge.

2.6 Window
----------

The generator delivers 32 symbols a cycle into a 64-symbol window and stalls
when the window is full. At most 0.75 UI a sample, a word consumes at most
24 symbols, and a word needs at most 30 window symbols around its first
sample, so a window that is refilled whenever 32 slots are free never runs
dry while its source keeps up. A memory source that falls behind sets the
sticky underflow flag. The DAC codes are then not specified until the next
arm. The lane's 8-word prefetch buffer and its credit round trip carry a PAM3
memory pattern at steps up to 0.72 UI (0.72 words a cycle), which covers
25.6 GBd with its SSC and a small SJ. NRZ memory patterns need half that.
A word taken from the buffer is replaced eight cycles later, so at 0.75 UI
six words are in flight and the buffer keeps at least two. An armed memory
source therefore does not fall behind at any step. A running lane whose
source is changed to the memory has no prefetched words and no credits, and
sets the underflow flag once its window runs short (while its step stays
0, as at RATE 0 without SJ, it never does).

2.7 Planned size
----------------

Most of a lane is in its 32 sample slices. Each slice carries about 140
pipeline flops and its own 4 x 10 multiplier, so a lane synthesizes to
39,908 cells at ``FIR_TAPS`` = 3, 46,031 at 4 and 49,959 at 5.
``FIR_TAPS`` is set to 3. The top's own logic includes 2,112 mirrors of the
lanes' registers, which answer APB reads, and the 1,536 DAC output
registers. The planned sizes are listed in the following table.

=====================  ==============================================
Level                  Planned cells
=====================  ==============================================
``spg_lane``           about 40,000 synthesized, about 41,300 routed
``spg_top``            about 28,000 of its own logic
whole block            about 360,000 placed
=====================  ==============================================

3. Pattern sources
==================

3.1 PRBS
--------

``CTRL.order`` selects one of the polynomials in the following table.

=====  ========  ==============
order  Pattern   Polynomial
=====  ========  ==============
0      PRBS7     x^7 + x^6 + 1
1      PRBS9     x^9 + x^5 + 1
2      PRBS11    x^11 + x^9 + 1
3      PRBS15    x^15 + x^14 + 1
4      PRBS23    x^23 + x^18 + 1
5-7    PRBS31    x^31 + x^28 + 1
=====  ========  ==============

For a polynomial x^N + x^M + 1 the bit sequence b[k] starts with
b[k] = ``SEED[k]`` for k = 0 to N-1, and continues with
b[k] = b[k-N] xor b[k-M]. If ``SEED[N-1:0]`` is zero, all ones are used
instead.

In NRZ, S[k] = +1 when b[k] is 1, else -1. In PAM3, S[k] is formed from the
pair (b[2k], b[2k+1]): 00 gives -1, 11 gives +1, and 01 or 10 gives 0.

3.2 Compliance patterns
-----------------------

``CTRL.cpat`` selects one of the patterns in the following table. They are the
same in both formats, except the user pattern.

====  =============  ========================================================
cpat  Pattern        S[k]
====  =============  ========================================================
0     clock          -1 for even k, +1 for odd k
1     square         +1 when k mod 32 < 16, else -1
2     user           NRZ: +1 when USER[k mod 32] is 1, else -1. PAM3: code
                     USER[2j+1:2j] with j = k mod 16
3     level sweep    -1, 0, +1, 0, repeated
====  =============  ========================================================

A PAM3 code maps 0 to -1, 1 to 0, 2 to +1 and 3 to 0.

3.3 Pattern memory
------------------

Each lane has a 256 x 64 pattern memory in the top. A run plays words 0 to
``PM_LEN[7:0]`` and repeats. In NRZ a word holds 64 symbols, with S[64w + j]
= +1 when bit j is 1. In PAM3 a word holds 32 codes, with S[32w + j] from
bits 2j+1:2j. The memory controller reads ahead on credits from the lane's
8-word prefetch buffer, so the lane reads at most 0.72 words a cycle and the
memory is idle on the remaining cycles.

4. Modulation
=============

4.1 Spread-spectrum profile
---------------------------

The SSC engine (``spg_ssc``) makes a down-spread triangle as a fraction of the
rate. Its level L is an unsigned number in units of 2^-32 and starts at 0,
rising, when a trigger is accepted. Each core cycle while running:

- rising: if L + SLOPE >= PEAK x 256, then L = PEAK x 256 and it turns to
  falling, else L = L + SLOPE;
- falling: if L <= SLOPE, then L = 0 and it turns to rising, else
  L = L - SLOPE.

Here PEAK is ``SSC_PEAK[17:0]`` and SLOPE is ``SSC_SLOPE[19:0]``. The value
for word m is d(m) = floor(L(m) / 256), with L(0) = 0. The profile repeats
about every 2 x PEAK x 256 / SLOPE cycles. The reset values, PEAK = 83886
(5,000 ppm) and SLOPE = 1203, give 35,704 cycles, or 31.51 kHz. 30 to 33 kHz
needs SLOPE of 1,146 to 1,259 at that peak. The profile is broadcast as a
fraction, and each lane scales it by its own rate, so lanes at different
rates get the same deviation in ppm.

4.2 Sinusoidal jitter
---------------------

The jitter table holds 512 signed 16-bit points w[0] to w[511], two a word of
the 256 x 32 jitter memory. A point is a phase displacement in units of
2^-12 UI (plus or minus 8 UI at most). The SJ engine (``spg_jitter``) steps a
32-bit phase Q, starting at 0 when a trigger is accepted and advancing by
``SJ_FREQ`` each cycle, and reads point w(m) = w[Q(m)[31:23]].

It broadcasts the per-sample change in displacement,

    j(m) = (w(m) - w(m-1)) x 128,   with w(-1) = w(0),

in units of 2^-24 UI. Over a word the 32 samples then advance by exactly
w(m) - w(m-1) table units, so the displacement of the output relative to an
unmodulated run is (w(m) - w(0)) x 2^-12 UI and a full period of the table
sums to zero. A sine of 0.1 UI peak moves edges by 0.1 UI, whatever the
frequency. The SJ frequency is SJ_FREQ x 1.125 GHz / 2^32.

5. Sequencing
=============

5.1 Arm, trigger and stop
-------------------------

A write to ``ARM`` arms the lanes of its mask that are enabled, and the
sequencer enters the armed state. An armed lane restarts its source, fills its
window and then reports ready. A memory lane waits for its prefetch round trip,
so it takes longer than a PRBS lane.

A trigger is the rising edge of the ``trig_in`` input that ``SEQ_CTRL.src``
selects (while ``SEQ_CTRL.ext`` is set), or a write of ``CMD.trigger``. An
external edge is seen at core_clk edge E when the input was sampled low at
edge E-1 and high at edge E. It is accepted at edge E+1 when the sequencer is
armed and ``stat_out[1]`` (all armed lanes ready) was high just after edge E.
If the sequencer is armed but not ready, the trigger is not accepted and the
early-trigger flag (``stat_out[3]``) is set at edge E+1. It stays set until
the next arm. A trigger in the idle or running state is ignored. A change of
``SEQ_CTRL`` makes no edge, so selecting an input that is already high, or
setting ``ext`` while it is high, gives no trigger.

On acceptance the armed lanes start, the SSC and SJ engines restart from zero,
``mark_out[0]`` pulses for one cycle and the sequencer runs until ``CMD.stop``
or the next arm. Stop returns every lane to the idle code.

5.2 Latency
-----------

From the core_clk edge E that samples an accepted external trigger, DAC word 0
is launched at the port by the lane_clk edge 17 cycles later, in every lane.
That is within the 17-cycle budget, and equal in all lanes because every lane
has the same pipeline and the crossing is timed. For any trigger, external or
written, word 0 is launched 16 cycles after the edge that accepts it. The
budget is in the following table.

===============================================  ======
Stage                                            Cycles
===============================================  ======
sequencer, after the input register samples      1
lane feed register                               1
falling-edge interface rank, lane_clk capture    1
step pipeline (SSC scaling, SJ, clamp)           3
accumulator                                      1
sample positions                                 2
bit-slip                                         2
FIR                                              2
interpolation                                    2
DAC register                                     1
top DAC register                                 1
total                                            17
===============================================  ======

5.3 Lane enable and clock gating
--------------------------------

``CTRL.enable`` of a lane opens the clock gate at its lane_clk root. The gate
enable is registered on the ungated branch, so it has a full cycle to the
gate. Clearing ``enable`` stops a running lane: a run word already in the
DAC register is held for one cycle only, the register then loads the idle
code, and the gate closes in the next cycle. The gate is held open while the lane
is in reset or running, and until the DAC register holds the idle code. The
top's DAC output register is on the ungated port, so it takes the idle code
and holds it while the gate is closed. A lane that is enabled again is idle,
and must be armed before it runs.

6. Clocks, resets and crossings
===============================

6.1 Clocks
----------

The clocks are listed in the following table.

=================  ========================  ===========  ======  ============================================
Clock              Source                    Period       Mode    Domain
=================  ========================  ===========  ======  ============================================
core_clk           port, north edge centre   888.889 ps   func    top, lane interface rank, SRAMs
lane_clk0-7        port, south edge          888.889 ps   func    lane datapath (``lane_clk`` in a lane), the
                                                                  top's DAC output register of that lane
apb_clk            port, north edge          10 ns        func    APB slave
scan_clk           every clock port          10 ns        shift   every flop
=================  ========================  ===========  ======  ============================================

Each lane_clk arrives 40 to 160 ps after core_clk at the top's pins, at every
corner, and is timed as synchronous with that source latency window. A lane
sees a wider window at its own pins, which section 8.1 derives. apb_clk is
asynchronous to all other clocks and at most a quarter of core_clk's
frequency.

6.2 Resets
----------

Each domain has synchronous reset from a reset synchronizer of its own,
because no ASAP7 scan flop has an asynchronous reset.

The core reset fans out to about 5,000 top registers spread across the die,
so the synchronizer's output is registered once more for each group of loads
before it is used. The groups are the access bridge, the spine's registers,
each lane's register mirrors, the sequencer, the spread-spectrum and jitter
engines, and each lane's memory controller with its feed and collect
registers. Every group enters and leaves reset on the same core_clk cycle,
three cycles after ``core_rst_n`` changes, and the lanes one cycle later
through their feed register.

- A core reset alone (``core_rst_n``) stops every lane. The lane domains are
  reset from it through the interface rank, and their DAC outputs go to the
  idle code 32. The top's DAC output registers have no reset. lane_clk runs
  during reset, so each port shows the idle code one lane_clk cycle after the
  lane's DAC register does. Registers return to their reset values. Memory
  contents are kept. APB accesses that need the core end with PSLVERR until
  the reset has ended.
- An APB reset alone (``apb_presetn``) drops any pending access and leaves
  pattern generation running.

In scan mode the second stage of each reset synchronizer loads the reset
port directly, so the tester's reset reaches the domain from registers and
no combinational path runs from the port into the domain. The core reset's
copies are scan flops like the feed registers.

6.3 APB crossing
----------------

The APB domain holds only the bus interface and a four-phase level
handshake. The APB side holds the address, data and strobes, which its reset
does not clear, and raises the request. The core side synchronizes the
request in two flops, performs the access and raises the acknowledge with the
read data and error, which the APB side synchronizes in two flops. The APB
side completes the access, drops the request, and waits for the acknowledge
to fall before it starts the next request.

After its reset the core acts on a request only once it has seen the request
low. A request that is high when the core leaves reset is answered with an
error acknowledge, so the access ends with PSLVERR and nothing is replayed.
While the core is in reset, its synchronized reset state tells the APB side
to end new accesses at once with PSLVERR. The APB side drops its request on
its own reset.

6.4 Core to lane crossing
-------------------------

core_clk and lane_clk reach a lane through separate trees. The window that
the lane sees between them is about 260 ps wide at SS and moves with corner
(section 8.1), so a direct rising-edge crossing would have no hold margin to
rely on. Every transfer between two trees built apart therefore gets half a
period of hold margin from a falling-edge register.

- The interface rank (``spg_lane_if``) is clocked on the falling edge of
  core_clk. It captures the top's rising-edge feed registers and launches into
  lane_clk registers placed beside it.
- Lane data for the top leaves from rising-edge lane_clk registers, is
  captured on the rank's falling edge, and is captured again by rising-edge
  collect registers in the top beside the lane.
- SRAM address, control and write data are registered on the rising edge in
  ``spg_pattern_ctrl`` and copied to the SRAM pins by falling-edge registers,
  which cover the macro's 50 ps hold. The copy has no logic in front of it.
- SRAM read data is captured in the lane by rising-edge core_clk registers, a
  full cycle after the access, and then passes the falling-edge rank.

The lane's DAC word passes to the top's DAC output register of the lane on
the same lane_clk. The lane launches it behind the port buffer and its own
tree, about 400 ps after the port edge at SS, counting clock-to-Q. The top
register is clocked from a short branch of the port about 95 ps after the
port edge, so hold has ample margin at every corner and the transfer needs
no falling-edge stage. Setup keeps about 440 ps at SS with OCV (estimate).

7. Floorplan
============

7.1 Outline
-----------

The outline is 5:1, with the DAC row to the south and the sequencer to the
north. From west to east the core holds L0, column 0/1, L1, channel, L2,
column 2/3, L3, spine, L4, column 4/5, L5, channel, L6, column 6/7, L7.
Lanes are not mirrored. Each column holds its pair's two pattern memories
stacked upright, pins facing west, with rows at its north end for the pair's
memory controllers, the column's registered copy of the APB access and read
data, and the feed and collect registers, one set a lane. The spine holds the APB
slave, registers, SSC and jitter engines, the jitter memory and the
sequencer, under the core_clk, APB, trigger and marker pins. The rows along
the south edge hold the DAC port buffers and each lane's DAC output register
under that lane. Plain channels are at most 10 um.

Two rows along the north edge, above the lanes, hold each lane's scan port
buffers and scan-out gates. The chain ports of a lane, and port 178 + N of
the chain through the DAC output register of lane N, sit above that lane.
The sizes are derived from the synthesized netlist in the integration notes,
which record the cell counts, the lane core and the die.

7.2 Lane
--------

Data flows north to south in a lane. The interface rank, generator and phase
generator are in the north band, then the bit-slip, FIR and interpolator
bands, and the DAC register along the south edge, with each sample slice above
its six DAC pins. The lane routes on M1 to M5, with M5 supply pins, at a
starting utilization of 52%.

7.3 Top
-------

The top routes on M1 to M7 at a starting utilization of 53% (top cell area
over top row area, which excludes lanes, SRAMs with their halos, and plain
channels). Its grid has M5 straps over the SRAMs, whose supply bars are on
M4, M6 straps across lanes and SRAMs, and M7 straps that are the block's
supply pins. The DAC band and north band rows end within 0.6 um of a whole
pair of M5 straps, because pdngen leaves out a strap that has no row below
it, and the first cells of a row would otherwise reach one rail over several
microns of M1.

Every top cell starts global placement from a site in its own rows: the
column whose registers, lane pins or SRAM pins its fan-in cone feeds, the
spine, the DAC band or the north band. After global placement each column
cell left outside its column returns to the column's rows, at the mean of
its neighbours there. A gate that also drives cells of the spine or of
another column is cloned, and the clone takes the column's own sinks. The
wires to the spine then carry the distance, with repeaters in the north
band, and each pattern-memory controller's own paths stay inside its column
block.

Detailed route stops after 40 iterations. A violation left between two pins
of one cell, which the router cannot clear in a full row, is removed by a
route ECO in the same session: the cell is moved to the nearest free sites,
its nets are unrouted, and detailed route runs again on them.

A repair stage of its own follows the route and precedes finishing. It
reads the routed top with the extracted parasitics and repairs slew,
capacitance, setup and hold at the slow and fast corners, first in function
mode and then in shift mode, each in a session of its own with its own
constraints. Every net that the repair changes takes the placement estimate
and every other net its extracted parasitics, and the constraints are read
with the parasitics in place, because the port budgets count from the
register nearest the mean clock arrival. Only new and resized cells are
legalized, with every other cell locked. Global route then gives the
changed nets new guides, and every net is routed again in detail from the
guides. The hold misses left on the routed database take delay cells in
front of the register input, routed in the same session, which keeps every
other wire. Its detailed route does not yet converge in the north rows of
column block 3, where the repair's cells go, so the GDS is still written
from the first route.

The tree step balances the core_clk trunk on a global route of its own. The
final global route keeps the trunk nets' guides from it, since with the
repairs in the north rows it took the trunk nets on detours over the lanes.
Trunk buffers in the north band stand where both rails have an M5 stub to
the strap pair above the lanes' halo.

8. Budgets and margins
======================

8.1 Crossing timing
-------------------

The 40 to 160 ps lane_clk window of section 6.1 must hold at the top's pins
at the three corners, SS (0.63 V, 100 C, with 5% OCV), TT and FF. The clock
trees are built to the targets in the following table.

======================================  ========
Target                                  Limit
======================================  ========
lane_clk insertion                      350 ps
core_clk insertion                      595 ps
skew within a partition's domain        80 ps
core_clk skew across the hierarchy      100 ps
======================================  ========

The skew limits apply to each functional clock. In scan shift one scan_clk
enters every root, and the rank's offset from the lane registers and the
DAC output registers' short branch are kept there on purpose, so shift has
no skew target of its own. Clock uncertainty is 27 ps for setup and 8 ps for
hold. Clock-to-Q of a scan flop is about 104 ps at SS.

The top brings core_clk to each lane's pin through its trunk, with delay T,
and lane_clkN through one port buffer, with delay d (section 8.2). At the
lane's own pins lane_clk therefore arrives from 40 + d - T to 160 + d - T
after core_clk. The window that the lane is timed for was set from the
ranges of T and d listed in the following table, as 40 + d_min - T_max to
160 + d_max - T_min. What the lane accepts is the difference T - d, whose
bounds follow from the window and are listed in the last column.

======  ===========  ==========  ============================  ==========
Corner  T (ps)       d (ps)      Window at the lane pins (ps)  T - d (ps)
======  ===========  ==========  ============================  ==========
SS      180 to 290   15 to 45    -235 to 25                    135 to 275
TT      135 to 225   10 to 35    -175 to 60                    100 to 215
FF      100 to 185   8 to 30     -137 to 90                    70 to 177
======  ===========  ==========  ============================  ==========

The ranges of T and d at TT and FF are estimates, scaled from SS, because
cell delay shrinks more than wire delay from SS to FF. The top's clock script
(``scripts/flat_clock.tcl``) measures T and d in every lane on the routed
top at each corner and fails when T - d leaves its bounds. With d at 40 ps,
as the single port buffer gives at SS, the lane accepts a trunk of up to
315 ps there.

The lane's sign-off constraints use the window of each corner. The flow
loads the slow and fast corners in one session, so it times the span of
both, -235 to 90 ps. Before the tree is built, the window's centre stands in
for the window and its half-width is added to the crossing's uncertainty.

Inside the lane the lane_clk tree must stay within 350 - d ps (305 ps with d
at its SS bound), so that lane_clk from the top's port keeps the insertion
target. The core_clk branch of the rank (the falling-edge interface rank and
the read-data capture flops) is delayed by SLVT buffers at the lane's
core_clk root. Measured from the lane's core_clk pin, the rank's mean
arrival is aimed 120 ps before the lane_clk registers' mean arrival measured
from the lane_clk pin, at SS on the placement estimate. That is 15 ps before
the window's centre at SS (-105 ps), because the routed lane tree comes out
about 30 ps faster than its estimate while the buffer chain does not, so the
routed rank lands near the centre (R27: -97.8 ps at SS). With a lane tree of
about 270 ps on the estimate, the rank sits about 150 ps after the lane's
core_clk pin, or about 450 ps after the core_clk port with T = 300 ps.

Each direction of a half-cycle path between the rank and the lane_clk
registers has 444 ps. Its budget at SS is estimated in the following table.

======================================  ==========
Item                                    ps
======================================  ==========
half period                             444
clock-to-Q (104 with 5% derate)         -109
setup                                   -25
uncertainty                             -27
OCV on the unshared clock paths         -22
wire                                    -30
margin at the window's centre           about 230
======================================  ==========

A half-width of 130 ps at SS leaves about 100 ps at each end of the window,
and hold on the half-cycle paths keeps about half a period. The lane's
window, about 260 ps wide at SS against 120 ps at the top's pins, is
acceptable for that reason.

A port budget counts from the mean clock arrival at the registers that
launch or capture the port's paths, as sign-off measures it. A marker or
status output therefore has 888.9 - 400 - 27 = 462 ps from its registers'
mean arrival to the port, of which 104 x 1.05 ps of clock-to-Q and about
60 ps of buffer and wire leave about 290 ps to spare. A DAC output has
507 ps in the same way, counted from the mean arrival at the top's DAC
output registers of its lane, so their insertion delay is free. The lane's
port budgets are given in the integration notes, section 3.

8.2 Top clock tree
------------------

core_clk enters at the north-edge centre and leaves on one balanced trunk.
Every lane's core_clk pin is reached at the same delay T, within 10 ps, and
the register tree below each tap is centred on the lanes' core_clk sinks.
The trunk has a root in the spine, a half buffer beside the inner column
block of each half and a pair buffer in each column block, all BUFx24
standing half a column block below the north band, where the band's own
nets fill the lower layers. A trunk net longer than 110 um gets a BUFx24
repeater at its middle, in the north band where it crosses a lane. Each pair
buffer drives the register tap of its column block and one BUFx8 for each
of its two lanes, placed in the band above the lane's core_clk pin, so that
the trunk nets reach no register clock pin and global route keeps them to
the clock layers. The spine's tap hangs on the root through two BUFx24. The
builder makes a tree below each tap only.

T is balanced on global-route parasitics in the tree step, because the
placement estimate lumps the resistance of the long trunk nets. On R23's
placement the estimate put the lanes' pins at 231 to 240 ps and global
route at 303 to 409 ps, for the same tree without repeaters. Delay buffers
in front of the early lanes' pin buffers bring every lane to the latest,
and delay buffers at each tap bring its registers' mean to the lanes'
core_clk sinks, which sit the lane's own rank insertion (about 150 ps at
SS) after its pin. The routed T and d are measured flat on the routed top
against section 8.1's bounds.

The trees are built on the trunk and the lane_clk ports as follows.

- Each lane_clkN port reaches its lane's pin through one BUFx4 (d, about
  40 ps at SS), and nothing else delays it. The 192 DAC output register
  flops of that lane hang on a short branch of the same port, ahead of the
  lane pin, and are clocked about 95 ps after the port (placement estimate
  at SS).
- The top's register tree is balanced to a skew of at most 80 ps and
  centred on the lanes' core_clk sinks, about T + 150 ps after the port at
  SS.
  core_clk across the hierarchy then stays within 100 ps of skew and 595 ps
  of insertion. No register's clock is delayed beyond that skew to meet a
  port budget or a crossing.
- Each SRAM clock pin joins the leaf of the falling-edge registers that
  launch its address.
- The APB tree is delayed at its port to within 20 ps of the core_clk
  registers' mean, because in shift scan_clk enters both roots and the APB
  outputs and synchronizer inputs are timed against that mean.

8.3 Hold buffers and Vt
-----------------------

Hold buffers and delay cells stay under 8% of standard-cell area at each
level, and SLVT at or below 25% of cells. Shift-mode hold buffers count in the
8%.

8.4 Static IR drop
------------------

The 2% a rail is shared as 1% in the lane and 1% at the top, because the
drops add. Each 256 x 64 memory is counted at 2.0 mW and the 256 x 32 at
1.2 mW. These rest on typical-only SRAM models, so they are estimates.

9. Scan
=======

Every flop is scanned, except the first stage of each synchronizer and the
reset synchronizers, which are listed with their reason. Chains hold at most
350 flops and never mix clock trees, so no lockup latch is needed.
Falling-edge flops lead their chains. A lane has 5,502 flops. 217 of them
are on core_clk (the 152-flop falling-edge rank and 65 read-data capture
flops), so the lane needs one core_clk chain and at least 16 lane_clk chains
at 350 flops. It uses all 20 chain ports, so that every port carries a
chain: one core_clk chain of 217 flops, rank first, and 19 lane_clk chains
of 278 or 279 flops. In shift, the lane's ports count from the mean
scan_clk arrival, which the lane_clk registers set, and the core_clk flops
lead that mean by the rank offset of section 8.1.

The top scans 6,948 flops. 5,318 are on core_clk (634 of them falling-edge),
94 on apb_clk, and 1,536 in the DAC output registers, 192 on each lane_clk.
The 1,536 are counted in the RTL, so the total is an estimate until a layout
run of the new top counts it. The core_clk and apb_clk flops need 16 core_clk
chains and one apb_clk chain. They have 18 chain ports (160 to 177), and the
spare one goes to core_clk, which gives 17 core_clk chains of at most 313
flops. The DAC output register of lane N is
one chain on port 178 + N. The top has 186 ``scan_in`` and ``scan_out``
ports, 0 to 159 for the lanes' chains and 160 to 185 for its own.

In functional mode every ``scan_out`` bit is 0. Each lane chain leaves the
lane through an AND gate with ``scan_en``, as the top's own chains leave
their ports, because the last flop of a chain has no reset and would
otherwise make ``scan_out`` unknown after reset. The top passes the lanes'
chain outputs to its ports 0 to 159 without a gate of its own.

In scan mode (``scan_mode`` = 1) every sample of every DAC pin carries the
idle code 32, through a gate after the top's DAC output registers. At the
top, scan_mode drives these gates, the lanes' ``scan_mode`` pins and the
reset synchronizers, and reaches no clock gate. The functional constraints
hold ``scan_en`` and ``scan_mode`` at 0, which leaves the DAC gates
transparent and each lane clock gate under its own enable.

In shift mode ``scan_clk`` is created on every clock port. No case analysis
holds ``scan_en`` or the scan-enable pins, so sign-off's shift mode times
scan_en from its port into every flop's SE pin, the lanes' ``scan_en`` pins,
the lane clock gates' test enables and the chain output gates, against the
tester's 4,000 ps. The top's shift constraints, one SDC file for sign-off
and the flow's shift hold step, also hold ``scan_mode`` at 1 by case
analysis. No DAC output path is then timed or repaired in shift, and no tree
is moved for shift output hold.

The tester changes scan_en up to 4,000 ps after the mean scan_clk arrival at
the registers, and a falling-edge flop samples its SE pin at the next
falling edge, 5,000 ps after its own clock arrival. Less 27 ps of
uncertainty and about 60 ps of SE setup at SS, the enable path from the port
has about 910 ps, plus the flop's clock arrival after the mean. The lane's
rank is clocked about 100 ps before its lane_clk registers, so the lane's
enable tree is bounded to 350 ps in the flow. At the top, the lanes take
scan_en on a trunk of their own, and the flow bounds every path from the
port to 750 ps, which includes the setup that each lane's timing view asks
at its ``scan_en`` pin for the lane's own tree. Sign-off's shift mode, not
these bounds, decides the result.

The lane's own shift constraints leave scan_mode free, because
in the lane it is a test enable of the lane clock gate, and OpenSTA passes no
clock edge through an ASAP7 clock gate whose test enable is held. The flat
shift timing of the top with its lanes therefore holds scan_mode only at the
DAC gates.

The eight chains through the DAC output registers (ports 178 + N) launch
about 170 ps before the mean scan_clk arrival at FF, so their ``scan_out``
ports can take a few hold cells.
