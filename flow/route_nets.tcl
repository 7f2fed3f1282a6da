source flow/route_procs.tcl

read_db $::env(LCE_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set output $::env(LCE_OUTPUT)
set reports $::env(LCE_REPORTS)
set work [file rootname $output]_scratch
file mkdir $reports $work

# The route runs in a scratch session from the DEF, because the router rips up and moves every regular
# net it sees and reading the database there crashed. Only the new wiring of the changed nets comes back.
write_def $work/rewired.def
set blockages [expr {[info exists ::env(LCE_BLOCKAGES)] ? $::env(LCE_BLOCKAGES) : ""}]
# pad patches of the metal-only respin (flow/route_repair.tcl): the kept pin vias that get their start
# database's M2 segment back, and those segments
set pad_patches [expr {[info exists ::env(LCE_PAD_PATCHES)] ? $::env(LCE_PAD_PATCHES) : ""}]
set pad_segments [expr {[info exists ::env(LCE_PAD_SEGMENTS)] ? $::env(LCE_PAD_SEGMENTS) : ""}]

write_via_lef $work/route_vias.lef
set python $::env(PYTHON_EXE)
exec $python flow/route_def_wires.py held $work/rewired.def $::env(LCE_NETS) \
    $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $work/held.txt $work/stubs.txt $work/segments.txt >@ stdout 2>@ stderr
exec env LCE_DEF=$work/rewired.def LCE_VIA_LEF=$work/route_vias.lef LCE_HELD=$work/held.txt LCE_STUBS=$work/stubs.txt LCE_KEPT=$work/kept.txt LCE_NETS=$::env(LCE_NETS) \
    LCE_ROUTED_DEF=$work/routed.def LCE_REPORTS=$reports LCE_BLOCKAGES=$blockages LCE_PADS=$work/pads.txt \
    LCE_PAD_PATCHES=$pad_patches LCE_PAD_SEGMENTS=$pad_segments \
    openroad -threads [ord::thread_count] -no_init -no_splash -exit flow/route_scratch.tcl >@ stdout 2>@ stderr
exec $python flow/route_def_wires.py routed $work/routed.def $::env(LCE_NETS) $work/routed.txt >@ stdout 2>@ stderr

# splice of the new wiring, with the pin vias that stayed
set steps {}
set current {}
set stream [open $work/routed.txt]
while {[gets $stream line] >= 0} {
    set fields [split $line " "]
    if {[lindex $fields 0] eq "net"} {
        set current [lindex $fields 1]
        dict set steps $current [list [list rule [lindex $fields 2]]]
    } else {
        dict lappend steps $current $fields
    }
}
close $stream
set stream [open $work/kept.txt]
while {[gets $stream line] >= 0} {
    set patch [lassign [split $line " "] name via x y]
    if {![dict exists $steps $name]} {
        dict set steps $name [list [list rule -]]
    }
    dict lappend steps $name [list path M1 rule] [list point $x $y] [list via $via]
    # patches on the via's M2 pad: rectangles (r, relative to the via) and wires from the via (w, to a point)
    set wires {}
    while {[llength $patch]} {
        set patch [lassign $patch kind]
        switch $kind {
            r {
                set patch [lassign $patch x1 y1 x2 y2]
                dict lappend steps $name [list rect $x1 $y1 $x2 $y2]
            }
            w {
                set patch [lassign $patch end_x end_y]
                lappend wires [list path M2 rule] [list point $x $y] [list point $end_x $end_y]
            }
            default {
                error "unread patch of net $name in $work/kept.txt: $kind"
            }
        }
    }
    foreach step $wires {
        dict lappend steps $name $step
    }
}
close $stream

set encoder [odb::dbWireEncoder]
set spliced 0
dict for {name net_steps} $steps {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "net $name is not in the database"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set rule [lindex $net_steps 0 1]
    set rule [expr {$rule eq "-" ? "NULL" : [$block findNonDefaultRule $rule]}]
    if {[llength $net_steps] == 1} continue
    $encoder begin [odb::dbWire_create $net]
    foreach fields [lrange $net_steps 1 end] {
        switch [lindex $fields 0] {
            path {
                set layer [$tech findLayer [lindex $fields 1]]
                if {$rule ne "NULL" && [lindex $fields 2] ne "taper"} {
                    $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
                } else {
                    $encoder newPath $layer ROUTED
                }
            }
            point {
                $encoder addPoint {*}[lrange $fields 1 end]
            }
            via {
                set via_name [lindex $fields 1]
                if {[set via [$tech findVia $via_name]] ne "NULL"} {
                    $encoder addTechVia $via
                } elseif {[set via [$block findVia $via_name]] ne "NULL"} {
                    $encoder addVia $via
                } else {
                    error "via $via_name of net $name is not in the database"
                }
            }
            rect {
                $encoder addRect {*}[lrange $fields 1 end]
            }
        }
    }
    $encoder end
    incr spliced
}
puts "spliced nets: $spliced"

# every changed net with a driver and a load is routed
set changed [open $::env(LCE_NETS)]
foreach name [split [string trim [read $changed]] \n] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        error "net $name is left unrouted"
    }
}
close $changed

write_db $output
