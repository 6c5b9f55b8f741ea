.. ===========================================================================
.. specification.rst : plumbago-sse solver block datasheet
.. ===========================================================================

###########################################
plumbago-sse switched state-space solver
###########################################

1. Function
===========

plumbago-sse computes the switched state-space model of a resonant or dual
active bridge converter in real time, for a hardware-in-the-loop emulator. The
plant steps every 1.6 us at the core clock of 135 MHz, and every 2 us at
120 MHz (section 4.4). Gate edges arrive as timestamped events
and split each step into sub-intervals, each in one switch mode. For a
sub-interval of length h in switch mode m, the six-element state x is advanced
exactly by the exponential integrator, in incremental form:

.. code-block:: text

   z    = Vinv(m) x                  projection onto the six modes
   dz_k = D_k (z_k + c_k)            complex mode k
   dz_k = D_k z_k + F_k b_k          real mode k
   x'   = x + Re( V(m) dz )          rebuild, added to the 32-bit state

with D_k = exp(lambda_k h) - 1 and F_k = h phi1(sigma_k h), where
phi1(a) = (exp(a) - 1) / a and phi1(0) = 1. For a mode with
dz_k/dt = lambda_k z_k + b_k the forced steady state is -b_k / lambda_k. A
complex mode is loaded with c_k = b_k / lambda_k, the negated steady state, so
that a state at rest (z_k = -c_k) does not move. A real mode is loaded with its
input gain b_k, which keeps lambda_k = 0 (a lossless inductor) representable.

The block holds up to 32 switch modes of six states each. The host loads V,
Vinv, lambda and c or b of every switch mode into shadow memories over
AXI4-Lite and swaps them in at a step boundary, so that the emulator can move
to a new operating point without a gap.

The design has two levels. The solver partition (module ``solver``, instance
``u_solver``) holds all that sits on the switched rail VDD_SW. The top level
(module ``plumbago``) holds the always-on logic on VDD and integrates the
partition. Section 6 lists the contents of each, and the units document lists the hierarchy.

2. Number formats
=================

2.1 Conventions
---------------

All values are two's complement unless marked unsigned. A floating value is a
pair (m, e) with a 16-bit signed mantissa m and a signed exponent e, and stands
for m * 2^e. The real and imaginary parts of a complex value carry exponents
of their own. ``>>>`` is an arithmetic shift right, which rounds toward minus
infinity. Every operation below is exact unless this section names a shift,
a clamp or a rounding.

The following operations are used throughout.

``term(m, s)``
   Shift of an integer m by s places, clamped to the accumulator's term range.
   For m = 0 the result is 0. For s >= 0 it is m * 2^min(s, 45). For s < 0 it
   is m >>> min(-s, 63). The result is then clamped to the range
   -2^44 to 2^44 - 1.

``norm(v, E)``
   Normalization of an exact integer v standing for v * 2^E to a floating value
   (m, e). The shift n is the smallest n >= 0 for which
   -2^15 <= v >>> n <= 2^15 - 1. With n = 0, m = v. With n > 0,
   m = (v + 2^(n-1)) >>> n, clamped to 2^15 - 1 where the rounding carries out
   of range. In both cases e = E + n. For v = 0 the result is (0, E).

``sat32(v)``, ``sat16(v)``
   v clamped to -2^31 to 2^31 - 1, or to -2^15 to 2^15 - 1.

2.2 Host-loaded values
----------------------

The following table gives the stored form of every value that the host loads.
T is the plant step of section 4.4: 1.6 us as built with three lanes at
135 MHz, 2 us with three lanes at 120 MHz and 1 us at six lanes. Exponents
are 8-bit signed fields, and the host keeps them within -64 to 63.

======================  ===========================  ===========================
Value                   Stored as                    Meaning
======================  ===========================  ===========================
Vinv(m) row r, entry i  re, im mantissas, eI         Vinv[r][i] = (re + j im) 2^eI
V(m) row r, entry k     re, im mantissas, eV         V[r][k] = (re + j im) 2^eV
sigma_k                 mantissa, es                 sigma_k T = m 2^es
omega_k                 mantissa, eo                 omega_k T / (2 pi) = m 2^eo
c_k (complex mode)      re, im mantissas, eg         c_k = (re + j im) 2^eg
b_k (real mode)         re, im mantissas, eg         b_k T = (re + j im) 2^eg
======================  ===========================  ===========================

eI and eV are shared by one row of Vinv and one row of V of one switch mode.
Edge times are fractions of the step, so sigma and omega are loaded per step.
At the 1.6 us step the host loads sigma_k T and omega_k T for T = 1.6 us, and
one turn per step of omega is 625 kHz (500 kHz at the 2 us step). An operating
point written for the 2 us step takes 4/5 of its sigma_k T, omega_k T and
b_k T at 1.6 us, so their mantissas must be computed again for the new step.
The same operating point at a 1 us step has es, eo and, for a real mode, eg
lower by one than at 2 us. c_k, V and Vinv do not depend on T. sigma_k must
be zero or negative. A positive sigma_k is taken as zero. For a real mode
omega is ignored and the imaginary parts of its row of Vinv, its
column of V and b must be zero. The conjugate modes of a complex pair are
loaded as two modes. For a complex mode k, the magnitudes of the c_re and c_im
mantissas times 2^(eg - eI), with eI of row k, must stay below 2^44. A larger
value is clamped in the projection's preset (section 3.3) while the states are
small.

The decay argument of section 3.2 is clamped at 511/64 of a step, so a real
mode must keep sigma_k T >= -511/64, which is a time constant of at least
64/511 T. The following table gives that bound at each legal lane count and
core clock.

==========  ==========  ==========  ===============================
Lanes       Clock       Step T      Shortest real time constant
==========  ==========  ==========  ===============================
3 (built)   135 MHz     1.6 us      200.4 ns
3           120 MHz     2 us        250.5 ns
6           120 MHz     1 us        125.2 ns
==========  ==========  ==========  ===============================

A faster real mode is run with the clamped argument, so it decays more slowly
than it should. F is formed from the same clamped argument, and the mode
settles away from -b_k / lambda_k.

2.3 State and samples
---------------------

Each state x_i is a 32-bit signed integer in units that the host chooses. A
state saturates at its range. The 16-bit sample of state i is
``sat16((x_i + 2^15) >>> 16)``, the upper half rounded to nearest.

2.4 Saturation flags
--------------------

