# PORT REGISTER SKEW OF A FINAL DATABASE
# The port register report of flow/port_skew.tcl on a final database, at one
# corner in a session of its own, as views_timing.tcl times a view: the
# corner's libraries, the database, the level's functional SDC with the tree
# built, the kit's wire values and the SPEF. The SDC is read again behind the
# SPEF, as the stages read their modes again behind new parasitics.
#   SKEW_DB      final database
#   SKEW_SPEF    its parasitics
#   SKEW_SDC     the level's functional constraint file
#   SKEW_CORNER  ss, tt or ff
#   SKEW_OUT     output folder; the report is SKEW_OUT/reports/final_CORNER_port_registers.txt
#   SKEW_MODE    name of the mode in the scene's name; default func
#   SKEW_THREADS at most this many threads; default the session's own
# Exits with 3 when a port register is over the limit, and with 1 when no
# figure can be had or an input is missing.
foreach name {SKEW_DB SKEW_SPEF SKEW_SDC SKEW_CORNER SKEW_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "port_skew_report: $name is not set"
    }
}
foreach name {SKEW_DB SKEW_SPEF SKEW_SDC} {
    if {![file readable $::env($name)]} {
        error "port_skew_report: no file $::env($name) ($name)"
    }
}
set ::env(PNR_DIR) $::env(SKEW_OUT)
source [file join [file dirname [info script]] backend_load.tcl]
source [file join [file dirname [info script]] port_skew.tcl]
if {[info exists ::env(SKEW_THREADS)] && $::env(SKEW_THREADS) ne ""} {
    set_thread_count $::env(SKEW_THREADS)
}

set corner [string tolower $::env(SKEW_CORNER)]
set mode [expr {[info exists ::env(SKEW_MODE)] && $::env(SKEW_MODE) ne "" ? $::env(SKEW_MODE) : "func"}]
read_physical
foreach lib [corner_libraries $corner] {
    read_liberty $lib
}
read_db $::env(SKEW_DB)
set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)
define_scene ${mode}_$corner -liberty [corner_libraries $corner]
source $platform/setRC.tcl
read_spef $::env(SKEW_SPEF)
read_sdc $::env(SKEW_SDC)

set over 0
foreach result [port_register_report final_$corner] {
    puts [format "port_skew %s %s: %.2f ps, at most %.2f ps, %s at %.2f ps, mean %.2f ps, %d of %d port registers over" \
        [dict get $result scene] [dict get $result clock] [dict get $result figure] [dict get $result limit] \
        [dict get $result register] [dict get $result arrival] [dict get $result mean] \
        [dict get $result over] [dict get $result count]]
    if {[dict get $result over]} {
        set over 1
    }
}
puts "report: $report_dir/final_${corner}_port_registers.txt"
if {$over} {
    puts "port_skew: port registers over the limit at $corner"
    exit 3
}
