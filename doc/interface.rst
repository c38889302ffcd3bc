.. ============================================================================
.. interface.rst : ports, registers and access outcomes
.. ============================================================================

============================
Ditsor-SPG interface
============================

1. Top ports
============

The ports of ``spg_top`` are listed in the following table. Inputs named as
synchronous are sampled on the rising edge of their clock.

=========================  =====  ==========  =====================================================
Port                       Dir    Clock       Function
=========================  =====  ==========  =====================================================
``core_clk``               in     -           core clock, 1.125 GHz
``core_rst_n``             in     async       core reset, active low
``apb_clk``                in     -           APB clock, 100 MHz
``apb_presetn``            in     async       APB reset, active low
``apb_psel``               in     apb_clk     APB4 select
``apb_penable``            in     apb_clk     APB4 enable
``apb_pwrite``             in     apb_clk     APB4 write
``apb_paddr[15:0]``        in     apb_clk     byte address, bits 1:0 ignored
``apb_pwdata[31:0]``       in     apb_clk     write data
``apb_pstrb[3:0]``         in     apb_clk     write byte strobes
``apb_pprot[2:0]``         in     apb_clk     protection type, not used
``apb_prdata[31:0]``       out    apb_clk     read data
``apb_pready``             out    apb_clk     transfer done
``apb_pslverr``            out    apb_clk     transfer error
``trig_in[3:0]``           in     core_clk    trigger inputs
``mark_out[3:0]``          out    core_clk    markers
``stat_out[7:0]``          out    core_clk    status
``lane_clk0`` - ``7``      in     -           lane word clocks, 1.125 GHz, for lane N and the top's
                                              DAC output register of lane N
``dac_code0[191:0]`` - 7   out    lane_clkN   DAC words, registered at the top on ``lane_clkN``,
                                              sample i in bits 6i+5:6i
``scan_en``                in     scan_clk    scan shift enable
``scan_mode``              in     -           scan test mode, DAC pins at the idle code 32
``scan_in[185:0]``         in     scan_clk    chain inputs
``scan_out[185:0]``        out    scan_clk    chain outputs, 0 while scan_en is low
=========================  =====  ==========  =====================================================

Chain ports 20L to 20L+19 belong to lane L, ports 160 to 177 to the top's
core_clk and apb_clk flops, and port 178 + L to the top's DAC output register
of lane L.

While ``scan_mode`` is 1, the DAC pins carry the idle code 32 on every sample,
whatever the DAC output registers hold. ``scan_mode`` must be steady
throughout a test. ``scan_en``, ``scan_in`` and ``scan_out`` are timed
against ``scan_clk`` at 100 MHz, with 4,000 ps each way from the rising edge
(integration notes 7.1). ``scan_en`` may change up to 4,000 ps after a rising
edge, including the last shift edge before a capture and the capture edge,
and every flop takes the new value at its next active edge, falling-edge
flops included.

``core_rst_n`` must be held low for at least three core_clk cycles. A
disabled lane's clock gate opens only on the lane_clk edge after the reset
reaches the lane, so a shorter pulse can leave its gated registers, such as
the sticky underflow flag, unreset.

The markers and status bits are listed in the following table. Each is driven
straight from a core_clk register, and is 0 during a core reset. A is the
core_clk edge that accepts a trigger, and word m of the run reaches the DAC
pins 16 cycles after edge A + m, so ``mark_out[2]`` and ``mark_out[3]`` lead
their word by 16 cycles. These two pulse while running, and can pulse once
more in the first cycle after running falls.

=============  =================================================================
Bit            Meaning
=============  =================================================================
mark_out[0]    one-cycle pulse after the edge that accepts a trigger
mark_out[1]    running
mark_out[2]    one-cycle pulse after edge A + m when the SJ phase wraps at
               word m
mark_out[3]    one-cycle pulse after edge A + m when the SSC profile turns from
               falling to rising at word m (its level returns to 0)