Release 1.3 records saturation. STATUS bits 15:10 are SATURATED0 to
SATURATED5 (interface document, section 4.3), one sticky bit for each state,
write 1 to clear like ORDER_ERROR and SAMPLE_STALL in bits 8 and 9.

* Bit 10 + i is set when a state write of the lanes leaves x_i at an end of
  its range, 0x7FFF_FFFF or 0x8000_0000. Every write that sat32 clamps does
  so, and a rebuild whose exact sum is an end sets the bit too.
* A host write of STATE0 to STATE5 never sets a bit. A swap, RUN and memory
  BIST leave the bits as they are.
* The solver reset clears every bit, so a power-down loses them: the host
  reads them before it turns the rail off.

Set cycle. A row's state write cycle is the cycle in which the lanes write
the states of that row (cycles 53 and 65 of a sub-interval, section 4.4);
the states hold the new values from the next cycle on. The flag of such a
state is set at the end of the cycle after the state write cycle, and reads
1 from the second cycle after the state write cycle on.

Host port timing. A request that the solver's host port takes with
host_valid in cycle h acts in cycle h + 1: a read returns the register as it
stands in cycle h + 1, and a write takes effect at the end of cycle h + 1.
Where a clearing write of bit 10 + i and a set of that bit take effect at the
end of one cycle, the bit stays set. A read in the cycle after the state
write cycle returns the value before the set. Plumbago's host bridge passes
one request at a time to the solver. Counting the core cycle that ends with
the axi_clk edge of the AXI handshake as cycle A (for a write, the handshake of
its address and data), an always-on register access acts in cycle A + 1. A
solver access is refused unless the power controller is in ON in cycle A + 1,
and otherwise reaches the solver's host port in cycle h = A + 2.

2.5 Halt on saturation
----------------------

Release 1.5 lets the solver stop itself when a state saturates, so that the
controller under test is not left acting on a plant that no longer follows
its equations until the host's next poll. CTRL bit 4 is HALT_SAT (interface
document, section 4.3). It is read-write, reads back the value last written
and is cleared by the solver reset. Every accepted CTRL write loads it, so a
write that requests a swap or sets TABLES_LOADED must carry HALT_SAT to keep
it set. A refused write leaves it as it was.

While HALT_SAT and any of STATUS bits 15:10 are set, RUN is cleared at the
end of every cycle, whatever a CTRL write acting in that cycle carries for
RUN. The solver then stops exactly as it does when the host clears RUN. The
sequencer takes no further event and edge_ready goes low, while the
sub-intervals that it has already taken run to their state writes and a
step that they complete gives its sample.

The rule reads HALT_SAT as the cycle leaves it, that is with the value that
a CTRL write acting in the cycle gives it. A single CTRL write of 0x11 (RUN
and HALT_SAT) while a flag is set therefore leaves RUN clear, and no
sub-interval is issued. A single write of 0x01 (RUN, HALT_SAT clear) restarts
the solver with the flag still set.

A CTRL write with RUN set that acts in a cycle in which the rule clears RUN
gets OKAY and leaves RUN clear. Its other bits act as in any accepted write:
HALT_SAT takes the written value, SWAP requests a swap and TABLES_LOADED sets
TABLES_VALID. The refusals of the interface document, section 4.4, read RUN
as the write carries it, so a write of RUN with BIST_START is still refused
with SLVERR, and a write of RUN while TABLES_VALID is clear too.

After a halt the host restarts the solver by clearing the flags (a STATUS
write of 1 to the bits that are set) or HALT_SAT, and then setting RUN. The
states and the edge events still queued are kept, so the run continues from
the last state write.

Stop cycles. The following table counts from the state write cycle W of the
row whose write sets the first flag (section 2.4), and gives the cycle from
which RUN reads 0, the sub-intervals that follow the flag's own, the last
state write (rows 3 to 5 of the last of them), the cycle from which BUSY reads
0 and the latest cycle in which a sample is first offered at plumbago's sample
port. The figures hold with the events queued ahead and every sample taken at
once, so that the sub-intervals run back to back and the most of them follow.

============  ===========  ======================  ==========  ==========  ===========
Flag of       RUN reads 0  Sub-intervals that      Last state  BUSY reads  Last sample
              from         follow                  write       0 from      offered
============  ===========  ======================  ==========  ==========  ===========
Rows 0 to 2   W + 3        2, not all the last of  W + 142     W + 144     W + 144
                           their step
Rows 3 to 5   W + 3        3, not all the last of  W + 195     W + 197     W + 197
                           their step
Rows 0 to 2   W + 3        2, each a step of one   W + 144     W + 146     W + 146
                           sub-interval
Rows 3 to 5   W + 3        3, each a step of one   W + 198     W + 200     W + 200
                           sub-interval
============  ===========  ======================  ==========  ==========  ===========

The rows of steps of one sub-interval give the latest cycles.

A flag of rows 0 to 2 is set while the exponential unit holds the next
sub-interval and the descriptor register the one after, and the flag's own
sub-interval still writes rows 3 to 5 in cycle W + 12. By the state write of
rows 3 to 5 the lanes have started the next sub-interval, and the sequencer
takes a third in cycle W + 1, before RUN clears. Three sub-intervals can make
up a whole step, whose sample then follows. A sample is offered only for a
step whose last sub-interval runs, so the last sample comes in the cycle
that the table gives where the last sub-interval that follows ends a step,
and earlier otherwise. Where one sub-interval sets flags in both row groups,
the flag of rows 0 to 2 sets the cycles.

3. Solver arithmetic
====================

This section fixes every bit of the solver's results. The reference model
follows it, and the RTL must give exactly the same states.

3.1 Sub-interval length
-----------------------

A sub-interval's length is dt in units of 2^-16 T (24.4 ps at the 1.6 us
step, 30.5 ps at 2 us), an unsigned 17-bit integer from 1 to 65536.
h = dt 2^-16 T.

3.2 Exponential unit
--------------------

For each of the six modes k of switch mode m, the exponential unit forms D_k
and F_k from sigma, omega and dt. All fixed-point values below are integers
in units of 2^-30 unless stated otherwise.

Decay. With P = sigma_m * dt (a signed 33-bit product), the decay argument is
``NA = min(max(-P * 2^(es + 14), 0), 511 * 2^24)``, with the shift taken as
floor. NA is -sigma_k h in units of 2^-30, clamped to 511/64.

