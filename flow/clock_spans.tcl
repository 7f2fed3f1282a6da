# Clock latency over every clock pin of a routed database at one corner, for the integration notes: the
# earliest and latest arrival of each clock over its register and macro clock pins, with the func mode's
# constraints and derates and the sign-off's extracted parasitics of that corner. One corner per session.
# Usage: LCE_INPUT=db LCE_PROCESS=SS|TT|FF LCE_SPEF=file openroad -no_init -no_splash -exit flow/clock_spans.tcl
source flow/views_procs.tcl
set process $::env(LCE_PROCESS)
read_libraries $process
read_db $::env(LCE_INPUT)
read_spef $::env(LCE_SPEF)
set ::clock_tree_built 1
read_sdc constraints/lce_func.sdc

set block [ord::get_db_block]
set sinks [all_registers -clock_pins]
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sinks [get_pins [$inst getName]/clk]
        incr macros
    }
}
set figures {}
foreach pin $sinks {
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} continue
    if {[llength $clocks] > 1} {error "[get_full_name $pin] has [llength $clocks] clocks"}
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![timed $early] || ![timed $late]} {error "[get_full_name $pin] has no clock arrival"}
    dict lappend figures [get_name $clocks] [list $early $late [get_full_name $pin]]
}
if {![dict size $figures]} {error "no clock pin has a clock"}

puts "corner $process, [llength $sinks] clock pins of which $macros macro pins, parasitics $::env(LCE_SPEF)"
puts [format "%-10s %-6s %6s %12s %12s %12s  %s" clock corner pins "early ps" "late ps" "span ps" "latest pin"]
dict for {clock rows} $figures {
    set early [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 0}]]
    set latest [lindex [lsort -real -decreasing -index 1 $rows] 0]
    set late [lindex $latest 1]
    puts [format "%-10s %-6s %6d %12.1f %12.1f %12.1f  %s" $clock $process [llength $rows] $early \
        $late [expr {$late - $early}] [lindex $latest 2]]
}
