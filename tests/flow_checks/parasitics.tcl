# ===========================================================================
# parasitics.tcl : estimated SPEF of the placed database, whole and spoiled
# ===========================================================================

source flow/kit.tcl
source flow/checks.tcl

load_stage 4_place

set out   $::env(FLOW_CHECKS_OUT)
set whole $out/$::env(FLOW_CHECKS_WHOLE).spef

# Estimates from the placement alone leave some loaded nets without
# parasitics (tie nets and the reset buffers of repair among them), so the
# global routes are estimated instead. Like extraction, these leave out only
# the nets without a load.
global_route
estimate_parasitics -global_routing -spef_file $whole

# Net to drop
set driver $::env(FLOW_CHECKS_INSTANCE)
set inst [[ord::get_db_block] findInst $driver]
if {$inst eq "NULL"} { error "no instance $driver" }
set net [[$inst findITerm Q] getNet]
if {$net eq "NULL" || [spare_loads $net] == 0} { error "$driver/Q drives no load" }
set name [$net getName]

set file [open $whole]
set text [read $file]
close $file

# The SPEF names every net through its name map, with the characters
# other than letters, digits and underscores escaped.
set index ""
foreach {-> number mapped} [regexp -all -inline -line {^\*(\d+) (\S+)$} $text] {
    if {[string map {\\ ""} $mapped] eq $name} {
        set index $number
        break
    }
}
if {$index eq ""} { error "net $name is not in the name map of $whole" }

set start [string first "\n*D_NET *$index " $text]
set end   [string first "\n*END\n" $text $start]
if {$start < 0 || $end < 0} { error "net $name (*$index) has no parasitics in $whole" }
set copy $out/$::env(FLOW_CHECKS_COPY).spef
set file [open $copy w]
puts -nonewline $file [string range $text 0 $start-1]
puts -nonewline $file [string range $text $end+5 end]
close $file
puts "spoiled: parasitics of $name, driven by $driver/Q, dropped in $copy"
