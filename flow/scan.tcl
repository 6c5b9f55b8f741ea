# ===========================================================================
# scan.tcl : swap every flop of a level for its scan twin
# ===========================================================================

source flow/kit.tcl
source flow/checks.tcl

load_stage 1_floorplan
read_constraints $::env(FLOW_SDC)

set block [ord::get_db_block]
set db    [ord::get_db]

# Each twin keeps D, CLK, RESET_B, Q and Q_N, and adds SCD and SCE. SCE goes
# to scan_en now, so that placed timing sees the scan multiplexer. SCD is left
# open until stitch.tcl chains the flops by location after global placement.
set twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set enable [$block findNet scan_en]
if {$enable eq "NULL"} { flow_error "no net scan_en" }

# The twin has two pins more, so the flop is taken out and made again under
# its own name, with every net where it was.
set swapped 0
set plain 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twins $master]} {
        if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] &&
            ![string match *slgcp* $master]} { incr plain }
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
    dict for {pin net} $nets { [$twin findITerm $pin] connect $net }
    [$twin findITerm SCE] connect $enable
    incr swapped
}
puts "scan: $swapped flops swapped, $plain other sequential cells left"
if {$plain} { flow_error "$plain sequential cells have no scan twin" }

check_constrained
save_stage 2_scan
