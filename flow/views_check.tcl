source flow/views_procs.tcl

set sdc_file $::env(LCE_SDC)
set netlist $::env(LCE_NETLIST)
set failures 0

# sources nothing
set stream [open $sdc_file]
set command ""
set line_number 0
while {[gets $stream line] >= 0} {
    incr line_number
    append command $line \n
    if {![info complete $command]} continue
    if {[regexp {^\s*source\s} $command]} {
        fail "[file tail $sdc_file] line $line_number sources a file: [string trim $command]"
    }
    set command ""
}
close $stream

# read back on the netlist
read_libraries TT
set stream [open $netlist]
regexp -line {^module\s+(\S+)} [read $stream] -> top
close $stream
read_verilog $netlist
link_design $top
if {[catch {read_sdc $sdc_file} message]} {
    fail "[file tail $sdc_file] does not read on its own: $message"
} else {
    set stream [open $::env(LCE_REFERENCE)]
    set expected [split [string trim [read $stream]] \n]
    close $stream
    set found [constraint_summary]
    foreach line $found {
        puts "read back: $line"
    }
    if {$found ne $expected} {
        foreach line $expected {
            puts "written from the database: $line"
        }
        fail "[file tail $sdc_file] gives other clocks or timed ports than the database it was written from"
    }
}

if {$failures} {
    exit 1
}
puts "PASS [file tail $sdc_file]"
