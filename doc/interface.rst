.. ===========================================================================
.. interface.rst : ports, registers and memory windows
.. ===========================================================================

###########################
plumbago-sse interface
###########################

1. Ports of plumbago
====================

The top level has the following ports. Inputs of the edge port are sampled and
outputs of the sample and AXI ports are driven on the rising edge of their
clock.

=====================  ===  =====  ========  =====================================
Port                   Dir  Width  Clock     Description
=====================  ===  =====  ========  =====================================
clk                    in   1      .         Core clock, 135 MHz
rst_n                  in   1      async     Core reset, active low
axi_clk                in   1      .         AXI clock, clk / 2, in phase
axi_rst_n              in   1      async     AXI reset, active low
edge_valid             in   1      clk       Gate-edge event valid
edge_ready             out  1      clk       Gate-edge event ready
edge_data              in   32     clk       Gate-edge event (section 4.1 of the
                                             specification)
sample_valid           out  1      clk       State sample valid
sample_ready           in   1      clk       State sample ready
sample_data            out  96     clk       Six 16-bit samples, state i in
                                             bits 16i+15:16i
s_axi_awaddr           in   16     axi_clk   Write address (byte)
s_axi_awvalid          in   1      axi_clk   Write address valid
s_axi_awready          out  1      axi_clk   Write address ready
s_axi_wdata            in   32     axi_clk   Write data
s_axi_wstrb            in   4      axi_clk   Write strobes
s_axi_wvalid           in   1      axi_clk   Write data valid
s_axi_wready           out  1      axi_clk   Write data ready
s_axi_bresp            out  2      axi_clk   Write response
s_axi_bvalid           out  1      axi_clk   Write response valid
s_axi_bready           in   1      axi_clk   Write response ready
s_axi_araddr           in   16     axi_clk   Read address (byte)
s_axi_arvalid          in   1      axi_clk   Read address valid
s_axi_arready          out  1      axi_clk   Read address ready
s_axi_rdata            out  32     axi_clk   Read data
s_axi_rresp            out  2      axi_clk   Read response
s_axi_rvalid           out  1      axi_clk   Read data valid
s_axi_rready           in   1      axi_clk   Read data ready
rail_req               out  1      clk       Request for the switched rail
rail_good              in   1      async     Switched rail is up
fault_irq              out  1      clk       Fault interrupt, active high
test_mode              in   1      static    Test mode
scan_en                in   1      static    Scan shift enable
scan_in                in   28     .         Scan chain inputs
scan_out               out  28     .         Scan chain outputs
=====================  ===  =====  ========  =====================================

Scan chain 0 is the always-on chain at plumbago. Chains 1 to 27 run through
the solver. In functional mode test_mode and scan_en are low.

Release 1.6 runs clk at 135 MHz (7.407 ns) and axi_clk at 67.5 MHz
(14.814 ns). Release 1.5 runs them at 120 and 60 MHz, and a part of release
1.6 may run there too (specification, section 6.1). Scan shift runs at
20 MHz on both clock ports. Every figure in core cycles in this document
holds at either clock. The plant step is 1.6 us, 216 core cycles, at
135 MHz and 2 us, 240 core cycles, at 120 MHz. The testbench feeds the edge
port in real time only at 240 cycles a step, and the 216-cycle step rests on
the measured back-to-back figure (specification, section 4.4).

2. Ports of the solver
======================

The solver partition has one clock, the gated core clock.

=====================  ===  =====  =============================================
Port                   Dir  Width  Description
=====================  ===  =====  =============================================
clk                    in   1      Gated core clock
rst_n                  in   1      Solver reset, active low, released
                                   synchronously at plumbago
