set platform $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x256}

# standard cells of one process corner, macros at their one typical view
proc read_libraries {process {corner ""}} {
    global platform macro_masters
    set options [expr {$corner eq "" ? {} : [list -corner $corner]}]
    foreach vt {LVT RVT SLVT} {
        foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${process}_nldm_2\[12\]*.lib*]] {
            read_liberty {*}$options $lib
        }
    }
    foreach master $macro_masters {
        read_liberty {*}$options $platform/lib/NLDM/$master.lib
    }
}

proc timed {slack} {
    return [expr {[string is double -strict $slack] && abs($slack) < 1e29}]
}

# clocks and timed ports of the constraints in force, one line each
# A port held by case analysis reports a zero slack, so it is counted as constant and not as timed.
proc constraint_summary {} {
    set lines {}
    foreach clock [all_clocks] {
        set edges {}
        foreach edge [$clock waveform] {
            lappend edges [format %.3f [sta::time_sta_ui $edge]]
        }
        set sources {}
        foreach pin [get_property $clock sources] {
            lappend sources [get_full_name $pin]
        }
        lappend lines [list clock [get_name $clock] [format %.3f [get_property $clock period]] $edges \
            [lsort $sources] [expr {[get_property $clock is_propagated] ? "propagated" : "ideal"}]]
    }
    set lines [lsort $lines]

    foreach direction {input output} {
        set constant 0
        set setup 0
        set hold 0
        foreach port [all_${direction}s] {
            if {[sta::pin_case_logic_value [sta::get_port_pin $port]] ne "X"} {
                incr constant
                continue
            }
            incr setup [timed [get_property $port slack_max]]
            incr hold [timed [get_property $port slack_min]]
        }
        lappend lines "${direction}s $constant constant, $setup timed for setup, $hold timed for hold"
    }
    return $lines
}

# a failed item of a view check, counted in the global failures
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}
