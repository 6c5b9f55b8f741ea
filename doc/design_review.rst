.. ===========================================================================
.. design_review.rst : findings of the plan reviews and their tests
.. ===========================================================================

##########################
plumbago-sse design review
##########################

1. Review of the plan
=====================

The architecture plan was reviewed before any design work by reviewers who had
no part in it and were given only the requirements and the plan. They worked
concrete cases through it: area and pins against the floorplan, timing budgets
across the two levels and the corners, the clock and power plans, and the
hazards of the solver itself. Every finding came with a failing case, was
checked against the plan and the kit's data, and is fixed in the design that
the specification, the interface and the units documents describe. No
requirement was eased.

The following table lists the findings. Runs are those of the top-level
testbench, selected with +test=NAME. The model check compares the reference
model with its double-precision reference over the cases in tests/cases. The
isolation check simulates plumbago with the solver's outputs forced unknown
while the rail is off. Run records are named as in the run table.

===  ==================================  ========  ==================================  ==================  ========================
ID   Failing case                        Severity  Fix in the design                   Covered by          Status
===  ==================================  ========  ==================================  ==================  ========================
R1   The state was rebuilt from 16-bit   serious   Incremental form x' = x + Re(V      modes (real modes   modes and model check
     mantissas every sub-interval. A 1             dz). The rebuild accumulator        with tau 1 ms and   pass
     mF capacitor on 10 ohm (tau 10 ms)            starts from the 32-bit state and    10 ms), model
     at h = 1/3 us moves by 3.3e-5 of              adds every term at the state's own  check
     (g - z) per sub-interval, which               scale (specification, sections 1
     rounds to nothing once g - z is               and 3.3).
     below about 46% of full scale, so
     the voltage stops half way. V Vinv
     off identity by 1e-4 also moved
     the eigenvalues by hundreds per
     second.
R2   From rest (x = 0) with 400 V        serious   Each lane normalizes its dz_k       modes (start from   modes and model check
     across 20 uH the forced term is               under an exponent of its own and    zero state with a   pass
     about 25 times what the block                 broadcasts both. The rebuild        large forced
     exponent of z can hold, so dz                 shifts each product by that         term), model check
     clips and the inductor current                exponent. The extra cycle makes
     ramps at the wrong rate.                      the schedule 39 cycles
                                                   (specification, sections 3.3 and
                                                   4.4).
R3   f = (1 - E) g has no g for a        serious   D = exp(lambda h) - 1 is formed     modes (lambda = 0   modes and model check
     lossless inductor (lambda = 0). At            directly from the exp(a) - 1 table  and -1000/s at h =  pass
     lambda = -1000/s and h = 50 ns,               and the half-angle sine and         50 ns and 1/3 us),
     1 - E is 5e-5 and is formed by                cosine. Real modes use F = h        model check
     cancellation, so f is off by up to            phi1(sigma h) with their input
     15% once in every switching                   gain b loaded in place of the
     period.                                       steady state (specification,
                                                   sections 3.2 and 3.3).
R4   With the next step's events         serious   Every sub-interval carries one      swap (events        swap, swap
     queued, the exponential unit                  bank tag that both the exponential  queued ahead and    +feed=realtime and model
     formed the new step's first D and             unit and the lanes use. When the    in real time),      check pass
     f from the old eigen bank while               tag is sampled is settled by S2     model check
     the lanes changed coefficient                 (specification, section 4.3).
     banks at the step boundary. That
     sub-interval ran the new V and
     Vinv with the old lambda and g.
R5   The clamps hold the solver's        serious   On isolation the sample register    power (standby      power and the isolation
     sample valid and data at zero, so             offers one all-zero sample and      entry with and      check pass on RTL and
     the always-on sample register                 then holds zero with sample_valid   without a pending   on the final netlists
     never loads again and keeps                   low until isolation is released.    sample), also on
     offering the last live sample (say            S5 refines the case of a sample     the final netlist
     400 V and 12 A) through the whole             still offered (specification,       with the solver
     of standby.                                   section 6.4).                       forced unknown
R6   rail_good was not watched once the  serious   A synchronized rail_good that       power (rail lost    power passes
     solver was on. A rail that                    falls while on asserts isolation    while stepping,
     collapses while stepping leaves               and the solver reset in the same    off and on within
     isolation and reset released, and             cycle, closes the clock, drops      a few cycles,
     unknown values reach the sample               rail_req and sets FAULT.RAIL_LOST.  short glitch
     register. A quick off and on, or a            Power-up waits to see rail_good     during power-up)
     glitch seen high on two clock                 low, then needs it high for 64
     edges (17 ns), released the reset             consecutive cycles (specification,
     on a falling rail.                            section 6.3).
