source flow/views_procs.tcl

set views $::env(LCE_VIEWS)
set name $::env(LCE_NAME)
set failures 0

# clock-to-output of each output pin, the first entry of its rising-edge cell_rise table
proc clock_to_output {file} {
    set delays [dict create]
    set stream [open $file]
    set pin ""
    set type ""
    set table ""
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set type ""
        } elseif {[regexp {^\s*timing_type\s*:\s*(\S+);} $line -> type]} {
        } elseif {[regexp {^\s*(\w+)\(\w+\)\s*\{} $line -> table]} {
        } elseif {$type eq "rising_edge" && $table eq "cell_rise" && [regexp {^\s*values\("\s*([-0-9.eE+]+)} $line -> value]} {
            if {[dict exists $delays $pin]} {
                error "$file: $pin has two rising-edge arcs"
            }
            dict set delays $pin $value
            set table ""
        }
    }
    close $stream
    return $delays
}

# each corner's model from its own corner
# A model written with several corners loaded carries the slow clock-to-output at the fast corner too,
# which hides hold misses at the next level, so each output must be faster at TT than at SS and at FF than at TT.
foreach process {ss tt ff} {
    set delays($process) [clock_to_output $views/lib/${name}_$process.lib]
    puts "$process: [dict size $delays($process)] outputs with a clock-to-output arc"
}
if {[dict size $delays(ss)] == 0} {
    fail "the SS model has no clock-to-output arc"
}
foreach process {tt ff} {
    if {[lsort [dict keys $delays($process)]] ne [lsort [dict keys $delays(ss)]]} {
        fail "the [string toupper $process] model times other outputs than the SS model"
    }
}
set out_of_order 0
set smallest_step 1e30
foreach pin [dict keys $delays(ss)] {
    if {![dict exists $delays(tt) $pin] || ![dict exists $delays(ff) $pin]} continue
    set slow [dict get $delays(ss) $pin]
    set typical [dict get $delays(tt) $pin]
    set fast [dict get $delays(ff) $pin]
    if {!($fast < $typical && $typical < $slow)} {
        incr out_of_order
        if {$out_of_order <= 5} {
            puts "out of order: $pin SS $slow TT $typical FF $fast ps"
        }
    }
    set smallest_step [expr {min($smallest_step, $slow - $typical, $typical - $fast)}]
}
if {$out_of_order} {
    fail "$out_of_order outputs are not faster at TT than at SS and at FF than at TT"
}

if {$failures} {
    exit 1
}
puts "PASS clock-to-output of [dict size $delays(ss)] outputs falls from SS to TT to FF (smallest step [format %.1f $smallest_step] ps)"