Exponential table. Word j of the exponential table holds two unsigned 16-bit
fields: UE[j] = round((1 - exp(-j/64)) 2^16) in bits 31:16 and
UP[j] = round((1 - phi1(-j/64)) 2^16) in bits 15:0, for j = 0 to 511, each
clamped to 65535. With i0 = NA >> 24, dF = NA mod 2^24 and i1 = min(i0 + 1, 511),
the unit reads words i0 and i1.

Nearest point and correction of the exponential. If dF >= 2^23, j = i1 and
d = dF - 2^24; otherwise j = i0 and d = dF.

.. code-block:: text

   A   = UE[j] * 2^14 + (((2^16 - UE[j]) * d) >>> 16)     1 - exp(-sigma h)
   EA  = 2^30 - A                                        exp(sigma h)

Interpolation of phi1.

.. code-block:: text

   PHI = 2^30 - (UP[i0] * 2^14 + (((UP[i1] - UP[i0]) * dF) >>> 10))

For a real mode, A is formed from PHI instead, as ``A = (NA * PHI) >>> 30``,
and EA = 2^30 - A as before. D and F then share one value of phi1, so that a
real mode settles exactly at its steady state -b_k / lambda_k. The first-order
correction of UE would leave that steady state in error by about sigma_k h / 2.

Half angle. With Q = omega_m * dt (signed 33-bit), the half angle in units of
2^-32 turn is ``PH = (Q * 2^(eo + 15)) mod 2^32``, with a negative shift taken
as floor. PH is 0 for a real mode.

Sine-cosine table. Word j holds SIN[j] = round(sin(2 pi j / 512) 2^30) in bits
63:32 and COS[j] = round(cos(2 pi j / 512) 2^30) in bits 31:0, both signed.
The unit reads word ``j = ((PH + 2^22) >> 23) mod 512`` and forms the residual
``DT = ((PH + 2^22) mod 2^23) - 2^22`` in units of 2^-32 turn and the residual
angle ``DR = (DT * K) >>> 30`` with K = 1686629713 (2 pi 2^28, rounded).

Second-order correction of the half angle. Both derivatives come from the same
word.

.. code-block:: text

   D2 = (DR * DR) >>> 31                                 DR^2 / 2
   S  = SIN[j] + ((COS[j] * DR) >>> 30) - ((SIN[j] * D2) >>> 30)
   C  = COS[j] - ((SIN[j] * DR) >>> 30) - ((COS[j] * D2) >>> 30)
   S2 = (S * S) >>> 29                                   2 sin^2(theta/2)
   SC = (S * C) >>> 29                                   sin(theta)

Before rounding, the magnitude of 1 + D is within about delta^4 of
exp(sigma h) for a residual delta. The 16-bit mantissas of Re D and Im D leave
it within 3.3e-5, the most near half a turn, so a lossless mode can grow or
decay by that fraction in each sub-interval.

Results. D and F are normalized to floating values.

.. code-block:: text

   DRE = -A - ((S2 * EA) >>> 30)            Re D
   DIM = (SC * EA) >>> 30                   Im D
   (Dre_m, Dre_e) = norm(DRE, -30)
   (Dim_m, Dim_e) = norm(DIM, -30)
   (F_m, F_e)     = norm(PHI * dt, -46)     h phi1(sigma h) / T

The unit also passes the mode's gain mantissas, eg and real flag to the lane.

These results hold for any contents of the exponential table. The unit's word
widths are sized for the sine-cosine table given above, and a real mode takes
S = 0 from SIN[0] = 0, so D is undefined for other contents of that table.

3.3 Lane
--------

Lane l (0 to 2) serves state rows and modes l and l + 3 in turn. For each row
r that it serves, it uses row r of Vinv and row r of V from the coefficient
bank of row r of the sub-interval's tag, and D, F and the gain of mode r from
the exponential unit. Lane l therefore reads the four coefficient banks of
rows l and l + 3. At six lanes, lane r serves row and mode r alone. The
results do not depend on the lane count. Every accumulation is the exact sum
of its terms in a 50-bit accumulator, wide enough for thirteen terms of the
clamped range.

Block normalization (state hub). ex is the smallest n from 0 to 16 for which
every x_i >>> n lies in -2^15 to 2^15 - 1, and xm_i = x_i >>> ex. The
hub broadcasts xm_0 to xm_5 and ex.

Projection. With Ep = eI + ex, the two accumulators are

.. code-block:: text

   ZRE = pre_re + sum_i  Vinv_re[r][i] * xm_i
   ZIM = pre_im + sum_i  Vinv_im[r][i] * xm_i
   pre_re = term(c_re_m, eg - Ep),  pre_im = term(c_im_m, eg - Ep)   complex mode
   pre_re = pre_im = 0                                                real mode
   (zre_m, zre_e) = norm(ZRE, Ep)
   (zim_m, zim_e) = norm(ZIM, Ep)

Scaling. The four products and their exponents are

.. code-block:: text

   complex mode                              real mode
   p1 = Dre_m * zre_m   e1 = Dre_e + zre_e   p1 = Dre_m * zre_m   e1 = Dre_e + zre_e
   p2 = -Dim_m * zim_m  e2 = Dim_e + zim_e   p2 = F_m * b_re_m    e2 = F_e + eg
   p3 = Dre_m * zim_m   e3 = Dre_e + zim_e   p3 = 0               e3 = e1
   p4 = Dim_m * zre_m   e4 = Dim_e + zre_e   p4 = 0               e4 = e1

With Es = max(e1, e2, e3, e4) - 14,

.. code-block:: text

   DZRE = term(p1, e1 - Es) + term(p2, e2 - Es)
   DZIM = term(p3, e3 - Es) + term(p4, e4 - Es)
   (dzre_m, dzre_e) = norm(DZRE, Es)
   (dzim_m, dzim_e) = norm(DZIM, Es)

Each lane broadcasts the dz of its modes to all lanes.

Rebuild. The accumulator starts from the 32-bit state and adds the real part
of row r of V times dz, term by term, at the state's own scale.

.. code-block:: text

   X = x_r + sum_k [ term(V_re[r][k] * dzre_m[k],  eV + dzre_e[k])
                   + term(-V_im[r][k] * dzim_m[k], eV + dzim_e[k]) ]
   x_r' = sat32(X)

Exponent sums are formed at 10 bits and cannot overflow for exponents within
the range of section 2.2.

3.4 Accuracy
------------

