.. ===========================================================================
.. units.rst : units, internal interfaces and pipeline
.. ===========================================================================

######################
plumbago-sse units
######################

1. Hierarchy
============

The RTL is SystemVerilog in rtl/, one module per file. Shared constants are in
the package ``plumbago_pkg`` (rtl/plumbago_pkg.sv).

========================  ===================  =================================
Instance                  Module               Function
========================  ===================  =================================
plumbago                  plumbago             Top level, always-on domain
 u_axi                    axi_slave            AXI4-Lite slave on axi_clk,
                                               reset views on clk
 u_bridge                 host_bridge          Transfer to clk, address decode,
                                               always-on registers
 u_power                  power_ctrl           Power sequencing and fault latch
 u_sample                 sample_reg           Sample register
 u_rst_core, u_rst_axi,   reset_sync           Reset synchronizers
 u_rst_solver
 u_rail_sync              sync_2ff             rail_good synchronizer
 u_cg_solver              clock_gate           Solver clock gate
 u_iso_*                  iso_and              Isolation clamps (AND to 0)
 u_solver                 solver               Switched domain
  u_seq                   sequencer            Edge FIFO and sub-interval issue
   u_fifo                 edge_fifo            8 x 32 edge FIFO
  u_exp                   exp_unit             D and F for each mode
  u_array                 lane_array           Lanes, schedule and states
   u_loop                 lane_ctrl            65-cycle schedule, coefficient
                                               reads
   u_lane0 .. u_lane2     lane                 Multiply-accumulate lanes, two
                                               rows each
   u_hub                  state_hub            States, block normalization,
                                               sample output
   u_cg_lane0 .. 2        clock_gate           Lane clock gates
  u_bank                  bank_ctrl            Host port, registers, bank
                                               selection, macro ports
  u_bist                  mem_bist             March C- memory BIST
  u_coef_a0 .. u_coef_a5  sram_512x32          Coefficient banks A
  u_coef_b0 .. u_coef_b5  sram_512x32          Coefficient banks B
  u_eigen_a, u_eigen_b    sram_512x64          Eigen banks
  u_exp_table             sram_512x32          Exponential table
  u_sincos_table          sram_512x64          Sine-cosine table
========================  ===================  =================================

Every SRAM wrapper holds its macro as ``u_macro`` and its own clock gate as
``u_cg``. The exponential unit, the lanes, the lane controller, the state hub,
the sequencer and the edge FIFO hold clock gates named ``u_cg_*`` for their
enabled register groups, which the specification lists in section 6.5. Every
clock gate wrapper holds one sg13g2_slgcp_1, whose SCE pin is test_mode. Every synchronizer wrapper holds two flip-flops.

2. Common wrappers
==================

``clock_gate``: ports clk, enable, test_mode, gclk. gclk = clk while enable
(latched while clk is low) or test_mode is high.

``sync_2ff``: parameter RESET_VALUE; ports clk, rst_n, d, q. Two flip-flops
named stage1 and stage2.

``reset_sync``: ports clk, rst_n_in, test_mode, rst_n_out. Asserts
asynchronously, releases after two clk edges. In test_mode rst_n_out follows
rst_n_in directly.

``iso_and``: parameter WIDTH; ports iso, d, q. q = d & ~iso for each bit.

``sram_512x32`` and ``sram_512x64``: ports clk, rst_n, test_mode, functional
port (req, we, addr[8:0], wdata, wmask for the 64-bit wrapper only, rdata),
BIST port (bist_en, bist_men, bist_wen, bist_ren, bist_addr[8:0], bist_din,
bist_bm), and rdata. Every input goes into a register inside the wrapper;
the registered values drive the macro. rst_n clears the enables. A_DOUT is
captured in a register on the next clock edge. A request in cycle t reaches
the macro in cycle t + 1, and rdata holds the word from cycle t + 3 on, two
cycles after the macro request. rdata keeps its value until the next read.
The 32-bit macro's A_BM is tied to all ones, since every functional write is
a full word. A_DLY is tied to 1.

3. Solver units
===============

3.1 Sequencer (u_seq)
---------------------

=================  ===  =====  ==============================================
Port               Dir  Width  Description
=================  ===  =====  ==============================================
edge_valid/ready   .    1      Edge port
edge_data          in   32     Edge event
run                in   1      CTRL.RUN
fifo_level         out  4      Events in the FIFO
order_error        out  1      One-cycle pulse: an edge was out of order
desc_valid         out  1      Sub-interval descriptor valid
desc_ready         in   1      Exponential unit takes it
desc_mode          out  5      Switch mode
desc_dt            out  17     Length, 1 to 65536
desc_last          out  1      Last sub-interval of the step
desc_first         out  1      First sub-interval of the step
=================  ===  =====  ==============================================

edge_ready = FIFO not full and run. The sequencer pops events only while run
is set, and forms descriptors as section 4.1 of the specification says.
Zero-length sub-intervals are dropped. desc_first is set for the first
descriptor after an end event and for the first after reset.

3.2 Exponential unit (u_exp)
----------------------------

=================  ===  =====  ==============================================
Port               Dir  Width  Description
=================  ===  =====  ==============================================
desc_*             in   .      Descriptor from the sequencer, with desc_ready
                               out
desc_tag           in   1      Bank tag, decided by u_bank at the handshake
eig_req            out  1      Eigen bank read (active bank of desc_tag)
eig_addr           out  9      {mode, entry}
eig_tag            out  1      Bank to read
eig_rdata          in   64     Word, three cycles after eig_req
exp_req, exp_addr  out  1, 9   Exponential table read
exp_rdata          in   32     Three cycles after exp_req
sc_req, sc_addr    out  1, 9   Sine-cosine table read
sc_rdata           in   64     Three cycles after sc_req
ex_valid           out  1      Results of the next sub-interval are complete
ex_start           in   1      u_loop starts that sub-interval; results are
                               taken in this cycle