edge_valid             in   1      Edge event valid, gated by isolation
edge_ready             out  1      Edge event ready
edge_data              in   32     Edge event
sample_valid           out  1      Sample valid
sample_ready           in   1      Sample ready
sample_data            out  96     Sample
host_valid             in   1      Host access strobe, one cycle
host_write             in   1      1 for a write
host_addr              in   14     Word address (byte address bits 15:2)
host_wdata             in   32     Write data
host_done              out  1      Access complete, one cycle
host_rdata             out  32     Read data, valid with host_done
host_error             out  1      Access refused, valid with host_done
test_mode              in   1      Test mode
scan_en                in   1      Scan shift enable
scan_in                in   27     Scan chain inputs (chains 1 to 27)
scan_out               out  27     Scan chain outputs
=====================  ===  =====  =============================================

plumbago sends a new host_valid only after the previous access's host_done.
The solver answers every access within 16 cycles. It accepts an edge event
in a cycle with edge_valid and edge_ready both high, and delivers a sample in a
cycle with sample_valid and sample_ready both high.

3. AXI4-Lite port
=================

3.1 Transfers
-------------

The slave handles one access at a time. A write is accepted once both its
address and its data have arrived, in either order or together. A write is
waiting once both are valid, and if a write and a read are both waiting, the
write goes first. Every access is carried to the clk domain and completed
there before its response is given. A write whose strobes are not all set is
refused with SLVERR and changes nothing.

=========  ===================================================================
Response   Cases
=========  ===================================================================
OKAY       The access was done
SLVERR     The access was refused (sections 3.3 and 4), nothing changed and a
           read returns zero
DECERR     No register or memory at the address, and a read returns zero
=========  ===================================================================

An address with no register or memory gets DECERR whatever its strobes and
the state of the solver.

3.2 Resets
----------

While axi_rst_n is low all AXI outputs are low. AWREADY, WREADY and ARREADY
are low from the second rising edge of axi_clk after rst_n asserts, and can
rise again from the third after its release. An access that is not yet
answered when rst_n asserts receives SLVERR with zero data, and so does one
that a ready still high at the second edge accepts, unless rst_n has risen
again before the first edge, as the clk synchronizer sees it; such an access
is taken normally. Whatever the width of the rst_n pulse, a write answered
SLVERR leaves the registers as the reset left them, and one answered OKAY has
written them once. Where rst_n falls less than the clear delay of the clk
synchronizer to the slave and a setup time before the edge that offers an
answer, the answer can be either. A response already offered stays until it is
taken. An access in the first cycle after either reset ends is taken normally.
After axi_rst_n rises, its synchronizer holds the slave for two rising edges
of axi_clk, and the ready of an access already waiting rises at the third.

3.3 Solver accesses
-------------------

An access to a mapped solver address (0x0100 and up) is refused with SLVERR
while the solver is isolated or in reset. It is not passed to the solver. An
unmapped address gives DECERR in every state.

4. Address map
==============

4.1 Windows
-----------

=================  =============================================  ===============
Byte address       Contents                                       Access
=================  =============================================  ===============
0x0000 - 0x00FF    Always-on registers (section 4.2)              always
0x0100 - 0x01FF    Solver registers (section 4.3)                 solver on
0x1000 - 0x1FFF    Eigen shadow bank                              solver on, no
                                                                  swap pending
0x2000 - 0x27FF    Exponential table                              solver stopped
0x3000 - 0x3FFF    Sine-cosine table                              solver stopped
0x4000 - 0x6FFF    Coefficient shadow bank of row r at            solver on, no
                   0x4000 + r * 0x800                             swap pending
other              none: DECERR
=================  =============================================  ===============

Byte address bits 1:0 are ignored. In the coefficient and exponential windows,
byte address bits 10:2 are the word address {mode, entry} or j. In the eigen
and sine-cosine windows, bits 11:3 are the word address and bit 2 selects the
half: 0 for bits 31:0 of the 64-bit word and 1 for bits 63:32. Every window
access is refused with SLVERR while memory BIST runs. "Solver stopped" means
that RUN is clear and no sub-interval is in flight. Unused addresses inside the
register windows give DECERR.

4.2 Always-on registers
-----------------------