R7   The power controller's flops are    serious   In test_mode the solver reset       scan shift          Passes on stitched 
     in the always-on chain. A 0                   follows rst_n alone, rail_req is    simulation through  netlists (scan-sim)  
     shifted through them asserted the             held high, isolation stays          every chain, with
     solver reset and cleared every                released and the solver clock gate  a pattern that
     switched chain mid-shift, and                 stays open (specification, section  toggles every
     rail_req toggled at up to 10 MHz              7).                                 power controller
     with the 20 MHz shift clock.                                                      flop
R8   March C- on all sixteen macros at   serious   BIST runs in seven groups of about  bist (start         bist passes. BIST 17.2
     once draws about 84 mW at the slow            three 512x32 equivalents (about     refused while       mW, workload 39.1
     corner and 107 mW at typical (the             36,000 cycles), starts only while   stepping), IR
     kit's SRAM datasheets, 120 MHz),              the solver is stopped, holds A_MEN  script (BIST power
     against a planned workload of                 and A_BIST_MEN low around every     below the
     about 50 mW. A grid that meets 2%             change of A_BIST_EN and leaves the  workload's)
     at 1.25 times the workload then               tables invalid (specification,
     drops about 3% during BIST, while             section 7).
     the read path has under 1 ns of
     margin. BIST could also start
     while the solver was stepping,
     against the macros' rule of no
     access in the cycle before and
     after a change of A_BIST_EN.
R9   A staged host write sat on axi_clk  serious   Every host access is moved to clk   axi (back-to-back   axi passes
     at the top while bank control in              at plumbago and reaches the solver  write bursts to
     the solver ran on clk, with no                as a one-cycle host_valid, so the   every shadow
     phase defined at the boundary. A              solver has one clock                window, read back,
     strobe lasting one AXI period                 (specification, section 6.1, and    each write counted
     (16.667 ns) was seen on two clk               interface, section 2).              once)
     edges and the word was written
     twice.
R10  With events arriving in real time   minor     A sub-interval is issued as soon    workload (prints    workload passes at 65
     a step waited for its end event,              as the event that ends it has       the figure)         cycles
     so the gap between state writes               arrived, and the workload queues
     across a step boundary was                    events ahead so that sub-intervals
     158 - 114 = 44 cycles and the                 run back to back. The figure is
     figure failed on a correct design.            the longest gap between
                                                   consecutive state writes in that
                                                   run, read from LOOP_MAX
                                                   (specification, sections 4.2 and
                                                   4.4).
R11  The 40-cycle bar applied at every   minor     NUM_LANES is 6 or 3 only, with 40   workload at the     workload passes at    
     lane count. At three lanes the                cycles and a 1 us step at six       built size          three lanes, 65 
     accepted 76-cycle schedule failed             lanes and 76 cycles and a 2 us
     it, and four or five lanes serve              step at three (specification,
     two rows on some lanes and are no             section 4.4).
     faster than three.
R12  The SRAM read margin is about 0.9   minor     Every macro is clocked about 0.6    placed and routed   Met at both corners on
     ns, not 1.1 ns, once the scan                 ns ahead of the registers that      timing of the read  the routed solver
     flop's 0.34 ns setup and the                  drive and capture it, and every     and input paths at  (run records
     derate on unshared clock are                  macro input is registered inside    both corners,       backend-clock-tree and
     counted. The macros' inputs need              the solver (floorplan, sections 6   recorded in runs/   backend-solver-route).
     about 0.9 ns of hold at the slow              and 7).                                                 Sign-off passes
     corner, and with a common clock
     their data and address pins, most
     of roughly 2,800 inputs, would
     miss it by up to about 0.6 ns.
