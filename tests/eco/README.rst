.. ===========================================================================
.. README.rst : wrong saturation flag variants for the testbench
.. ===========================================================================

##########################
Saturation flag variants
##########################

Each patch here applies after eco/*.patch to the patched copy of the tree and
breaks one rule of the saturation flags (specification, section 2.4). The
testbench run test=saturation must fail on every one of them.

=====================  ==================================================
Patch                  Rule broken
=====================  ==================================================
sat_late.patch         The flag sets one cycle later than specified
sat_host.patch         A host write of a state sets the flag
sat_clearwins.patch    A clearing write wins over a set in the same cycle
sat_minonly.patch      Only the lower end of the range sets the flag
sat_noreset.patch      The solver reset leaves the flags as they were
=====================  ==================================================

``make eco-bench-test`` applies sat_late.patch and runs the testbench through
the sign-off command, which must report a failure.