=======  ============  ======  ==================================================
Offset   Name          Access  Fields
=======  ============  ======  ==================================================
0x000    ID            RO      0x504C4D01
0x004    POWER_CTRL    RW      bit 0 ON: request solver power
0x008    POWER_STATUS  RO      bits 2:0 state (0 OFF, 1 WAIT_LOW, 2 RAMP,
                               3 CLOCK, 4 RELEASE, 5 ON, 6 DOWN), bit 4 rail_good
                               synchronized, bit 5 isolation, bit 6 solver reset,
                               bit 7 rail_req
0x00C    FAULT         RW1C    bit 0 RAIL_LOST
0x010    IRQ_ENABLE    RW      bit 0: fault_irq follows FAULT.RAIL_LOST
=======  ============  ======  ==================================================

A write to ID or POWER_STATUS changes nothing and gets OKAY. fault_irq is
FAULT.RAIL_LOST and IRQ_ENABLE, registered, so it follows either one cycle
later.

4.3 Solver registers
--------------------

=======  ==================  ======  ===========================================
Offset   Name                Access  Fields
=======  ==================  ======  ===========================================
0x100    CTRL                RW      bit 0 RUN; bit 1 SWAP (write 1 requests a
                                     swap); bit 2 BIST_START (write 1); bit 3
                                     TABLES_LOADED (write 1 sets
                                     STATUS.TABLES_VALID); bit 4 HALT_SAT
                                     (release 1.5, RUN clears while a
                                     SATURATED bit is set). Bits 1 to 3 read 0
0x104    STATUS              RO,     bit 0 RUN, bit 1 BUSY, bit 2 SWAP_PENDING,
                             W1C     bit 3 ACTIVE_BANK (0 A, 1 B), bit 4
                                     TABLES_VALID, bit 5 BIST_BUSY, bit 6
                                     BIST_DONE, bit 7 BIST_FAIL, bit 8
                                     ORDER_ERROR (W1C), bit 9 SAMPLE_STALL
                                     (W1C), bits 15:10 SATURATED0 to
                                     SATURATED5 (W1C, release 1.3), bits
                                     19:16 edge FIFO level
0x108    BIST_RESULT         RO      bit n: macro n failed (n = 0 to 5
                                     u_coef_a0..a5, 6 to 11 u_coef_b0..b5,
                                     12 u_eigen_a, 13 u_eigen_b, 14
                                     u_exp_table, 15 u_sincos_table)
0x10C    STEP_COUNT          RO      Steps completed
0x110    LOOP_MAX            RW      Longest gap in core cycles between the
                                     state writes of two back-to-back
                                     sub-intervals (specification, section
                                     4.4). Holds at 65535. A write clears it
                                     at the end of cycle h + 2 (specification,
                                     section 2.4), after an update of that
                                     cycle
0x114    SUBINTERVAL_COUNT   RO      Sub-intervals run
0x118    SWAP_STEP           RO      STEP_COUNT at the start of the first step
                                     that used the bank of the last swap
0x120 +  STATE0 .. STATE5    RW      State x_i at offset 0x120 + 4 i. Writes
4 i                                  only while the solver is stopped
=======  ==================  ======  ===========================================

BUSY is set while a sub-interval is in flight, from its issue by the sequencer
until its state write, and so also while a last sub-interval waits for the
sample output. For an end event accepted in cycle E by an idle solver, BUSY
reads 1 from cycle E + 2 (specification, section 4.2).

STEP_COUNT and SUBINTERVAL_COUNT are 32-bit and wrap. A write to BIST_RESULT,
STEP_COUNT, SUBINTERVAL_COUNT or SWAP_STEP changes nothing and gets OKAY. Every
field of these registers reads 0 after the solver reset, which every power-up
and every core reset apply, so ACTIVE_BANK selects bank A, STEP_COUNT,
SUBINTERVAL_COUNT, SWAP_STEP and LOOP_MAX start from 0 and the six states are
zero.

HALT_SAT reads back the value of the last accepted CTRL write, so a CTRL
read returns it in bit 4 beside RUN in bit 0. The rule by which it clears RUN
and the cycles in which the solver then stops are given in section 2.5 of
the specification.

