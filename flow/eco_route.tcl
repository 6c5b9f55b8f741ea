# ===========================================================================
# eco_route.tcl : route the ECO's nets with every other net held
# ===========================================================================

source flow/kit.tcl
source flow/checks.tcl

set reports $build/reports
file mkdir $reports

# Every net but the new ones and the branches is special in this copy, so
# the router neither moves nor reroutes it.
read_views
read_def $::env(ECO_SCRATCH)

set_routing_layers -signal Metal2-Metal3
global_route -congestion_report_file $reports/eco_scratch_congestion.rpt
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal3 \
    -output_drc $reports/eco_scratch_drc.rpt -verbose 1

write_def $::env(ECO_ROUTED)
