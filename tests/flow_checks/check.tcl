# ===========================================================================
# check.tcl : one stop check of the flow on one input
# ===========================================================================

source flow/kit.tcl
source flow/checks.tcl
source flow/annotation.tcl

load_stage $::env(FLOW_CHECKS_STAGE)

set check $::env(FLOW_CHECKS_CHECK)
switch $check {
    read_constraints  { read_constraints $::env(FLOW_SDC) }
    check_constrained {
        read_constraints $::env(FLOW_SDC)
        check_constrained
    }
    check_macros      { check_macros }
    check_supplies    { check_supplies [split $::env(FLOW_SUPPLIES) ,] }
    check_annotation  {
        read_spef $::env(FLOW_CHECKS_SPEF)
        check_annotation
    }
    default           { error "no stop check $check" }
}

# Reached only when the check lets the input through
puts "checked: $check"