R13  Each level's sign-off counts only   minor     0.8 ns from the clk port to the     flat timing script  Met: 2.22 ns latest,
     its own registers, so a solver                u_solver pin and 2.2 ns inside the  (insertion delay    0.35 ns to pin   
     that meets 3.0 ns on its own can              solver, with the port, the solver   of both clocks at
     reach about 3.8 ns from the clk               clock gate and the partition's      every corner)
     port.                                         clock pin together at the middle
                                                   of the partition's south edge
                                                   (floorplan, section 6).
R14  No level could report the 52%       minor     52% is the flat figure, the cells   flat utilization    50.2% flat (run record
     target. The partition alone is                of both levels and the 16 macros    script, in CI       clock-gating). CI   
     about 76% and the top, with the               over the die's core area, computed                      computes it from the
     partition counted as a macro,                 from both placed levels. The                            placed solver alone
     about 69%.                                    per-level figures are recorded,
                                                   not targeted (floorplan, section
                                                   1).
===  ==================================  ========  ==================================  ==================  ========================

2. Second review
================

A second review of the fixed plan worked six further cases through it. The
specification settles each of them as the following table shows.

===  ==================================  ========  ==================================  ==================  ========================
ID   Failing case                        Severity  Fix in the design                   Covered by          Status
===  ==================================  ========  ==================================  ==================  ========================
S1   With f = D g and g the forced       serious   The host loads c = b / lambda, the  model check (the    model check and modes
     steady state z*, a complex mode               negated steady state, and the lane  model against       pass
     resting at z* moves by 2 D z*                 forms dz = D (z + c) with c preset  direct numerical
     every sub-interval and settles at             into the projection accumulator     integration of the
     -z*. The exact update is z' = z +             (specification, sections 1, 2.2     circuit
     D (z - z*).                                   and 3.3).                           equations), modes
S2   The bank tag was chosen when the    serious   The tag is sampled when the step's  swap                swap passes
     lanes issued a step's first                   first sub-interval enters the
     sub-interval. The exponential unit            exponential unit. SWAP_PENDING
     had already read the old eigen                stays set, and host access to the
     bank for that sub-interval, so a              shadow windows is refused with
     swap requested in between again               SLVERR, until the last state write
     paired the new V and Vinv with the            that carries the old tag
     old lambda and c.                             (specification, section 4.3, and
                                                   interface, section 5).
S3   edge_ready was clamped during       serious   edge_valid into the solver is       power (power-up     power and edges pass
     isolation but the solver still saw            gated by the same isolation         with an event held
     edge_valid. In the four cycles                signal, so both sides of the edge   on the edge port),
     between the solver reset's release            handshake see it closed             edges
     and the release of isolation at               (specification, section 6.4).
     power-up, the solver took a
     waiting event in every cycle while
     the source saw no transfer, so the
     event entered the FIFO several
     times.
S4   An AXI write taken just before      serious   While the core reset is seen,       axi, resets (each   axi and resets pass
     rst_n asserted never got its                  AWREADY, WREADY and ARREADY are     reset alone in
     response, and the master waited               low, and an access taken before it  mid-traffic, and
     for BVALID without end. With the              completes with SLVERR. Solver       an access in the
     solver off, an access to its                  addresses (0x0100 and up) get       first cycle after
     registers went to a solver whose              SLVERR while the solver is          it ends)
     host_done is clamped low, and hung            isolated or in reset, and are not
     the same way.                                 passed on (interface, sections 3.2
                                                   and 3.3).
S5   Isolation asserted while the        serious   A sample already offered stays      power (isolation    power passes
     receiver held sample_ready low.               until it is taken. One all-zero     with sample_ready
     The register replaced the offered             sample follows, and the register    held low)
     sample with zeros under a high                then holds zero with sample_valid
     sample_valid, so the last live                low (specification, section 6.4,
     sample was lost and the data                  and interface, section 5).
     changed before any transfer.
S6   A stored 2 sin^2 table with linear  serious   The table holds sine and cosine of  lossless (long run  lossless and model
     correction leaves an error of up              the half angle. Both are corrected  of an undamped      check pass
     to 7.5e-5 in the magnitude of 1 +             to second order from the same       mode), model check
     D at the largest residual (half a             word, and 2 sin^2 and 2 sin cos
     table step, pi/512 rad). A                    are formed from the corrected
     lossless mode whose angle repeats             pair. Before rounding, the
     every step grows by up to about               magnitude of 1 + D is within about
     25% per millisecond at three                  delta^4 of exp(sigma h). The
     sub-intervals per step.                       16-bit mantissas of Re D and Im D
                                                   leave it within 3.3e-5, the most
                                                   near half a turn, so a lossless
                                                   mode can grow or decay by that
                                                   fraction in each sub-interval
                                                   (specification, section 3.2).
===  ==================================  ========  ==================================  ==================  ========================

3. Review of the three-lane change
==================================

The change to three lanes was reviewed against the requirements and the
six-lane design in the same way. One finding was serious. The following
table lists the five and how each is closed.