The reference model also integrates the converter's circuit equations in
double precision. The test cases of the testbench bound the difference between
the two. The test case notes give the bound of each case and the run that
measured it.

4. Sequencing
=============

4.1 Edge events
---------------

The edge port takes one 32-bit event per transfer.

======  =========  =====================================================
Bits    Field      Meaning
======  =========  =====================================================
15:0    time       Edge time as a fraction of the step, in 2^-16 T
20:16   mode       Switch mode that holds from the edge on
30:21   reserved   Ignored
31      end        1: end of the step. time and mode are ignored
======  =========  =====================================================

The sequencer keeps the mode in force and the time of the last edge in the
step (0 at a step's start). An edge event with time t ends the current
sub-interval at t and changes the mode. An end event ends the current
sub-interval at 65536 and starts the next step, at time 0, in the mode in
force. A sub-interval runs from the previous edge to the event's time in the
mode in force before the event.

The following cases have a defined outcome.

* An edge at time 0, or at the same time as the previous edge, gives a
  sub-interval of zero length, which is not run. Only the mode changes.
* An edge earlier than the previous edge of the step is taken at the previous
  edge's time, and sets the sticky ORDER_ERROR status bit.
* A step may hold any number of edges. Each adds a sub-interval of 65 core
  cycles in the lanes, so a step with more than three sub-intervals takes
  longer than its 216 core cycles at 135 MHz (240 at 120 MHz).
* The edge FIFO holds eight events. edge_ready is low while it is full, while
  RUN is clear, and while the solver is in reset or isolated.
* The mode after reset is 0.

4.2 Issue
---------

A sub-interval is issued as soon as the event that ends it has arrived. The
exponential unit computes D and F of the next sub-interval while the lanes run
the current one, and hands them over when the lanes start it. The lanes start a
sub-interval once its D and F are ready and the previous state write is done,
so that queued sub-intervals run back to back. The last sub-interval of a step
starts in a cycle in which the solver's sample output is empty or hands its
sample to the sample register, and in which no other last sub-interval writes
its states. A last sub-interval that is ready while the output holds a sample
not handed over in that cycle waits and sets the sticky SAMPLE_STALL status
bit. The wait stalls the solver and, once the FIFO is full, the edge port.

Steps of one sub-interval, queued back to back, therefore write their states
66 cycles apart, and the sub-intervals of longer steps 65 cycles apart. An end
event accepted in cycle E by an idle solver gives its sample, first offered at
the sample port, in cycle E + 127 (E + 101 at six lanes).

4.3 Operating-point swap
------------------------

Every sub-interval carries a tag that selects bank A or B of the coefficient
and eigen banks. The tag is chosen when a step's first sub-interval enters the
exponential unit: a pending swap toggles the active bank then. The exponential
unit and the lanes both use the tag that the sub-interval carries, so no
sub-interval mixes two operating points.

A swap stays pending (SWAP_PENDING set) from the host's request until the last
state write that carries the old tag. During that time both banks are in use,
and a host access to a shadow window is refused with SLVERR. A swap requested
while the solver is stopped and idle takes effect at once.

4.4 Schedule
------------

NUM_LANES may be 3 or 6, and the block is built with 3. The lane count and
the core clock set the sub-interval's length in the lanes, the plant step and
the throughput limit, as the following table gives. Release 1.6 is built for
135 MHz and release 1.5 for 120 MHz (section 6.1). In each column the step
holds three sub-intervals at the throughput limit.

======================================  ===============  ===============  ===============
Figure                                  Three lanes,     Three lanes,     Six lanes,
                                        135 MHz (built)  120 MHz          120 MHz
======================================  ===============  ===============  ===============
Rows and modes served by lane l         l and l + 3      l and l + 3      l
Sub-interval in the lanes               65 cycles        65 cycles        39 cycles
Throughput figure, limit                72 cycles        76 cycles        40 cycles
Plant step T                            1.6 us, 216      2 us, 240        1 us, 120
                                        cycles           cycles           cycles
======================================  ===============  ===============  ===============

At six lanes, the exponential unit as built runs back-to-back sub-intervals 59
cycles apart, over the limit of 40, so a six-lane build cannot hold three
sub-intervals in a 1 us step.

The following table gives the schedule of one sub-interval on every lane, in
core cycles. Cycle 0 is the start, which may coincide with the previous
sub-interval's state write.

=================================================================  =====  =====
Step                                                               Three  Six
                                                                   lanes  lanes
=================================================================  =====  =====
Block normalization and broadcast of the state mantissas             2      2
Projection, 12 products a row                                        24     12
Drain and normalization of z                                         0      2
Scaling, 4 products a row                                            8      4
Drain and normalization of dz                                        3      3
Broadcast of dz to all lanes                                         1      1
Rebuild, 12 products a row                                           24     12
Drain                                                                2      2
Saturation and state write                                           1      1
Total                                                                65     39
=================================================================  =====  =====

At three lanes the rows l and l + 3 pass through each phase one after the
other. The projection starts in cycle 3, the scaling in cycle 27 and the
rebuild in cycle 39. The drain and normalization of z of one row are hidden
under the next row's products, and the states of rows 0 to 2 are written in
cycle 53, under the rebuild of rows 3 to 5, whose state write in cycle 65
ends the sub-interval.

Coefficient reads do not depend on data and are issued three cycles ahead of
use, which hides the memory latency. Two sub-intervals are back to back when
the second has entered the exponential unit before the cycle of the first
one's state write.
The throughput figure is the longest time in core cycles between the state
writes of two back-to-back sub-intervals, with the events queued ahead, and
must not exceed the limit of the table. A late result of the exponential unit
therefore shows in the figure. The exponential unit as built gives its
results 58 cycles after it accepts a sub-interval, which the 65-cycle loop of
three lanes hides. The testbench run test=workload, whose steps hold three
sub-intervals, measures 65 cycles at three lanes.

The testbench feeds events in real time in one run (test=swap
+feed=realtime), and it paces that run at 240 cycles a step, the 2 us step
at 120 MHz. The testbench is locked at that pace, so the 1.6 us step of 216
cycles is not simulated in real time. It rests on the back-to-back figure,
since three sub-intervals of the measured 65 cycles take 195 of the step's
216 cycles.

5. Memories
===========

5.1 Macros
----------

All sixteen macros sit in the solver, each behind a wrapper that registers
every input and captures every output bit in a register at the macro's pin
edge. A read therefore returns its data two cycles after the request. A_DLY is
tied to 1.

=====================  ===============================  =====  ===============
Memory                 Macro                            Count  Instances
=====================  ===============================  =====  ===============
Coefficient bank       RM_IHPSG13_1P_512x32_c2_bm_bist  12     u_coef_a0..a5,
                                                               u_coef_b0..b5
Eigen bank             RM_IHPSG13_1P_512x64_c2_bm_bist  2      u_eigen_a,
                                                               u_eigen_b
Exponential table      RM_IHPSG13_1P_512x32_c2_bm_bist  1      u_exp_table
Sine-cosine table      RM_IHPSG13_1P_512x64_c2_bm_bist  1      u_sincos_table
=====================  ===============================  =====  ===============

5.2 Word layouts
----------------

A bank address is {mode[4:0], entry[3:0]}. The coefficient bank of row r
holds, for each switch mode:

======  ===================================  ==========================
Entry   Bits 31:16                           Bits 15:0
======  ===================================  ==========================
0-5     Vinv_re[r][entry]                    Vinv_im[r][entry]
6-11    V_re[r][entry-6]                     V_im[r][entry-6]
12      zero                                 eV in 15:8, eI in 7:0
13-15   unused
======  ===================================  ==========================

The eigen bank holds, for each switch mode:

======  ==============================================================
Entry   Contents (64 bits)
======  ==============================================================
0-5     mode k = entry: sigma in 63:48, omega in 47:32, gain re in 31:16,
        gain im in 15:0
8-13    mode k = entry - 8: es in 7:0, eo in 15:8, eg in 23:16, real flag
        in bit 24, other bits zero
6, 7,   unused
14, 15
======  ==============================================================

Six modes' three exponents do not fit one 64-bit word, so each mode has an
exponent word of its own.

The exponential table and the sine-cosine table hold the words of section 3.2
at address j.

5.3 Use
-------

One bank of each pair is active and is read by the lanes or the exponential
unit, as the sub-interval's tag selects. The other is the shadow and is
written and read by the host. Both tables are written and read by the host
only while the solver is stopped and idle. A 32-bit host write to a 64-bit
macro writes one half through the bit mask.

5.4 Macro pin activity
----------------------

The rules of this section hold at every rising edge of a macro's clock pin
from the first reset on, with A_MEN, A_WEN and A_REN read through the macro's
BIST multiplexer (the A_BIST\_ pins while A_BIST_EN is high). A macro is
enabled at an edge where A_MEN is high.

An enabled edge is exactly one access. Either A_WEN or A_REN is high, never
both and never neither. The macro's write-through (a write with A_REN high)
is not used.

The wrapper's clock gate is open in the cycle of a request, while the macro
is enabled, for the edge that captures A_DOUT after a read and for one edge
after each change of A_BIST_EN. No more than 3 consecutive edges may find a
macro disabled. A run of three is reached around each BIST group, made of
the capture edge of the last read, the edge after the change of A_BIST_EN
and the request edge of the next access. A reset can cut a request between
its request edge and its access, so the count starts again at every reset.

Each sub-interval reads the memories of the exponential unit as given in the
following table, and writes neither table.

==================  =====  ==============================================
Memory              Reads  Words
==================  =====  ==============================================
Eigen bank          12     entries k and 8 + k of each mode k, from the
                           bank of the sub-interval's tag
Sine-cosine table   6      word j of each mode
Exponential table   12     words i0 and i1 of each mode
==================  =====  ==============================================

6. Clocks, resets and power
===========================

6.1 Clocks
----------

Release 1.6 is a speed grade of release 1.5, closed at 135 MHz. The two
functional clocks are listed in the following table, with release 1.5's
periods beside the grade's.

=========  =========  ===========  ==============================================
Clock      Period     Release 1.5  Use
=========  =========  ===========  ==============================================
clk        7.407 ns   8.333 ns     Core clock, 135 MHz (120 MHz)
axi_clk    14.814 ns  16.667 ns    AXI4-Lite port, 67.5 MHz (60 MHz), divided
                                   from clk outside and in phase with it
=========  =========  ===========  ==============================================

Every register and port behaves cycle for cycle as in release 1.5. The
schedule of section 4.4, the exponential unit's 58 cycles, the latency from
an edge event to its sample and the stop cycles of section 2.5 are the same
counts at either clock, and only the times that follow from them change. A
part closed at 135 MHz meets every budget at 120 MHz, since each budget is a
fraction of the period or independent of it, so it may also run at release
1.5's clocks with the 2 us step.

clk feeds the always-on registers and, through the power controller's clock
gate, u_solver. axi_clk feeds only the AXI slave and its staging registers.
Every host access is transferred to clk at plumbago, so the solver has one
clock. Transfers between the two clocks rely on their fixed phase and use no
synchronizer. Scan shift runs at 20 MHz on both clock ports.

6.2 Resets
----------

rst_n resets the clk domain and axi_rst_n the axi_clk domain. Each is asserted
asynchronously and released through a two-stage synchronizer in its domain.
The AXI slave takes its view of the core reset from the clk synchronizer's
output, which it samples on clk and on axi_clk. It and the clk side therefore
see a release of rst_n at the same clk edge, whatever the first stage of that
synchronizer resolves to.

* rst_n alone: every clk register at plumbago is reset and the solver is held
  in reset. The power controller returns to OFF, which asserts isolation and
  drops rail_req. The AXI slave keeps running. AWREADY, WREADY and ARREADY are
  low from the second rising edge of axi_clk after rst_n asserts, and can rise
  again from the third after its release. An access that is not yet answered
  when rst_n asserts receives SLVERR with zero data, and so does one that a
  ready still high at the second edge accepts, unless rst_n has risen again
  before the first edge, as the clk synchronizer sees it; such an access is
  taken normally. Whatever the width of the pulse, a write answered SLVERR
  leaves the registers as the reset left them, and one answered OKAY has
  written them once. Where rst_n falls less than the clear delay of the clk
  synchronizer to the slave and a setup time before the edge that offers an
  answer, the answer can be either. A response already offered stays until it
  is taken.
* axi_rst_n alone: the AXI slave is reset and drops every valid and ready.
  The clk side takes an access at the first clk edge after the AXI handshake
  that accepts it, or later if a solver access cut off by an earlier
  axi_rst_n is still running. An access that the clk side takes up to the
  first rising edge of clk after axi_rst_n asserts is completed on clk
  and its response is dropped, and an access not taken by then is dropped
  without effect. The clk domain, the solver and the sample port
  keep running.

The registers that pass an access between the two clocks (request and
acknowledge toggles, staging registers, response and read data) are never
cleared asynchronously. They clear on a clock edge once the reset has been
seen at two edges, so the other clock never samples one of them half
cleared. While one side is in reset, the other side's toggle follows its own,
so that neither side sees a stale request after the other's reset. The AXI
outputs are held low from the assertion of axi_rst_n, ahead of that clear.

6.3 Power sequencing
--------------------

The power controller runs on clk at plumbago and drives isolation, the solver
reset, the solver clock gate and rail_req. rail_good is asynchronous and
passes a two-stage synchronizer.

Power-up starts when the host sets POWER_CTRL.ON, and only after the
synchronized rail_good has been seen low. The controller raises rail_req,
waits until rail_good has stayed high for 64 consecutive cycles, opens the
solver clock with the reset still held, releases the solver reset 4 cycles
later, and releases isolation 4 cycles after that. The solver reset passes a
two-stage synchronizer of its own at plumbago, next to the solver's reset
pin, so the solver leaves reset 2 cycles after the controller releases it and
2 cycles before isolation is released. Its assertion is asynchronous.

Power-down starts when the host clears POWER_CTRL.ON. The controller asserts
isolation, then the solver reset, then closes the solver clock gate, and only
then drops rail_req, one cycle apart. If the host clears ON in WAIT_LOW or
RAMP, the controller returns to OFF at the next edge and drops rail_req. In
CLOCK or RELEASE it runs the power-down sequence from its first step not yet
done: the solver reset where it has been released, then the clock gate, then
rail_req, one cycle apart.

If the synchronized rail_good falls while rail_req is high and the controller
is past its ramp wait, isolation and the solver reset assert, the clock gate
closes, rail_req drops, FAULT.RAIL_LOST is set and POWER_CTRL.ON is cleared,
all on the same clock edge. The controller returns to OFF on that edge too and
stays there until the host sets POWER_CTRL.ON again. A high pulse on rail_good
shorter than the 64-cycle wait restarts the wait.

The tables and the state are lost with the rail. The tables are also invalid
after memory BIST. STATUS.TABLES_VALID records whether the host has reloaded
them, and RUN cannot be set while it is clear.

6.4 Isolation and the sample register
-------------------------------------

Every signal that leaves the solver is clamped at plumbago by an AND gate
(clamp to 0) behind a wrapper, enabled by isolation. edge_valid into the
solver is gated by the same isolation signal, so both sides of the edge
handshake see it closed.

The sample register at plumbago takes a sample from the solver whenever it is
empty, and offers it on the sample port until it is taken. When isolation
asserts, a sample that is still offered stays until it is taken. The register
then loads an all-zero sample, offers it once, and holds zero with
sample_valid low until isolation is released. The controller under test thus
sees a de-energized converter. If isolation is released while the sample is
still offered, the zero sample still follows it, ahead of the solver's next
sample.

rst_n clears the sample register at once, so a sample still offered is lost.
No zero sample follows, because the register leaves reset with isolation
asserted, and sample_valid stays low until the solver's first sample after
the next power-up.

6.5 Clock gates
---------------

Every register that loads on a common enable with at least 7 others sits
behind a clock gate of its own, which passes clk only in the cycles in which
the register loads. The register then has no hold multiplexer, and it loads
in exactly the cycles in which an enabled register would. Every gate is a
clock_gate wrapper whose test enable is test_mode, so test_mode opens all of
them for scan shift and capture. Each enable is driven by a flop or by a
short decode of flops, and the enables that would be deeper are registered a
cycle early from the schedule's counters (step_next of the exponential unit,
count_next of the lane controller, the next head of the edge FIFO). The gates
of the lanes sit behind the lane's own gate. The solver holds 115 gates.