stat_out[0]    armed
stat_out[1]    ready: armed, and every armed lane reports ready
stat_out[2]    running
stat_out[3]    early trigger seen since the last arm
stat_out[4]    an armed lane has underflowed since the last arm
stat_out[5]    1 while running (SSC engine stepping)
stat_out[6]    1 while running with ``SJ_FREQ`` not zero (SJ engine stepping)
stat_out[7]    pattern-memory access waiting for an idle memory cycle
=============  =================================================================

2. Registers
============

2.1 Address map
---------------

The APB address map is given in the following table. Addresses are byte
addresses of 32-bit words.

=================  =======================================================
Address            Contents
=================  =======================================================
0x0000 - 0x001F    global registers
0x0100 - 0x02FF    lane registers, 0x40 a lane (lane L at 0x0100 + 0x40 L)
0x2000 - 0x23FF    jitter table, 256 words
0x4000 - 0x7FFF    pattern memories, 0x800 a lane (lane L at 0x4000 + 0x800 L)
=================  =======================================================

Any other address, including an offset of a lane block that holds no
register, ends with PSLVERR. A write to it is ignored and a read returns 0.
Writes to registers honour ``apb_pstrb`` byte by byte. Bits that the tables
do not list read as 0, and writes to them are ignored. Writes to read-only
registers are ignored and end normally. ``CMD`` reads as 0. ``ARM`` and
``CMD`` act only when ``apb_pstrb[0]`` is set.

2.2 Global registers
--------------------

The global registers are listed in the following table.

=======  ===========  ======  ============  =============================================
Offset   Name         Access  Reset         Fields
=======  ===========  ======  ============  =============================================
0x00     ID           RO      0x53504731    identification
0x04     SEQ_CTRL     RW      0x0           [1:0] src: trigger input, [2] ext: external trigger enable
0x08     ARM          RW      0x0           [7:0] write: lanes to arm; read: armed lanes
0x0C     CMD          WO      -             [0] trigger, [1] stop
0x10     STATUS       RO      0x0           [0] armed, [1] ready, [2] running, [3] early,
                                            [4] underflow, [15:8] lane ready,
                                            [23:16] lane running, [31:24] lane underflow
0x14     SSC_PEAK     RW      0x147AE       [17:0] peak down-spread in 2^-24 of the rate
0x18     SSC_SLOPE    RW      0x4B3         [19:0] profile slope in 2^-32 a cycle
0x1C     SJ_FREQ      RW      0x0           [31:0] SJ phase advance a cycle, 2^-32 of a period
=======  ===========  ======  ============  =============================================

A write to ``ARM`` arms the lanes of ``wdata[7:0]`` whose ``CTRL.enable`` is set,
stops every other lane, clears the early and underflow flags, and enters the
armed state, even while running. A mask of zero returns the sequencer to
idle. ``CMD.stop`` stops every lane and clears the armed set. A ``CMD`` write with
both bits set stops, and its trigger is ignored.

While running, ``stat_out[0]`` and ``STATUS[0]`` are 0, and ``ARM`` and
``LSTATUS.armed`` keep the armed lanes until ``CMD.stop`` or the next ``ARM``
write, and the lane ready bits clear within 4 core cycles after the trigger
is accepted. A lane whose ``CTRL.enable`` is cleared while it is armed stays in the
armed set and is not ready, so every trigger is early until the next ``ARM``
write or ``CMD.stop``. ``SSC_PEAK``, ``SSC_SLOPE`` and ``SJ_FREQ`` written
while running take effect at a cycle that is not specified.

2.3 Lane registers
------------------

The registers of lane L are listed in the following table, as offsets from
0x0100 + 0x40 L. ``PM_LEN`` is held in the top. The others are held in the lane
and mirrored in the top, which answers reads.

=======  ===========  ======  ============  =============================================
Offset   Name         Access  Reset         Fields
=======  ===========  ======  ============  =============================================
0x00     CTRL         RW      0x0           [0] enable, [1] pam3, [3:2] source (0 PRBS,
                                            1 compliance, 2 memory, 3 PRBS), [6:4] order,
                                            [8:7] cpat, [9] ssc_en, [10] sj_en
0x04     RATE         RW      0x92AAAB      [23:0] rate in 2^-24 UI a sample
0x08     PHASE        RW      0x0           [23:0] start phase in 2^-24 UI
0x0C     SEED         RW      0x7FFFFFFF    [30:0] PRBS seed
0x10     TAPS0        RW      0x00001800    [5:0] c_pre, [13:8] c_main, [21:16] c_post1,
                                            [29:24] c_post2