===  ==================================  ========  ==================================  ==================  ========================
ID   Failing case                        Severity  Fix in the design                   Covered by          Status
===  ==================================  ========  ==================================  ==================  ========================
T1   A column of four banks around each  serious   Two bands of facing A and B banks   placed and routed   Met: wrapper to lane
     lane does not fit. A 512x32 bank              as before (rows 0 to 2, rows 3 to   timing of the       +0.697 ns setup (slow),
     is 416.64 um wide, all pins on                5). Lane l sits between the bands   coefficient read    +0.225 ns hold (fast);
     that edge and can only be R0 or MX            in column l beside the hub and      paths at both       die 1.61:1 at 51.6%
     under the Metal5 straps, so three             reaches rows l and l + 3 through    corners, flat       flat (run record
     columns need 2,620 um and the die             the bank gaps, which soft           utilization and     three-lanes)
     at least 3,520 um against 2,713               blockages keep free (floorplan,     aspect from the
     um at 1.6:1.                                  sections 2.3 and 8.2).              floorplan check
T2   The lanes' loop at two rows per     minor     The unit must set ex_valid at most  lane-array unit     Met: unit 58 cycles,
     lane is 65 cycles, so the                     65 cycles after it accepts a        bench with the      stand-in up to 65 late;
     exponential unit must answer                  sub-interval; it is rescheduled     stand-in up to 65   workload figure 65
     within 65 cycles of accepting a               onto two multipliers and answers    cycles late,        (run record
     sub-interval. The lane-array                  in 58. LOOP_MAX counts a gap once   workload figure,    three-lanes, section 4)
     bench answered 1 to 39 cycles late            the next sub-interval has entered   exp_unit bench
     and could not show a miss.                    the unit, so a late unit shows
                                                   (units, section 3.2, specification
                                                   section 4.4).
T3   Thirty solver chains no longer      minor     27 solver chains from the new       chain balance       Met: 28 chains, 294 to 306 flops, 3.9%
     balance with chain 0 (304 flops):             flop count, 28 scan ports at        check
     about 8,000 solver flops give                 plumbago (specification, section
     some 268 a chain, a 12% spread.               7).
T4   The die was understated: the        minor     The die is sized from the first     first synthesis by  Done: run record
     exponential unit keeps most of its            synthesis and placement at three    unit, floorplan     three-lanes, floorplan
     flops and needs two wide                      lanes (floorplan, section 8.1).     derivation          section 8.1
     multipliers, and each lane gains
     173 flops, about 62,000 instances
     and 4.8 mm2 at 52%.
T5   The 2 us step halves the fastest    minor     The specification gives the bound   model check case    model check passes
     real mode: the decay argument is              in seconds at both lane counts      at the bound        (fastest and beyond
     clamped at 511/64 of a step, so a             (250.5 ns at three lanes, 125.2 ns                      cases)
     200 ns mode settles 25% high over             at six; specification, section
     a 2 us sub-interval.                          2.2).
===  ==================================  ========  ==================================  ==================  ========================

4. Review of the power and area recovery
========================================

The plan of the power and area recovery by clock gating was reviewed against
the requirements, the plan and the design of release 1.1. One finding was
serious, and the plan already takes in the fix of each. The following table
lists the three and how each is closed.