A gate holds either registers that all have a reset or registers that have
none. A gate whose registers have a reset is also open while rst_n is low
("or reset" below), so that those registers see clock edges during reset as
free-running registers do. The asynchronous reset clears them in any case;
the open gate matters where a simulation starts with rst_n already low and
acts on the reset only at a clock edge.

The following table gives the gates of the exponential unit (u_exp). Step 0
is the handshake cycle, and k is the mode (0 to 5).

===========================================  =========================  ================================  ======  ==================
Gate                                         Enable                     Registers                         Flops   Open in
===========================================  =========================  ================================  ======  ==================
u_cg_descriptor                              handshake                  dt_q, dt_negative_q               35      Step 0
u_cg_place0                                  place_q[0]                 decay_shift_q, angle_shift_q,     71      Steps 4, 8 .. 56
                                                                        angle_real_q, dr_q, s2_offset_q
u_cg_place1                                  place_q[1]                 sc_index_q, residual_q,           256     Steps 1, 5 .. 57
                                                                        exp_word0_q, sc_word_q, nc_q
u_cg_place2                                  place_q[2]                 ue_q, up0_q, up_step_q, d2_q,     290     Steps 2, 6 .. 54
                                                                        ns_q, ea_q, dre_addend_q
u_cg_place3                                  place_q[3]                 sigma_q, na_q, sc_q               279     Steps 3, 7 .. 55
g_mode[k].u_cg_gain                          gain_load[k]               g_re_q, g_im_q                    32      Step 3 + 4k
g_mode[k].u_cg_gain_exponent                 gain_exponent_load[k]      g_e_q                             8       Step 4 + 4k
g_mode[k].u_cg_dim                           dim_load[k]                dim_m_q, dim_e_q                  26      Step 36 + 4k
g_mode[k].u_cg_dre                           dre_load[k]                dre_m_q, dre_e_q, f_m_q, f_e_q    52      Step 37 + 4k
===========================================  =========================  ================================  ======  ==================