SWAP_PENDING reads 0 from the third cycle after the state write cycle of the
last sub-interval with the old tag, or from the second cycle after the active
bank toggles when none is in flight. SWAP_STEP keeps the value of the previous
swap while a swap is pending, and a swap that takes effect while the solver is
stopped sets it to STEP_COUNT. Memory BIST keeps its engine busy for 35,871
core cycles, as section 7 of the specification counts them, and
STATUS.BIST_BUSY is set for one cycle more.

4.4 Refused writes
------------------

The following writes are refused with SLVERR and change nothing.

* CTRL with RUN set while TABLES_VALID is clear (TABLES_LOADED in the same
  write counts first).
* CTRL with BIST_START while RUN is set or written 1, a sub-interval is in
  flight, or BIST runs.
* Any CTRL write while BIST runs.
* STATE0 to STATE5 while the solver is not stopped.

5. Requests that meet
=====================

The following table gives the outcome wherever two requests can meet on one
address or resource.

=================================================  =============================
Case                                               Outcome
=================================================  =============================
Host writes a shadow window while a swap is        SLVERR, nothing written
pending
Host writes a shadow window at a step boundary     Written to the shadow of the
with no swap pending                               tag in force. No sub-interval
                                                   reads it
SWAP written again while a swap is pending         No effect, OKAY
SWAP acting in the cycle in which a step's first   Takes effect with the next
sub-interval enters the exponential unit           step's first sub-interval
RUN cleared by the host, or by the halt of the     The swap takes effect with the
specification, section 2.5, while a swap is        first sub-interval of a step
pending                                            that the sequencer has taken,
                                                   if one is still to enter the
                                                   exponential unit, and
                                                   otherwise once no
                                                   sub-interval is in flight
Table write or read while running or busy          SLVERR
Solver access while off or in reset                SLVERR, not passed on
BIST_START while stepping                          SLVERR, BIST does not start
Edge at time 0 or at the previous edge's time      Mode changes, no sub-interval
Edge earlier than the previous edge                Taken at the previous edge's
                                                   time, ORDER_ERROR set
More than two edges in a step                      All run, in order
Edge FIFO full                                     edge_ready low
Sample not taken before the next step's last       That sub-interval waits,
sub-interval                                       SAMPLE_STALL set
Isolation while a sample is offered                The sample stays until taken,
                                                   then one zero sample follows
AXI write and read waiting together                Write first
Clearing write of SATURATEDi and its set taking    The bit stays set
effect at the end of one cycle (specification,
section 2.4)
Clearing write of ORDER_ERROR or SAMPLE_STALL and  The bit stays set
its set taking effect at the end of one cycle
Read of STATUS acting in the cycle after a row's   The value before the set
state write cycle (specification, section 2.4)
Host write of STATEi with an end of the range      No SATURATED bit is set
CTRL write of RUN and HALT_SAT acting, with RUN    OKAY. RUN reads 1 in the
clear, in the cycle at whose end a flag is set     next cycle (W + 2) alone, in
(the cycle after the row's state write cycle W)    which edge_ready is high
                                                   unless the edge FIFO is full
                                                   and the sequencer can take
                                                   one event. A sub-interval so
                                                   issued runs
HALT_SAT written 1 while the solver runs, acting   RUN reads 0 from W + 3, as
in the cycle at whose end a flag is set or         with HALT_SAT set before
earlier                                            (specification, section 2.5)
HALT_SAT written 1 while a flag is set and the     OKAY. RUN reads 0 from the
solver runs                                        next cycle, and the
                                                   sub-intervals already taken
                                                   run, at most one each in the
                                                   lanes, the exponential unit
                                                   and the descriptor register
BIST_START in the CTRL write that sets HALT_SAT    Accepted only while the
                                                   solver is stopped and the
                                                   write carries no RUN. BIST
                                                   starts and HALT_SAT reads 1.
                                                   Otherwise SLVERR, and
                                                   HALT_SAT keeps its value
=================================================  =============================