===  ==================================  ========  ==================================  ==================  ========================
ID   Failing case                        Severity  Fix in the design                   Covered by          Status
===  ==================================  ========  ==================================  ==================  ========================
P1   The cell target counted the 8,300   serious   The cell goal is 47,500 and the     hold count by unit  Met: 3,717 holds in the
     a22oi cells as hold multiplexers,             power goal 46 mW, both in the       of the synthesized  five units before,
     but the solver has 8,035 flops:               solver's own configuration. The     netlist; goals      51 after; 42,667
     3,040 in the SRAM wrappers with no            hold multiplexers were counted by   check of the        cells, 39.10 mW (run
     hold and about 780 that load every            unit before any change (run record  solver's sign-off   record clock-gating)
     cycle, so at most about 4,200 can             clock-gating, section 1).
     go and 46,000 cells is out of
     reach.
P2   Gating the state hub by write slot  minor     Each state row has its own gate,    state read-back of  Met: axi passes; the
     breaks host writes: a host write              opened by a host write of that row  the axi run;        hub proven equal to
     of one row opens its slot, and the            or a lane write of its slot         make release-proof  release 1.1's, the slot
     slot's other row loads the lane               (specification, section 6.5).       (state hub), make   gate shown different
     result in place of its state.                                                     release-proof-test
P3   The SRAM wrappers have nothing to   minor     The wrappers are left as they are,  macro pin activity  Met: bench passes, the
     gain: a narrower enable leaves the            and the clock tree script still     checks of the       wrappers unchanged since
     macro's enable and read registers             finds each wrapper's registers on   bench; the SRAM     release 1.1; advance
     high after the last table read, so            its macro's clock net.              clock advance of    0.60 to 0.74 ns (slow)
     the macro reads at every edge and                                                 the routed solver
     the count of table reads fails.
===  ==================================  ========  ==================================  ==================  ========================

5. Review of the saturation ECO
===============================

The plan of the saturation flags as an ECO on release 1.2's routed solver was
reviewed against the requirements, the plan and the design of release 1.2.
Two findings were serious, and the plan already takes in the fix of the first
four. The release runs of release 1.3 found a sixth, E6, which was serious.
The following table lists the six and how each is closed.

===  ==================================  ========  ==================================  ==================  ========================
ID   Failing case                        Severity  Fix in the design                   Covered by          Status
===  ==================================  ========  ==================================  ==================  ========================
E1   A new solver offset answers DECERR  serious   The six sticky bits take STATUS     test=saturation     Met: the patched bench
     at plumbago, whose bridge decodes             bits 15:10, write 1 to clear, so    and the flag        passes at both levels;
     the solver's map, so a read or                STATUS's path carries them and      checks of every     plumbago's netlist,
     clear never reaches a new                     plumbago is not changed             run, over AXI;      placement and base
     register while a solver-level                 (specification, section 2.4).       make eco-top-       layers unchanged
     test passes.                                                                      unchanged
E2   A flag registered from the lane's   serious   The flag compares the hub's state   cone counts of the  Met: cones of 2 and 28
     clamp compare copies the 50-bit               register one cycle after a lane     dry run;            to 29 gates for the new
     sum of the rebuild, about 1,700               write of its row (sat_flags.sv),    cells_added of the  flops; 396 cells added
     cells against a goal of 500.                  so each cone ends at named          [frozen] check      against 500
                                                   registers and the lanes are not
                                                   touched.
E3   The sticky bit sets a cycle after   minor     The specification fixes the set     sweeps of reads     Met: 49 probes pass;
     the plan's wording, so a clearing             cycle from the row's state write    and clearing        the late-set variant
     write or read in that cycle sees              and the meeting rules refer to it   writes around both  fails
     another value than a bench                    (specification, section 2.4).       rows' writes;       (make eco-bench-test)
     written from the plan expects.                                                    tests/eco variants
E4   The nearest free-clock leaf may     minor     Each new flop joins the nearest     [frozen]            Met: 12 flops on 9
     already hold 8 sinks, the                     free-clock leaf with fewer than 8   clock_tree with     leaves of at most 8
     library's fanout limit, and no                sinks and is placed beside it;      flops excepted;     sinks; reset leaves at
     clock cell may be added.                      reset and scan enable leaves keep   the fanout and      9 and 10 loads in the
                                                   the same limit.                     slew checks         first round, now within
E5   The ECO netlist's equivalence may   minor     A dry run compares release 1.2's    dry-run             Met: open points are the
     stay undecided if the new                     final netlist with the new          equivalence and     12 new and 6 changed
     reference restructures an                     reference before layout work.       make eco-dry-run;   registers alone, in 49
     unchanged unit.                                                                   equiv of the ECO    s; equiv passes
E6   A [frozen] table at the top         serious   A [frozen] table belongs to the     release run of      Met: SIGNOFF PASS at
     compares a layout with itself.                level that an ECO edits.            plumbago's ECO      --release, commit
     plumbago's ECO configuration froze            plumbago's ECO configuration has    configuration (run  6f7d3f9
     release 1.2's top level, which the            none, and make eco-top-unchanged    14 of run record
     ECO leaves as it is, and the                  showed plumbago's final DEF and     saturation-eco)
     frozen check refuses a start equal            routed netlist equal to release
     to the final layout, so the                   1.2's.
     release run failed on a correct
     layout.
===  ==================================  ========  ==================================  ==================  ========================

6. Review of release 1.4
========================

The review of the plan of release 1.4, which folds the saturation flags into
the tree and lays out both levels anew with spare cells, gave five findings,
three of them serious. The following table lists them and how each is
closed.

===  ==================================  ========  ==================================  ==================  ========================
ID   Failing case                        Severity  Fix in the design                   Covered by          Status
===  ==================================  ========  ==================================  ==================  ========================
C1   No commit would hold release 1.3    serious   The E6 correction landed on the     runs 13 and 14 of   Met: SIGNOFF PASS at
     signed off at the top. Folded in              release 1.3 line with its own       run record          both levels, commit
     before E6 was corrected, the                  sign-off from a clean checkout and  saturation-eco      6f7d3f9
     patches would take the ECO's                  its own release runs. Commit
     configurations out of the tree                6f7d3f9 is release 1.3's, and only
     while plumbago's still failed its             then were the patches folded in.
     release run.
C2   A spare flop could not reach a      serious   Reset and scan enable are           leaf rule of the    Leaf rule met on release
     clock, reset or scan enable with              connected in the base layout. The   spare check (make   1.4: 123 of 123 flops
     room. A change in metal alone                 clock pin is tied; after the tree   spare-check);       and 5 of 5 (ada7057).
     cannot add a buffer, and every                each flop claims a slot on a leaf   release 1.5's       Use to be shown by
     leaf of those trees near a spare              of its free clock nearby, or gets   sign-off            release 1.5
     may already hold 8 sinks, the                 a leaf buffer of its own
     kit's fanout limit.                           (floorplan, section 9.1.1).
C3   A tied-clock flop stops the         serious   Clusters are made after the chains  flow-check          Met: tied spares pass;
     project's own flow checks. The                are stitched and before the first   demonstrations      a used spare and a
     stop check of constrained                     repair. The checks leave out        (make               functional flop with
     endpoints takes a spare flop with             unused spares by their structure,   flow-checks-test)   its clock tied are
     its clock tied for an unclocked               with the reason beside the rule                         caught (ada7057)
     register, and the chain check                 (floorplan, sections 9.2 and 9.7).
     finds a scan flop on no chain.
C4   Name-based exclusions break once a  minor     Unused spares are told by           the spare check     Release 1.4's layouts:
     spare is used. A check that leaves            structure, and used ones by the     and the chain       1,536 unused spares
     out cells by their ``spare_``                 change's list of used spares,       check; release      pass (ada7057). Used
     prefix also leaves out a spare                which makes them functional cells   1.5's layout        spares to be shown by
     that a change has wired into the              to every check (floorplan, section                      release 1.5
     logic.                                        9.7).
C5   A changed lock fails the lock       minor     No change to the project. An        sign-off of each    No change needed
     check of earlier commits. The fold            earlier release is rebuilt and      release from its
     changes the locked testbench and              signed off from its own commit,     own commit
     cases, so an earlier commit                   where make signoff runs without
     checked against the new lock                  the lock, and the locked copy's
     fails.                                        history keeps each earlier state.
===  ==================================  ========  ==================================  ==================  ========================

7. Review of the metal-only ECO
===============================

The review of the plan of release 1.5, which adds HALT_SAT in metal alone on
release 1.4's routed solver, gave six findings, three of them serious. The
following table lists them and how each is closed.

===  ==================================  ========  ==================================  ==================  ========================
ID   Failing case                        Severity  Fix in the design                   Covered by          Status
===  ==================================  ========  ==================================  ==================  ========================
M1   The halt read HALT_SAT's old        serious   The halt term reads HALT_SAT's      test=halt of the    Met: the patched
     value, so one CTRL write of RUN               next value, the output of its load  patched testbench;  testbench passes and
     and HALT_SAT with a flag set                  term, so such a write never runs a  variant             halt_oldvalue fails it
     started a sub-interval, and one               cycle and one write of RUN alone    halt_oldvalue       (make eco-bench-test)
     write of RUN with HALT_SAT clear              restarts (specification, section
     left RUN clear.                               2.5).
M2   The clock_tree exception named      serious   The dry run chooses the flop and    make eco-choose;    Met: [frozen] 14 of
     only the flop, and a flop on a                its leaf from release 1.4's         [frozen] of the     14 items; the spare
     leaf buffer of its own would bring            database, an existing leaf first,   solver's ECO        check: each of 123 flops
     that buffer into the tree; no                 refuses a leaf that another spare   configuration;      keeps a free leaf
     record said which leaf a spare                flop needs, and writes the          make
     relied on.                                    exception from the choice: spare    eco-spare-check
                                                   flop spare_119_flop on the
                                                   existing leaf clknet_leaf_108_clk,
                                                   no leaf buffer.
M3   The layer rule could not pass as    serious   Every net but the patch's is held   make eco-audit and  Met: five masks differ,
     planned: a Via3 draws on Metal4,              as special wiring while the router  eco-audit-test;     the eight frozen layers
     and rerouting a touched net whole             works, a tapped net keeps every     layer items of      pass, tapped nets lose
     loses its upper wires.                        shape and gains a branch on Metal2  [frozen]            no shape
                                                   and Metal3, a cut net loses only
                                                   its stub, and the chain's cut
                                                   point is chosen with its stub
                                                   below Via3. Five masks change.
M4   The halt stops two or three         minor     The specification states, for each  test=halt (halted   Met: both row groups
     sub-intervals late.                           row group, the cycle in which RUN   runs of each row    stop as stated
                                                   reads 0 and the last state write    group)
                                                   and sample (section 2.5).
M5   A planned meeting case could not    minor     The interface's section 5 names a   test=halt (sweeps   Met: sweep passes, and
     occur, and one that can was                   flag's set pulse in the cycle of a  of CTRL writes      halt_late fails it
     missing.                                      CTRL write of RUN or HALT_SAT       around the
                                                   (RUN reads 1 for one cycle) and     saturating write)
                                                   the other meeting rows.
M6   The read-back of bit 4 needs a      minor     The select is built from the        make eco-patch;     Met: 4 gates of cluster
     select that the routed netlist                offset decode _12409_ and the       nets_rerouted goal  119 (NAND2, two NOR2,
     may lack.                                     register read term _01236_, both                        INV), proved; 39 nets
                                                   proved against the reference, with                      rerouted
                                                   gates of cluster 119; its tie nets
                                                   count among the nets rerouted.
===  ==================================  ========  ==================================  ==================  ========================

8. Review of the 135 MHz speed grade
====================================

The plan of release 1.6, which closes release 1.5 at 135 MHz with HALT_SAT
folded into the RTL, was reviewed against the requirements, the plan, the
design and constraints of release 1.5 and the sign-off's timing rules, with
every budget recomputed at 7.407 ns and 14.814 ns. It gave five findings,
two of them serious, and the plan takes in the fix of each. The following
table lists them and how each is closed.

===  ==================================  ========  ==================================  ==================  ========================
ID   Failing case                        Severity  Fix in the design                   Covered by          Status
===  ==================================  ========  ==================================  ==================  ========================
G1   Placement times ideal clocks, and   serious   Until the tree is built, placement  placed timing       Closed. Advance in
     the 0.6 ns macro clock advance                and its repair see the planned      report of the read  placement at f06ce0c
     exists only once the tree is                  advance as ideal latency on the     captures, and
     built. At 7.407 ns a 512x64 read              macro clock pins (flow/place.tcl),  their routed slack
     leaves +0.011 ns and a 512x32 read            and the placed check judges the
     +0.042 ns before wire, so all 608             read paths with it, about +0.61 ns
     read captures sit inside the                  (512x64) and +0.64 ns (512x32)
     repair margin and no fix at their             before wire.
     cause helps.
G2   Release 1.5's bench patch also      serious   The four patches are applied        the bench's twelve  Closed. Fold in the tree
     adds test=halt to the run lists of            whole, so each bench list runs      runs at each        at 36cd714
     both design files. A fold of the              twelve tests with test=halt, and    level, make
     four folders alone leaves a locked            make fold-check compares rtl/,      halt-variants
     test that sign-off never runs, and            tb/, model/ and tests/cases/ with
     no mutant lies in the HALT_SAT                release 1.5's patched copy file
     logic, so a bank_ctrl that cleared            for file. The seven wrong variants
     RUN a cycle late would pass every             stay in tests/halt_variants (make
     check.                                        halt-variants), and continuous
                                                   integration runs halt_oldvalue.
G3   The fold lands before any timing    minor     The fold's landing takes the new    early sign-off and  Closed. Limits and periods
     work. Its SDC would still say                 limits and sets 7.407 and 14.814    bench runs of       in the tree at d596892
     8.333 ns against a lock of 7.407              ns in every functional and standby  continuous
     ns, so the early sign-off fails               SDC and in the bench's clock        integration
     its sdc item, and the bench's                 periods of both design files.
     clock period, from which the power            Release 1.5 signs off from its own
     figure comes, would disagree with             commit, 149c56b, against its own
     the SDC. Release 1.5's commit                 limits files.
     fails the new lock.
G4   plumbago's share of a host or       minor     The partition budgets are derived   the solver's sdc    Closed. Budgets in ns in
     sample path is 0.45 + 0.20 + 1.30             in ns at 7.407 ns and written in    check               the tree at 3b89846
     + 0.25 = 2.20 ns, 29.7% of 7.407              the SDC of each level with their
     ns. The solver configuration's bar            sums (3.753 ns outside the edge
     of 30% (2.222 ns) then refuses                and scan ports, 2.20 ns outside
     every host and sample port.                   the host and sample ports), and
                                                   the solver configuration's port
                                                   bars become input_ns and output_ns
                                                   with the same figures.