The following table gives the gates of the lane array (u_array). Each lane
(u_lane0 to u_lane2) holds the first eleven, q is the lane's row (0 or 1),
and the cycles are counts of the lane controller, cycle 0 being the start.

===========================================  =========================  ================================  ======  ==================
Gate                                         Enable                     Registers                         Flops   Open in
===========================================  =========================  ================================  ======  ==================
u_laneN.u_cg_mode                            capture_ex                 dre_m, dre_e, dim_f_m, dim_f_e,   186     Start
                                                                        g_re, g_im, g_e, is_real
u_laneN.u_cg_exponents                       capture_exponents          projection_exp, rebuild_exp       36      Cycle 4
u_laneN.u_cg_coef_hold                       hold_load                  coef_hold                         16      Cycle 3
u_laneN.u_cg_shift                           shift_load                 term_left, term_right,            43      Gain, scaling and
                                                                        term_operand                              rebuild terms
u_laneN.u_cg_acc_re                          acc_re_load                acc_re                            50      Real
                                                                                                                  accumulation
u_laneN.u_cg_acc_im                          acc_im_load                acc_im                            50      Imaginary
                                                                                                                  accumulation
u_laneN.g_scale[q].u_cg_scale_exponent       scale_load[q]              scale_exp[q]                      10      Cycle 27 + 4q
u_laneN.g_first[q].u_cg_value_re_exponent    norm_first_re[q]           value_re_e[q]                     10      Cycles 15 + 12q,
                                                                                                                  32 + 4q