ex_mode, ex_tag,   out  .      The sub-interval's mode, tag, last flag
ex_last
ex_dre_m[k],       out  16,10  Re D of mode k: mantissa, exponent
ex_dre_e[k]
ex_dim_m[k],       out  16,10  Im D of mode k
ex_dim_e[k]
ex_f_m[k],         out  16,10  F of mode k
ex_f_e[k]
ex_g_re[k],        out  16,16  Gain mantissas of mode k
ex_g_im[k]
ex_g_e[k]          out  8      Gain exponent of mode k
ex_real[k]         out  1      Mode k is real
busy               out  1      A descriptor is held
=================  ===  =====  ==============================================

Per-mode outputs are flattened buses, mode k in slice k. The unit takes a new
descriptor only after ex_start has taken the previous results. It must set
ex_valid at most 65 cycles after it accepts a sub-interval, so that its
latency stays hidden behind the lanes' loop and back-to-back sub-intervals do
not wait. busy also tells u_loop that the next sub-interval has entered the
unit, which decides whether LOOP_MAX counts a gap.

The 15 products of each mode run on two pipelined multipliers, u_mul_main
(32 x 34 with a 66-bit addend) and u_mul_wide (32 x 32 with a 34-bit addend
at bit 30). The steps are taken in groups of four, each multiplier runs one
product in each step of a group, and mode k runs four steps after mode k - 1.
The last mode's F and Re D leave the multipliers in step 57, and ex_valid
rises 58 cycles after the handshake. Operand selects are registered one-hot a
step ahead, to keep the select logic out of the first multiplier stage, and
the sine-cosine word is held in a local copy for the same reason. At six lanes
this schedule is longer than the 39-cycle loop, so the four-multiplier
schedule of the six-lane design (commit 95d436a) would be needed there.

3.3 Lane array (u_array: u_loop, u_laneN, u_hub)
--------------------------------------------------------------

u_loop runs the 65-cycle schedule of section 4.4 of the specification. It
starts a sub-interval when ex_valid is set and the previous state write is
done. A last sub-interval starts only in a cycle in which the hub's sample
output is empty or hands its sample on, and in which no other last
sub-interval writes its states (section 4.2 of the specification). It
issues coefficient reads (one {mode, entry} address to all rows of the
sub-interval's tag), steps the lanes and the hub through their phases and
reports to u_bank. Lane l takes the words of rows l and l + 3 and the
results of modes l and l + 3, and serves the two rows in turn. The ports of
lane_array are:

=================  ===  =====  ==============================================
Port               Dir  Width  Description
=================  ===  =====  ==============================================
coef_req           out  1      Read of all six coefficient banks of coef_tag
coef_addr          out  9      {mode, entry}
coef_tag           out  1      Tag of the sub-interval in the lanes
coef_rdata[r]      in   32     Row r's word, three cycles after coef_req
state_write        out  1      One-cycle pulse: the states were written
write_tag          out  1      Tag of that sub-interval
write_last         out  1      It was the last of its step
lanes_busy         out  1      A sub-interval is in the lanes
sample_stall       out  1      Pulse: a last sub-interval waited for the
                               sample output
loop_max           out  16     LOOP_MAX register
loop_clear         in   1      Clears loop_max
state_we           in   1      Host write of one state (solver stopped)
state_index        in   3      State to write
state_wdata        in   32     Value
state_all          out  192    The six states, state i in bits 32i+31:32i
sample_*           .    .      The solver's sample port
=================  ===  =====  ==============================================

lane_array also takes the ex_* results and ex_valid from u_exp and drives
ex_start, and has the solver's sample port and clk, rst_n and test_mode.

The hub holds the six states, forms the block normalization, broadcasts
mantissas, collects the lanes' results at the state write, and loads the
sample output after the last state write of a step. The hub's sample output is the solver's sample port.

The division of work between u_loop, the lanes and the hub, and their own
ports, belong to their RTL.

3.4 Bank control (u_bank)
-------------------------

u_bank decodes host accesses, holds the solver registers (CTRL, STATUS,
BIST_RESULT, STEP_COUNT, LOOP_MAX, SUBINTERVAL_COUNT, the state window), runs
the swap state machine and connects each macro wrapper's functional port to
its user.

* Coefficient bank b of row r: u_loop while b = coef_tag, else the host.
* Eigen bank b: u_exp while b = the exponential unit's tag, else the host.
* Tables: u_exp unless the solver is stopped, then the host.

The swap state machine holds the active tag. A host SWAP sets it pending. When
a descriptor with desc_first is taken by u_exp, a pending swap toggles the
tag that desc_tag gives from then on and enters a closing state. The closing
state ends when no sub-interval with the old tag remains in the lanes. With
the solver stopped and idle the toggle is immediate, both for a new request
and for one that is still pending when the solver stops. SWAP_PENDING is set
in both states.

u_bank counts, for each tag, the descriptors taken by u_exp less the state
writes carrying that tag. A sub-interval is in flight while either count is
nonzero or desc_valid is set, and this is the BUSY bit of STATUS.

3.5 Memory BIST (u_bist)
------------------------

u_bist drives the BIST port of every wrapper and reads its rdata. It runs March
C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; down r0) with the data
backgrounds all zeros and all ones across the group's macros in parallel, group
by group. Ports: start (pulse), busy, done, fail[15:0], and the wrapper ports.