0x14     TAPS1        RW      0x0           [5:0] c_post3
0x18     LEVEL        RW      0x2020        [5:0] offset, [13:8] idle code
0x1C     USER         RW      0x0           [31:0] user compliance pattern
0x20     PM_LEN       RW      0xFF          [7:0] last word of the memory pattern
0x24     LSTATUS      RO      0x0           [0] ready, [1] running, [2] underflow, [3] armed
=======  ===========  ======  ============  =============================================

The reset rate, 0x92AAAB, is 20.625 Gb/s NRZ. 25.6 GBd PAM3 is 0xB60B61.
A lane register should be written while its lane is not running. A write to
``RATE``, ``PHASE``, ``TAPS0``, ``TAPS1`` or ``LEVEL``, or to ``CTRL.ssc_en``
or ``CTRL.sj_en``, that ends while the lane is idle or armed applies from
word 0. The source settings (``CTRL`` pam3, source, order and cpat, ``SEED``
and ``USER``) must be written before the ``ARM``. A change to them while the
lane is armed or running gives symbols that are not specified until the next
arm. A write that reaches a running lane takes effect at a word boundary that
is not specified. A register write reaches the lane before the effect of any
later APB access.

2.4 Memories
------------

Memory writes need ``apb_pstrb`` = 0xF. A partial write to either memory ends
with PSLVERR and writes nothing, neither the word nor the lane's holding
register.

The jitter table word k holds point 2k in bits 15:0 and point 2k+1 in bits
31:16. It can be written and read only while the sequencer is idle, because
the SJ engine reads it every cycle while armed or running. At other times the
access ends with PSLVERR.

Pattern-memory word w of lane L is at 0x4000 + 0x800 L + 8 w (bits 31:0) and
+ 4 (bits 63:32). A write of the low half is held in the top, one holding
register a lane, and the write of the high half then writes the whole 64-bit
word. Each read performs a memory read and returns its half.

3. Access outcomes
==================

The outcome wherever requests can meet on one address or resource is given in
the following table.

==============================================  ===============================================================
Case                                            Outcome
==============================================  ===============================================================
Lane read and APB access to one pattern memory  The lane read takes the cycle. The APB access takes the next
                                                idle cycle and its acknowledge waits for it.
APB write and lane read of the same word        Every lane read returns a whole word, old or new. The order of
                                                the two is free. A read that the controller issues after the
                                                APB access has ended returns the new word.
APB access during a core reset                  Ends with PSLVERR and has no effect. An access that the core
                                                first sees after its reset has ended ends normally, even if it
                                                began while ``core_rst_n`` was low, because after a short reset
                                                the APB side can raise its request before it sees the reset.
APB access pending when a core reset starts     Ends with PSLVERR once the reset ends. Whether the access took
                                                effect before the reset is free, and it is never replayed.
APB access in the first cycle after a core      Ends normally if the core has left reset when the APB side
reset ends                                      sees it, else with PSLVERR and no effect.
APB reset during an access                      The access is dropped. Whether it took effect is free. PREADY
                                                is 0 during the reset.
APB access in the first cycle after an APB      Ends normally once any earlier handshake has completed.
reset ends
Trigger while armed and not ready               Not accepted. The early flag is set.
Trigger in the cycle after ready rises          Accepted, with the latency of the specification.
Trigger while idle or running                   Ignored.
Trigger edge during a SEQ_CTRL write            Taken with the old or the new setting. Which one is free.
Write to ARM while running                      Every lane returns to the idle code and the armed lanes refill.
Jitter table access while armed or running      Ends with PSLVERR and has no effect.
Clearing CTRL.enable while running              The lane outputs the idle code, then its clock stops.
==============================================  ===============================================================

4. Lane ports
=============

4.1 Port list
-------------

The ports of ``spg_lane`` are listed in the following table. The north-edge
inputs in the core domain are sampled by the falling-edge interface rank,
except ``pm_rdata`` and ``pm_rvalid``, which rising-edge core_clk registers
capture. The north-edge outputs leave from the falling-edge rank.

