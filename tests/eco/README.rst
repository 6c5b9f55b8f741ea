.. ===========================================================================
.. README.rst : wrong HALT_SAT variants for the testbench
.. ===========================================================================

##################
HALT_SAT variants
##################

Each patch here applies after eco/*.patch to the patched copy of the tree and
breaks one rule of HALT_SAT (specification, section 2.5). The testbench must
fail on every one of them, and its run test=halt does.

The following table lists the variants and the rule that each breaks.

======================  =====================================================
Patch                   Rule broken
======================  =====================================================
halt_noread.patch       A CTRL read returns 0 in bit 4
halt_late.patch         RUN clears one cycle after the cycle the rule gives
halt_oneflag.patch      The halt ignores SATURATED5
halt_runwins.patch      A CTRL write with RUN set wins over the halt
halt_oldvalue.patch     The halt reads HALT_SAT as the cycle starts, not as
                        the write leaves it (finding M1)
halt_refused.patch      A refused CTRL write loads HALT_SAT
halt_noreset.patch      The solver reset leaves HALT_SAT as it was
======================  =====================================================

``make eco-bench-test`` applies each variant in turn and runs the testbench
through the sign-off command, which must report a failure.