G5   Figures tied to the 2 us step were  minor     The specification, the interface    the                 Closed. Documents at
     wrong for the grade. The step is              and the integration notes give the  specification's     635b25b, ea04211 and
     216 cycles, the shortest real time            grade's figures beside release      tables (sections    ea51c9b
     constant 200.4 ns, and the waits              1.5's and say that the real-time    2.2 and 4.4), the
     in ns are shorter. The locked                 feed is simulated at 240 cycles     run record's path
     testbench paces its real-time run             only. The paths that must gain are  groups
     at 240 cycles, so no run simulates            grouped by kind, since a core
     the 216-cycle step.                           register path loses 0.926 ns, an
                                                   edge port path about 0.51 ns, a
                                                   host or sample path about 0.63 ns
                                                   and a path inside axi_clk 1.852
                                                   ns.
===  ==================================  ========  ==================================  ==================  ========================

Each row is closed by the clean-checkout sign-off run of commit 70af89b
(run record speed-grade). G1: the placed read captures had +0.307 ns at
worst with the advance modelled, and the routed ones +0.385 ns. G2: the
bench check ran twelve runs at each level, and all seven wrong variants
failed test=halt in ``make halt-variants``. G3: continuous integration's
early sign-off and bench runs passed on a clean clone at the new periods.
G4: the solver's sdc check passed with the budgets in ns, and a copy at
2.1 ns failed it. G5: the documents state the grade's figures, and the run
record groups the placed paths by unit and kind.

