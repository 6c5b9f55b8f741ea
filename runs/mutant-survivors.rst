.. ===========================================================================
.. mutant-survivors.rst : better tests and proofs for surviving mutants
.. ===========================================================================

##############################
Surviving mutants, release 1.1
##############################

1. Cause
========

The clean-checkout sign-off of release 1.0 left four surviving mutants at
the solver and six at plumbago, within the bars of the sign-off command but
without a test that catches them or a proof that none can. Five of them
changed only how a macro is enabled, read, written or clocked, which the
specification did not state. Two changed a product of the exponential unit
by one unit in the last place, which the committed cases never let reach a
16-bit D. Three could not be told apart from the design at the solver's
ports. The RTL, the UPF and the draw of mutants were not changed.

2. Before and after
===================

Both levels were run with ``signoff run ... --only mutants`` (same draw)
before any change and with
``--only lock,design,bench,coverage,mutants`` on the testbench of this
release. The following table gives the figures of those runs.

=========  ==================  ==================  ========================  ========================
Level      Mutants, before     Mutants, after      Survivors, before         Survivors, after
=========  ==================  ==================  ========================  ========================
solver     28 of 30, 18 of 20  29 of 30, 20 of 20  14, 27, 91, 100           14
plumbago   27 of 30, 17 of 20  29 of 30, 19 of 20  8, 23, 29, 93, 98, 103    23, 98
=========  ==================  ==================  ========================  ========================

Coverage after the change is 98.4% of lines and 96.9% of branches at
plumbago and 99.1% and 98.0% at the solver. The ten bench runs take 11.1 s
of simulator time together.

3. Macro pin activity
=====================

The specification now states the pin activity of every macro (section 5.4)
and the accesses of a BIST run (section 7). An enabled edge is exactly one
read or one write, no more than three clock edges in a row may find a macro
disabled, each sub-interval reads the eigen bank 12 times, the sine-cosine
table 6 times and the exponential table 12 times, and a BIST run gives each
macro 2,560 writes and 2,560 reads.

The testbench checks these rules through its own models of the two macros,
which are given to the sign-off command as the macros' models and keep
their counts in a package of the testbench. ``make sram-model`` compares the
models with the kit's over 200,000 random cycles with no mismatch, and
fails with BAD=1 on a copy without write-through (98,389 mismatches). The
resets run now also asserts the core reset at 70 consecutive cycle offsets
of a running case, so that one falls while the sine-cosine table is being
read. The following lines are from the mutant runs after the change.

.. code-block:: text

   solver 100  test=bist: u_coef_a2.u_macro: enabled with WEN 1 and REN 1;
               an enabled macro must either read or write
   solver 91   test=resets: u_sincos_table.u_macro: enabled with WEN 0 and REN 0
   top 8       test=bist: u_coef_a0.u_macro: enabled with WEN 0 and REN 0
   top 93      test=axi: u_eigen_a.u_macro: enabled with WEN 1 and REN 1
   top 103     test=axi: u_coef_b0.u_macro: 4 clock edges in a row with the
               macro disabled; the clock must stop after 3

Solver mutant 91 (u_sincos_table.men_q never reset) is caught inside the
reset sweep of the resets run, and a copy of the testbench without the sweep
lets it survive.

The models do not judge the first clock edge of a simulation. The first
sign-off run of this release failed plumbago's gate-level runs of the
synthesized netlist from random starts (seeds 1 and 2) at the solver's first
clock edge after power-up, where u_eigen_a was enabled with neither write nor
read. A register whose reset is low from time zero sees no reset edge in
simulation, so it is cleared only at its first clock edge, which the macro
samples with the register's random start value. In silicon the reset acts at
once. With that edge left out, all 20 gate-level runs pass, and mutant 91 is
still caught by the sweep.

4. Rotation case
================

Solver mutant 27 forces bit 1 of DR to 0 on the b operand of the SDR
product, and plumbago mutant 29 forces bit 7 of DR to 1 on the a operand of
D2. Either moves the product by one or two units at 2^-30, which reaches the
16-bit D of a complex mode only near a rounding edge, in about one
evaluation in 100,000, so every committed case gave the same states. The new
rotation case of the modes run (three series resonant tanks from rest, ten
steps) places its bridge edges where such an error changes D, and the model
check confirms that property for every step. Its expected results come from
the model, as for every other case.

.. code-block:: text

   solver 27   BENCH FAIL [modes] rotation step 3: sample 0d66cd9b0dd01e501c571d51,
               expected 0d66cd9b0dd01e501c581d50
   top 29      BENCH FAIL [modes] rotation step 6: sample e5841471ed90c713d3f7d737,
               expected e5841471ed91c713d3f7d737

The case is aimed at these two faults. It does not show that every
last-place error of the rotation would be caught.

5. Survivors left
=================

The three survivors left cannot be revealed at the solver's ports. Each is
stored as a patch that reproduces it and is compared with the RTL by the
equivalence checker from reset (``make mutant-proofs``, tests/mutants).

The following table gives each survivor, the scope of its proof and the
checker's verdict.

============  ====================  ==========================  ===============
Mutant        Scope                 Compared                    Verdict
============  ====================  ==========================  ===============
plumbago 98   exp_unit, sc_addr     every output, every cycle   equivalent, 4 s
              seen under sc_req
plumbago 23   exp_unit              every output, every cycle   no answer
solver 14     exp_unit and          every output, every cycle,  no answer
              lane_array            test_mode low
============  ====================  ==========================  ===============

Plumbago 98 loads sc_index_q in every cycle instead of after place 1. The
address then differs only in cycles without a table request, since every
request follows a place-1 cycle, and the table's macro is enabled only after
a request. The address that nothing uses is all that the fault changes.

Plumbago 23 raises the UP-step select of the b operand of u_mul_main once
more, at step 57, where no select of the a operand or of the addend is
active, so the product is zero either way. A monitor in a copy of the
testbench saw the extra select once in every sub-interval of every run
(1,800 times in the workload run) and never with an a-operand select. The
faulty logic serves the function, and its only extra output falls where no
product is formed.

Solver 14 flips bit 0 of lane 1's dim_f_e for row 0 on every lane clock edge
without a capture. The lane controller counts with no stall input, every
first and last count captures, and the bit is read 26, 28 and 30 edges after
its capture, so always at its right value. At the ports of lane_array alone
the mutant is not equivalent: a start in the first cycle after reset uses a
value that was never captured, which the exponential unit cannot deliver
that early. The scope therefore holds both units.

For both undecided proofs the checker found no difference but no relation
between the registers either, after 900 s, again with unreset registers
coupled, with a budget of 3,600 s, and with unreset registers chosen after
the reset (1,800 s). For plumbago 23 it names the relation that it lacks:
the two UP-step selects differ at step 57 of the unit, where no a-operand
select is active. ABC's signal correspondence and property-directed
reachability on a miter of the two copies ended undecided after 10 to 15
minutes as well. Both stay survivors, each with the argument above and
without a proof, and ``make mutant-proofs`` fails on them.

6. Not checked
==============

The proof of plumbago 98 holds the table address to the cycles of a table
request by a wrapper, and does not take the table's wrapper and macro into
its scope. The rule of at most three idle clock edges restarts at every
reset, not at a power-down.