=========================  =====  ==========  =====================================================
Port                       Dir    Clock       Function
=========================  =====  ==========  =====================================================
``core_clk``               in     -           core clock
``rst_n``                  in     core_clk    synchronous reset of the core domain, active low
``cfg_valid``              in     core_clk    one-cycle lane register write
``cfg_addr[3:0]``          in     core_clk    register index (offset / 4)
``cfg_wdata[31:0]``        in     core_clk    whole register value
``ctl_arm``                in     core_clk    one-cycle arm
``ctl_start``              in     core_clk    one-cycle start, sent only to a ready lane
``ctl_stop``               in     core_clk    one-cycle stop
``mod_ssc[17:0]``          in     core_clk    SSC fraction d(m), 2^-24
``mod_sj[23:0]``           in     core_clk    SJ delta j(m), signed, 2^-24 UI
``pm_rdata[63:0]``         in     core_clk    pattern-memory read data, from the SRAM
``pm_rvalid``              in     core_clk    ``pm_rdata`` holds a word
``pm_credit``              out    core_clk    one-cycle credit for one word
``sts_ready``              out    core_clk    armed, window full and prefetch buffer full
``sts_running``            out    core_clk    running
``sts_underflow``          out    core_clk    underflow since the last arm
``scan_en``                in     -           scan shift enable
``scan_mode``              in     -           scan test mode, holds the clock gate open
``scan_in[19:0]``          in     scan_clk    chain inputs
``scan_out[19:0]``         out    scan_clk    chain outputs, 0 while scan_en is low
``lane_clk``               in     -           lane word clock
``dac_code[191:0]``        out    lane_clk    DAC word
=========================  =====  ==========  =====================================================

4.2 Timing of the lane ports
----------------------------

``mod_ssc`` and ``mod_sj`` carry the values for word m in the m-th core cycle
after the cycle in which ``ctl_start`` is on the lane's ports, so word 0's
values arrive with ``ctl_start``. They are 0 while the sequencer is not
running. The top's feed register launches ``ctl_start`` at the core_clk edge
X = A + 1, where A is the edge that accepts the trigger. The lane launches
DAC word 0 at lane_clk edge X + 14, and the top's DAC output register puts it
on ``dac_codeN`` at edge X + 15.

A pattern-memory read issued by the controller in cycle t is registered at
t + 1 and copied to the SRAM pins by a falling-edge register at t + 3/2. The
SRAM samples it at t + 2, and ``pm_rdata`` and ``pm_rvalid`` (from a
rising-edge register of the controller) are captured in the lane at t + 3.

``ctl_arm``, ``ctl_start`` and ``cfg_valid`` must come at least 8 core cycles
after a ``cfg_valid`` that sets ``CTRL.enable``. An arm one cycle after it is
lost, because the clock gate opens a cycle after the registered enable. After
``ctl_arm``, ``sts_ready`` still shows the previous arm for a few cycles, so a
lane counts as ready only once its ``sts_ready`` has been low since
``ctl_arm``, as the top's sequencer does.

Each lane register acts at its own pipeline stage, so a ``RATE`` write to an
armed or running lane followed within 7 core cycles by a ``TAPS0`` or
``TAPS1`` write, or within 10 by a ``LEVEL`` write, acts on a later word than
the second write. Writes that must act in order are therefore at least 11
core cycles apart. The top's writes are an APB access apart and are not
affected.

4.3 Credits
-----------

After ``ctl_arm`` reaches it, a lane empties its prefetch buffer and window,
drops every word that arrives in the next 8 lane cycles, and then, when its
source is the memory, grants 8 credits, one a cycle. It grants one more each
time it takes a word from the buffer. The controller clears its credit count
and sets its word address to 0 on the arm, and reads one word for each credit,
wrapping after ``PM_LEN``.

A credit that reaches the controller within two cycles after ``ctl_arm`` was
granted before the arm and must be ignored. A controller that counts it reads
word 0 for it, the lane drops that word in its drop window, and the run
starts at word 1. The top's controller ignores credits for seven cycles after
the arm.
