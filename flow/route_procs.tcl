# The flow leaves the test controls free, so that the enable's fanout stays buffered and the shift paths
# get hold repair. Sign-off holds them by case analysis in each mode.
proc free_test_controls {} {
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports scan_mode]
}

# The functional constraints take no hold check from the reset pins, while the test modes time them at
# the mean clock arrival like any input (R16 missed that hold by 15 ps at FF in capture and shift).
proc time_reset_inputs {} {
    unset_path_exceptions -hold -from [get_ports {rst_n mgmt_rst_n}]
}

# Each scan input gets the test modes' minimum input delay at the mean clock arrival, less an early
# margin where the stage repairs on estimated wires.
proc time_scan_inputs {{early 0}} {
    unset_case_analysis [get_ports {scan_in[*]}]
    for {set chain 0} {$chain < $::chain_count} {incr chain} {
        set clock [expr {$chain == $::management_chain ? "mgmt_clk" : "clk"}]
        set_input_delay {*}[at_mean_arrival $clock] -min [expr {-$early}] [get_ports "scan_in\[$chain\]"]
    }
}

# more hold margin at the macros' data inputs, as a larger hold uncertainty on their clock pins
# The constraints' own hold uncertainty is 8 ps.
proc widen_macro_hold {extra} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set_clock_uncertainty -hold [expr {8 + $extra}] [get_pins [$inst getName]/clk]
        }
    }
}

# The technology LEF gives the cuts no resistance, so extraction would leave every via out. The values
# are those of the platform's RC table, in ohms for one cut.
proc set_cut_resistance {} {
    set rc_table [open $::platform/setRC.tcl]
    foreach line [split [read $rc_table] \n] {
        if {[regexp {set_layer_rc -via (V\d+) -resistance (\S+)} $line -> layer kilohms]} {
            [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
        }
    }
    close $rc_table
}

proc drives_tree {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
            return 1
        }
    }
    return 0
}

# Buffers of a tree, from its root net down through buffers alone, so gated branches are left out. A leaf
# drives sinks and no buffer. The builder's dummy loads drive nothing and end the walk.
proc tree_nets {root} {
    set found {}
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend nets $output
            }
        }
    }
    return $found
}

proc pin_centre {pin} {
    set box [$pin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc tree_leaves {root} {
    set leaves {}
    foreach net [tree_nets $root] {
        if {![drives_tree $net] && [$net getFirstOutput] ne "NULL"} {
            lappend leaves $net
        }
    }
    if {![llength $leaves]} {
        error "net [$root getName] has no tree below it"
    }
    return $leaves
}

proc nearest_leaf {leaves pin} {
    lassign [pin_centre $pin] x y
    set best NULL
    set best_distance -1
    foreach net $leaves {
        lassign [[[$net getFirstOutput] getInst] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# registers that the builder left on an inner net of the tree, or far from their leaf
proc stray_registers {root reach} {
    set found {}
    foreach net [tree_nets $root] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inner [drives_tree $net]
        lassign [[$driver getInst] getLocation] driver_x driver_y
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            if {![string match {*DF*} [[[$iterm getInst] getMaster] getName]]} continue
            lassign [pin_centre $iterm] x y
            if {$inner || abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
                lappend found $iterm
            }
        }
    }
    return $found
}

proc corner_slack {corner side} {
    set ends [find_timing_paths -corner $corner -path_delay $side -sort_by_slack -group_path_count 1]
    if {![llength $ends]} {
        return none
    }
    return [format %.1f [expr {[[lindex $ends 0] slack] * 1e12}]]
}

proc report_corner_slack {title} {
    puts "timing $title: setup WC [corner_slack WC max] ps, hold WC [corner_slack WC min] ps, hold TT [corner_slack TT min] ps, hold BC [corner_slack BC min] ps"
    report_tns -max
    report_tns -min
}

proc route_markers {report} {
    if {![file exists $report]} {
        return 0
    }
    set file [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    return $count
}

# The V1 via that the detailed route adds to the technology is in no LEF, so it is written to one for
# the tools that read LEF files.
proc write_via_lef {path} {
    set tech [ord::get_db_tech]
    set dbu [$tech getDbUnitsPerMicron]
    set via [$tech findVia VIA12_LINE_END]
    set stream [open $path w]
    puts $stream "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
    if {$via ne "NULL"} {
        puts $stream "VIA [$via getName] DEFAULT"
        foreach box [$via getBoxes] {
            puts $stream "  LAYER [[$box getTechLayer] getName] ;"
            puts $stream [format "    RECT %.4f %.4f %.4f %.4f ;" [expr {double([$box xMin]) / $dbu}] \
                [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
        puts $stream "END [$via getName]\n"
    }
    puts $stream "END LIBRARY"
    close $stream
}