9. Closing a finding
====================

A serious finding is closed only when its own test exists and passes. A minor
finding is closed by the run or script named for it. The status column gives
the state of each finding on the current RTL and layout.

Every testbench run passes on the RTL, and so do the model check and the
isolation check. The serious findings R1 to R4, R6, R9 and S1 to S6 are
therefore closed. R7 is closed by the scan shift simulation on the stitched
netlists of both levels (make scan-sim), in which every power controller flop
toggles while rail_req and the solver reset stay put. R8 is closed by the
sign-off power run of the BIST (17.2 mW against the workload's 39.1 mW in
release 1.2, make bist-power) and by the IR summation (make ir-sum). R5 is closed on the
final netlists (make isolation-netlist), since each chain now ends on a flop
that is known after reset (run record second-pass). Of the minor findings,
R10 to R13 are closed (R13 by make flat-timing: 2.22 ns latest insertion at
the slow corner, 0.35 ns to the partition pin, run record clock-gating). The
findings T1 to T5 of the three-lane change are closed by the tests and runs
named in their rows. R14 is measured on both placed levels but is checked flat
in CI from the solver's placement alone.

P1 is closed by the goals check of the solver's sign-off and the hold count
of run record clock-gating, P2 by the axi run and the release proofs of the
state hub, and P3 by the macro pin activity checks of the testbench and the
SRAM clock advance of the routed solver.