u_laneN.g_first[q].u_cg_value_im_exponent    norm_first_im[q]           value_im_e[q]                     10      Cycles 16 + 12q,
                                                                                                                  34 + 4q
u_laneN.g_second[q].u_cg_value_re_mantissa   norm_second_re[q]          value_re_m[q]                     16      Cycles 16 + 12q,
                                                                                                                  33 + 4q
u_laneN.g_second[q].u_cg_value_im_mantissa   norm_second_im[q]          value_im_m[q]                     16      Cycles 17 + 12q,
                                                                                                                  35 + 4q
u_cg_lane0 .. 2                              busy or ex_valid           The other registers of the lane   100     Sub-interval
u_loop.u_cg_loop_max                         loop_clear, loop_raise,    loop_max                          16      Clear, or a
                                             or reset                                                             longer gap
u_hub.u_cg_row0 .. 5                         Host write of row r, or    g_row[r].state_q                  32      State writes
                                             lane write of slot r / 3,
                                             or reset
u_hub.u_cg_sample0, 1                        Sample write of slot q,    g_sample[3q .. 3q + 2].sample_q   48      Last state write
                                             or reset                                                             of a step
u_hub.u_cg_bus                               bus_load                   bus_mantissa,                     26      Broadcasts
                                                                        bus_exponent_early
===========================================  =========================  ================================  ======  ==================

The following table gives the gates of the sequencer (u_seq) and the SRAM
wrappers.

===========================================  =========================  ================================  ======  ==================
Gate                                         Enable                     Registers                         Flops   Open in
===========================================  =========================  ================================  ======  ==================
u_seq.u_cg_descriptor                        issue, or reset            time_q, first_q, desc_mode_q,     41      Descriptor issue
                                                                        desc_dt_q, desc_last_q,
                                                                        desc_first_q
u_seq.u_fifo.u_cg_entry0 .. 7                Not full, write pointer    g_entry[i].entry_q (bits 30:21    22      Until entry i
                                             at entry i                 unread)                                   is written
u_cg of each SRAM wrapper                    Request to capture         Every register of the wrapper     154 or  Access
                                                                                                          346
===========================================  =========================  ================================  ======  ==================

The edge FIFO's entry at the write pointer loads whenever the FIFO is not
full, whether or not an event is pushed, because a push depends on
edge_valid, which arrives at 50% of the period. Only an entry that has been
pushed is ever read. The issue enable (a descriptor is free and the FIFO's
head is an end event or lies later than the last edge) is registered from
the FIFO's next head a cycle early, since the comparison of the head's time
is too deep for a gate enable.

Groups of fewer than 8 flops keep their hold multiplexer. These are the
exponential unit's tag_q, mode_q, last_q and real_q, which have a reset and
load with the descriptor and gain exponent gates' registers, block_exponent, current_mode_q, the lane controller's mode_reg, tag_reg and
last_reg, and each lane's norm_count. Registers that load in every cycle
have no gate: the multiplier pipelines, the operand selects, the step and
count registers, the lanes' partial products and terms, and bus_exponent.

7. Test
=======

Scan is full. The always-on chain (chain 0) sits at plumbago and the 27
switched chains (chains 1 to 27) inside the solver, and no chain leaves its
domain. The 28 chains are balanced within 10% in length. Each chain ends on a
flop that is known after reset. test_mode forces every clock gate on, bypasses
the reset synchronizers, keeps isolation released and the solver clock open,
takes the solver reset from rst_n alone and holds rail_req high.

test_mode serves scan alone. With every clock gate open, the gated registers
load in every cycle, so the solver does not compute and LOOP_MAX and the
states do not hold. The solver window opens only while the power controller
is in ON, as in functional mode.

The memory BIST runs March C- over all sixteen macros through their BIST
ports, in seven groups of about three 512x32 equivalents each, so that its
power stays below the workload's. Each group takes 2 cycles to enter, 5,120
cycles of March C- and 2 cycles to leave, and the last reads drain in 3 more,
so the BIST engine is busy for 35,871 core cycles. STATUS.BIST_BUSY is set
one cycle longer, since it also covers the cycle that passes the start to the
engine.
A_MEN and A_BIST_MEN are held low for a cycle on each side of every change of
A_BIST_EN. March C- writes every word five times and reads it five times, so
each macro sees 2,560 writes and 2,560 reads in a BIST run, and no other
enabled edge. BIST is started by CTRL.BIST_START, which is refused with SLVERR
while the solver is running or busy. BIST_RESULT gives a fail bit for each
macro, and STATUS.TABLES_VALID is cleared, since BIST overwrites the tables.

=====  ========================================================
Group  Macros
=====  ========================================================
0      u_coef_a0, u_coef_a1, u_coef_a2
1      u_coef_a3, u_coef_a4, u_coef_a5
2      u_coef_b0, u_coef_b1, u_coef_b2
3      u_coef_b3, u_coef_b4, u_coef_b5
4      u_eigen_a, u_exp_table
5      u_eigen_b
6      u_sincos_table
=====  ========================================================

8. RTL freeze
=============

The RTL was first frozen at commit 95d436a, which holds the 30 solver scan
chains and the solver reset synchronizer that the first sign-off pass of both
levels called for. Both levels were signed off there at six lanes.

That pass placed 83,967 instances against the requirements' estimate of about
32,000. The number of lanes is the requirements' sizing parameter, and three
lanes is the legal value nearest that size, so the freeze was reopened for
this finding alone and NUM_LANES is now 3. Lane l serves rows and modes l and
l + 3, the exponential unit is rescheduled onto fewer multipliers for the
longer loop, and the solver's scan chains are counted again from its new flop
count. No function is removed.

The RTL is frozen again at commit 2c6f1a9, the commit from whose clean
checkout both levels were signed off at three lanes (run record
three-lanes, section 8). The outline at this freeze is a die of 2,799.8 x
1,742.6 um (floorplan, section 8.1). From this commit on, an RTL change needs
a reason from a sign-off report, a review finding or a failing test, and its
commit names that reason.

The freeze was reopened after release 1.1 (commit ff48b54) for the power and
area recovery by clock gating, for this reason alone: release 1.1's sign-off
power run of the workload at the solver gave 57.41 mW, of which 28.8 mW in
registers, 15.0 mW in the clock network, 11.3 mW in logic and 2.3 mW in the
SRAM macros, with the exponential unit's 2,126 flops behind no clock gate
(10.9 mW in its registers) and the lanes' flops behind only their three lane
gates (run record clock-gating, section 1). The change puts enabled register
groups behind clock gates of their own (section 6.5) and keeps the function
at the ports, every bar and the outline.

The RTL is frozen again at commit 4512d4e, the commit of release 1.2, from
whose clean checkout both levels were signed off (run record clock-gating,
section 5). Its RTL is that of commit f6ac771. The rule above holds again
from this commit on.

Release 1.3 changes the function by one field, the saturation flags of
section 2.4, because a test rig could not tell a saturated emulated converter
from a healthy one. rtl/ stayed as release 1.2 froze it. The change stood as
patches in eco/, first committed at 08ee092 (the RTL change,
eco/01_rtl.patch), which the build applied to a copy of the tree, and it was
made as a functional ECO on release 1.2's routed solver (run record
saturation-eco). Release 1.3 is built from commit 6f7d3f9 and signed off at
both levels there. Only the solver's layout was edited, so only the solver's
ECO configuration held a [frozen] table; plumbago's layout stayed release
1.2's (make eco-top-unchanged). The rule above held for the patches as for
rtl/.

Release 1.4 folds release 1.3's patches into the tree at commit
13c7397. rtl/, the testbench, the model and the cases hold the
saturation flags, and eco/, the ECO's sign-off configurations and its make
targets and scripts have left the tree. The fold changes no function, so it
needs no reason beyond release 1.3's, and release 1.4's function and ports
are release 1.3's. Release 1.4 is a new base layout of both levels, built
from rtl/ and carrying spare cells for later changes in metal alone
(floorplan, section 9). signoff/solver.toml and signoff/plumbago.toml sign it
off under the same locked limits. The rule above holds for rtl/ from the
fold commit on. Release 1.4 is built from commit ada7057. Release
1.3 stays buildable and signed off from commit 6f7d3f9, release 1.2 from
4512d4e and release 1.1 from ff48b54.

Release 1.5 changes the function by one field, HALT_SAT of section 2.5,
because the flags of release 1.3 left the solver stepping on a saturated
plant until the host's next poll. It was made as a metal-only ECO on release
1.4's routed solver, so that the base layers of a tape-out of release 1.4
stayed valid. rtl/, the testbench, the model and the cases stayed as release
1.4 had them. The change stood as patches in eco/, which the build applied in
name order to a copy of the tree: 01_rtl for the RTL, 02_bench for the
testbench, 03_model for the reference model and, where the cases change,
04_cases. The rule above held for the patches as for rtl/. Release 1.5 is
built from commit 149c56b.

Release 1.6 is release 1.5 closed at 135 MHz (section 6.1), and changes no
function. Release 1.5's four HALT_SAT patches are folded into the tree,
applied whole at commit 36cd714, so the testbench's run lists of both levels
hold test=halt and run twelve tests each. make fold-check applies the
patches to a copy of commit 149c56b and shows that rtl/, tb/, model/ and
tests/cases/ equal that copy file for file, and that the two design files
equal it apart from their clock periods. eco/, the ECO's sign-off
configurations and its make targets have left the tree. The seven wrong
variants of HALT_SAT stay in tests/halt_variants and must each fail
test=halt (make halt-variants). The fold needs no reason beyond release
1.5's, and the rule above holds for rtl/ from the fold commit on. A path
that misses at 135 MHz is fixed in its unit by restructuring, or by retiming
across the registers that are already there, and never by a stage that the
ports would see. No path needed an RTL change: release 1.6 is signed off at
both levels from commit 70af89b with rtl/ as folded (run record speed-grade).

Release 1.5 stays buildable from commit 149c56b and release 1.4 from
ada7057. Each is signed off there against its own limits files, since the
limits of release 1.6 carry the new clock periods.

9. Spare cells
==============

From release 1.4 both levels carry clusters of unused cells, so that a fix
found after tape-out can be made in metal alone. This section gives what the
block promises; the floorplan document, section 9, gives the placement, the
counts and the checks.

A cluster holds twelve cells of drive 1: two inverters, two NAND2, two NOR2,
an AOI21, an OAI21, a 2:1 multiplexer, an XOR2, a buffer, and one scan flop
with reset of the design's own type (sg13g2_sdfrbpq_1), with four tie cells
of its own. Every gate input is on a tie cell and every output is open. The
gates and tie cells are dont_touch. The flop has its reset on the reset of
the registers beside it, its scan enable on scan_en, and its D, SCD and
clock pins tied low; it is on no scan chain. No spare toggles, so their cost
in power is leakage, beside the clock power of the small leaf buffers that
keep clock slots for some of the spare flops.

Placement rule. In the solver the clusters lie in the VDD_SW rows, on a grid
derived from the floorplan such that every standard cell has a cluster within
150 um, with two more beside bank_ctrl's registers and one each beside the
sequencer's descriptor registers and the state hub. At plumbago they lie in
the always-on rows, one beside each of the AXI slave, the host bridge, the
power controller, the fault latch and the sample register. No spare lies in a
macro halo. Each spare flop has a leaf of its neighbours' free clock with
fewer than 8 sinks within 50 um.

Use in a change. A change in metal alone takes gate inputs off their tie
nets onto the logic and connects the outputs. A flop's clock pin goes to
its free leaf, its D to the logic, and it is stitched into a scan chain by
metal. The change lists the spares it uses in flow/solver/spares_used.txt or
flow/plumbago/spares_used.txt, and every check then holds them to the rules
of functional cells. The base layers, pins, pin order and outline stay those
of release 1.4.