E1 to E5 are closed by the runs named in their rows (run record
saturation-eco). E6 is closed by the release run of plumbago's ECO
configuration and C1 by the sign-off and release runs of commit 6f7d3f9
(runs 13 and 14 of that record).

C2 to C4 are closed once the spare check, the chain check and the
flow-check demonstrations pass on release 1.4's layouts (clean checkout of
commit ada7057, run record of the spare cells, section 6). Release 1.5
uses 17 spares, among them a spare flop on its kept leaf slot, and its spare
check and chain check hold them to the rules of logic (run record of the
metal-only ECO, section 6), which shows C2 and C4 in use. C5 needs no change
to the project.

M1, M4 and M5 are closed by the run test=halt of the patched testbench and
the wrong variants that fail it, M6 by the proved patch and the count of
nets rerouted, and M2 and M3 by the frozen check of the solver's ECO
configuration, the spare check and the audit of the ECO's layout (run record
of the metal-only ECO).

G1 to G5 are open, since no run of release 1.6 is recorded yet. Each is
closed when the test named in its row passes on release 1.6 and the run that
shows it is recorded: the placed and routed timing of the read captures
(G1), the bench's twelve runs at each level and make halt-variants (G2), the
early sign-off and bench runs of continuous integration (G3), the solver's
sdc check (G4) and the run record's path groups (G5).
