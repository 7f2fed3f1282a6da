source flow/route_procs.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set reports $::env(LCE_REPORTS)

# libraries, the rewired design and the router's V1 rules
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x256} {
    read_lef $platform/lef/$master.lef
}
read_lef $::env(LCE_VIA_LEF)
read_def $::env(LCE_DEF)
source flow/cut_rules.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set changed [open $::env(LCE_NETS)]
set changed_nets [split [string trim [read $changed]] \n]
close $changed
set m1 [$tech findLayer M1]
set m2 [$tech findLayer M2]
set v1 [$tech findLayer V1]

# pins of the changed nets, and the 1 um bins around them where other nets' M2 and V1 shapes are kept
set pins {}
set bins {}
foreach name $changed_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "changed net $name is not in the DEF"
    }
    foreach iterm [$net getITerms] {
        lappend pins $iterm
        set box [[$iterm getInst] getBBox]
        for {set x [expr {([$box xMin] - 200) / 1000}]} {$x <= ([$box xMax] + 200) / 1000} {incr x} {
            for {set y [expr {([$box yMin] - 200) / 1000}]} {$y <= ([$box yMax] + 200) / 1000} {incr y} {
                dict set bins $x,$y 1
            }
        }
    }
}
proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc near_pins {x y} {
    return [dict exists $::bins [expr {$x / 1000}],[expr {$y / 1000}]]
}

# via shapes by layer, relative to the via's origin
set via_shapes {}
proc via_boxes {name layer} {
    global via_shapes tech block
    if {![dict exists $via_shapes $name]} {
        set via [$tech findVia $name]
        if {$via eq "NULL"} {
            set via [$block findVia $name]
        }
        set boxes {}
        foreach box [$via getBoxes] {
            dict lappend boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        dict set via_shapes $name $boxes
    }
    if {![dict exists $via_shapes $name $layer]} {
        return {}
    }
    return [dict get $via_shapes $name $layer]
}

# M2 shapes and V1 cuts of other nets near the pins, as {net x1 y1 x2 y2}
set m2_shapes {}
set v1_cuts {}
proc add_via_shapes {net name x y} {
    foreach box [via_boxes $name M2] {
        lassign $box x1 y1 x2 y2
        lappend ::m2_shapes [list $net [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
    foreach box [via_boxes $name V1] {
        lassign $box x1 y1 x2 y2
        lappend ::v1_cuts [list $net [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
}

# held nets
# Every net that keeps its wiring becomes a special net whose shapes are special wires. The router
# then takes them as fixed shapes and neither rips up nor moves them.
set layers {}
foreach layer [$tech getLayers] {
    dict set layers [$layer getName] $layer
}
set held [open $::env(LCE_HELD)]
set held_count 0
while {[gets $held line] >= 0} {
    set fields [split $line " "]
    switch [lindex $fields 0] {
        net {
            set net [$block findNet [lindex $fields 1]]
            if {$net eq "NULL"} {
                error "held net [lindex $fields 1] is not in the DEF"
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            $net setSpecial
            set swire [odb::dbSWire_create $net ROUTED]
            incr held_count
        }
        rect {
            lassign $fields kind layer x1 y1 x2 y2
            odb::dbSBox_create $swire [dict get $layers $layer] $x1 $y1 $x2 $y2 NONE
            if {$layer eq "M2" && [near_pins $x1 $y1]} {
                lappend m2_shapes [list [$net getName] $x1 $y1 $x2 $y2]
            }
        }
        via {
            lassign $fields kind name x y
            if {[near_pins $x $y]} {
                add_via_shapes [$net getName] $name $x $y
            }
            set via [$tech findVia $name]
            if {$via eq "NULL"} {
                set via [$block findVia $name]
            }
            if {$via eq "NULL"} {
                error "via $name is not defined"
            }
            odb::dbSBox_create $swire $via $x $y NONE
        }
    }
}
close $held
puts "held nets: $held_count"

# changed nets lose their wiring
foreach name $changed_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# pin vias
# Every pin of the changed nets is reached through a V1 via whose M1 pad leaves M1 as the start database has it: the
# via that the route put on the pin, or a new one whose pad lies within the pin. The pin leaves its net here, and the
# M2 pad of its via takes its place as a block pin, so the router joins it on M2 and adds no V1 itself.
proc pad_within {iterm name x y} {
    foreach box [via_boxes $name M1] {
        lassign $box x1 y1 x2 y2
        set inside 0
        foreach shape [$iterm getGeometries] {
            lassign $shape layer pin
            if {$layer eq $::m1 && $x + $x1 >= [$pin xMin] && $x + $x2 <= [$pin xMax]
                    && $y + $y1 >= [$pin yMin] && $y + $y2 <= [$pin yMax]} {
                set inside 1
            }
        }
        if {!$inside} {
            return 0
        }
    }
    return 1
}

# M2 pin and obstruction shapes of the cells near the pins
set cell_shapes {}
set m2_obstructions {}
foreach inst [$block getInsts] {
    lassign [location $inst] x y
    if {![near_pins $x $y]} continue
    set master [$inst getMaster]
    if {![dict exists $m2_obstructions [$master getName]]} {
        set boxes {}
        foreach box [$master getObstructions] {
            if {[$box getTechLayer] eq $m2} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set m2_obstructions [$master getName] $boxes
    }
    lassign [$inst getLocation] origin_x origin_y
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    foreach box [dict get $m2_obstructions [$master getName]] {
        lassign $box x1 y1 x2 y2
        if {$orient in {MY R180}} {
            lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
        }
        if {$orient in {MX R180}} {
            lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
        }
        lappend cell_shapes [list "" [expr {$origin_x + $x1}] [expr {$origin_y + $y1}] [expr {$origin_x + $x2}] [expr {$origin_y + $y2}]]
    }
    foreach iterm [$inst getITerms] {
        set owner [expr {[$iterm getNet] eq "NULL" ? [$iterm getName] : [[$iterm getNet] getName]}]
        foreach shape [$iterm getGeometries] {
            lassign $shape layer box
            if {$layer eq $m2} {
                lappend cell_shapes [list $owner [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

# the least clearance of a via at (x, y) to the M2 shapes and V1 cuts of other nets, negative where it
# breaks the side spacing (18 nm), the end-to-end spacing (31 nm) or the cut spacing (18 nm)
proc clearance {net name x y {cells 0}} {
    set worst 1000
    set shapes [expr {$cells ? [concat $::m2_shapes $::cell_shapes] : $::m2_shapes}]
    foreach box [via_boxes $name M2] {
        lassign $box px1 py1 px2 py2
        foreach shape $shapes {
            lassign $shape other qx1 qy1 qx2 qy2
            if {$other eq $net} continue
            set dx [expr {max(0, max($x + $px1, $qx1) - min($x + $px2, $qx2))}]
            set dy [expr {max(0, max($y + $py1, $qy1) - min($y + $py2, $qy2))}]
            if {$dx == 0 && $dy == 0} {
                set margin -1000
            } elseif {$dy == 0} {
                set margin [expr {$dx - 36}]
            } elseif {$dx == 0} {
                set margin [expr {$dy - 18}]
            } else {
                set margin [expr {round(sqrt($dx * $dx + $dy * $dy)) - 18}]
            }
            set worst [expr {min($worst, $margin)}]
        }
    }
    foreach box [via_boxes $name V1] {
        lassign $box px1 py1 px2 py2
        foreach cut $::v1_cuts {
            lassign $cut other qx1 qy1 qx2 qy2
            if {$other eq $net} continue
            set dx [expr {max(0, max($x + $px1, $qx1) - min($x + $px2, $qx2))}]
            set dy [expr {max(0, max($y + $py1, $qy1) - min($y + $py2, $qy2))}]
            set worst [expr {min($worst, round(sqrt($dx * $dx + $dy * $dy)) - 18)}]
        }
    }
    return $worst
}

# vias of the route on the pins, with the net each pin now belongs to
set pin_vias {}
set stubs [open $::env(LCE_STUBS)]
while {[gets $stubs line] >= 0} {
    lassign [split $line " "] kind name x y
    set found {}
    foreach iterm $pins {
        foreach shape [$iterm getGeometries] {
            lassign $shape layer box
            if {$layer eq $m1 && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                lappend found $iterm
                break
            }
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] pins of the changed nets lie under the via at ($x, $y)"
    }
    set iterm [lindex $found 0]
    dict lappend pin_vias [$iterm getName] [list $name $x $y [pad_within $iterm $name $x $y]]
    add_via_shapes [[$iterm getNet] getName] $name $x $y
}
close $stubs

# A via of the route too close to a via of another net now is dropped where its pad lies within the pin.
foreach iterm $pins {
    if {![dict exists $pin_vias [$iterm getName]]} continue
    set net [[$iterm getNet] getName]
    set staying {}
    foreach item [dict get $pin_vias [$iterm getName]] {
        lassign $item name x y within
        if {$within && [clearance $net $name $x $y] < 0} {
            puts "pin [$iterm getName]: the old via at ($x, $y) goes, its pad lies within the pin"
            continue
        }
        lappend staying $item
    }
    dict set pin_vias [$iterm getName] $staying
}

# pad patches
# A kept pin via whose M2 pad an earlier round found in a corner-spacing or minimum-area marker gets back
# the M2 segment that the start database's wire of that pin had over it: there that wire covered the pad,
# and the scratch router cannot mend a spacing between the pad and a held wire, nor a pad left too small,
# since the pad is fixed here.
# A segment that would touch another net's M2 shape is left out.
set pad_patches {}
if {[info exists ::env(LCE_PAD_PATCHES)] && $::env(LCE_PAD_PATCHES) ne "" && [file exists $::env(LCE_PAD_PATCHES)]
        && [file size $::env(LCE_PAD_PATCHES)] > 0} {
    set wanted {}
    set stream [open $::env(LCE_PAD_PATCHES)]
    while {[gets $stream line] >= 0} {
        if {[string trim $line] eq ""} continue
        lassign [split [string trim $line] " "] x y
        dict set wanted "$x $y" 1
    }
    close $stream
    if {![info exists ::env(LCE_PAD_SEGMENTS)] || ![file exists $::env(LCE_PAD_SEGMENTS)]} {
        error "pad patches are asked for without the start database's segments"
    }
    set segments {}
    set stream [open $::env(LCE_PAD_SEGMENTS)]
    while {[gets $stream line] >= 0} {
        lassign [split $line " "] kind owner x y x1 y1 x2 y2
        if {$kind ne "segment"} {
            error "unread line in $::env(LCE_PAD_SEGMENTS): $line"
        }
        dict lappend segments "$x $y" [list $x1 $y1 $x2 $y2]
    }
    close $stream
    foreach iterm $pins {
        if {![dict exists $pin_vias [$iterm getName]]} continue
        set net [[$iterm getNet] getName]
        foreach item [dict get $pin_vias [$iterm getName]] {
            lassign $item name x y
            if {![dict exists $wanted "$x $y"]} continue
            if {![dict exists $segments "$x $y"]} {
                puts "pin [$iterm getName]: the kept via at ($x, $y) has no M2 segment in the start database"
                continue
            }
            foreach box [dict get $segments "$x $y"] {
                lassign $box x1 y1 x2 y2
                set touching ""
                foreach shape [concat $::m2_shapes $::cell_shapes] {
                    lassign $shape other qx1 qy1 qx2 qy2
                    if {$other eq $net} continue
                    if {max($x1, $qx1) <= min($x2, $qx2) && max($y1, $qy1) <= min($y2, $qy2)} {
                        set touching $other
                        break
                    }
                }
                if {$touching ne ""} {
                    puts "pin [$iterm getName]: the start database's M2 segment $box at the via at ($x, $y) touches $touching and is left out"
                    continue
                }
                dict lappend pad_patches "$x $y" [list [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 - $x}] [expr {$y2 - $y}]]
                lappend m2_shapes [list $net $x1 $y1 $x2 $y2]
                puts "pin [$iterm getName]: the kept via at ($x, $y) gets the start database's M2 segment $box"
            }
        }
    }
}

# new vias where a pin has none left, on an M2 track and within an upright part of the pin
# A pin with an M2 shape of its own is left to the router, which takes it on M2.
set tracks [[$block findTrackGrid $m2] getGridY]
foreach iterm $pins {
    if {[dict exists $pin_vias [$iterm getName]] && [llength [dict get $pin_vias [$iterm getName]]]} continue
    set net [[$iterm getNet] getName]
    set best {}
    set best_clearance -1
    set on_m2 0
    foreach shape [$iterm getGeometries] {
        if {[lindex $shape 0] eq $m2} {
            set on_m2 1
        }
    }
    if {$on_m2} continue
    foreach shape [$iterm getGeometries] {
        lassign $shape layer box
        if {$layer ne $m1 || [$box xMax] - [$box xMin] != 18} continue
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        foreach y $tracks {
            if {$y < [$box yMin] + 14 || $y > [$box yMax] - 14} continue
            set margin [clearance $net VIA12 $x $y 1]
            if {$margin > $best_clearance} {
                set best [list VIA12 $x $y 1]
                set best_clearance $margin
            }
        }
    }

    # off the tracks, in steps of 3 nm, where no track serves
    if {$best eq {}} {
        foreach shape [$iterm getGeometries] {
            lassign $shape layer box
            if {$layer ne $m1 || [$box xMax] - [$box xMin] != 18} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            for {set y [expr {[$box yMin] + 14}]} {$y <= [$box yMax] - 14} {incr y 3} {
                set margin [clearance $net VIA12 $x $y 1]
                if {$margin > $best_clearance} {
                    set best [list VIA12 $x $y 1]
                    set best_clearance $margin
                }
            }
        }
    }
    if {$best eq {}} {
        puts "pin [$iterm getName]: no via fits within the pin, the router reaches it"
        continue
    }
    dict set pin_vias [$iterm getName] [list $best]
    add_via_shapes $net {*}[lrange $best 0 2]
    puts "pin [$iterm getName]: new via at ([lindex $best 1], [lindex $best 2]), clearance $best_clearance nm"
}

# block pins on the via pads
# A pad that stays alone on a net that lost its loads gets M2 up to the minimum area (666 nm2, 37 nm of
# an 18 nm wire), on the side with more room.
set pin_count {}
foreach iterm $pins {
    set count [expr {[dict exists $pin_vias [$iterm getName]] ? [llength [dict get $pin_vias [$iterm getName]]] : 1}]
    dict incr pin_count [[$iterm getNet] getName] $count
}
set kept [open $::env(LCE_KEPT) w]
set pads [open $::env(LCE_PADS) w]
set count 0
foreach iterm $pins {
    if {![dict exists $pin_vias [$iterm getName]] || ![llength [dict get $pin_vias [$iterm getName]]]} continue
    set net [$iterm getNet]
    $iterm disconnect
    foreach item [dict get $pin_vias [$iterm getName]] {
        lassign $item name x y
        set boxes [via_boxes $name M2]
        set patch {}
        if {[dict get $pin_count [$net getName]] == 1} {
            lassign [lindex $boxes 0] x1 y1 x2 y2
            set extra [expr {max(0, 37 - ($x2 - $x1))}]
            set left [list [expr {$x1 - $extra}] $y1 $x1 $y2]
            set right [list $x2 $y1 [expr {$x2 + $extra}] $y2]
            set box [expr {[clearance [$net getName] $name [expr {$x - $extra}] $y 1] >= [clearance [$net getName] $name [expr {$x + $extra}] $y 1] ? $left : $right}]
            lappend boxes $box
            lappend patch r {*}$box
        }
        foreach box [via_boxes $name M2] {
            lassign $box x1 y1 x2 y2
            puts $pads "pad [$net getName] $name $x $y [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]"
        }
        # A segment centred on the via goes back as wire from the via to its ends, so that extraction
        # joins it to the net (run R33: as a rectangle it left the net open between route and via); any
        # other patch is a rectangle.
        if {[dict exists $pad_patches "$x $y"]} {
            foreach box [dict get $pad_patches "$x $y"] {
                lappend boxes $box
                lassign $box x1 y1 x2 y2
                if {$x2 - $x1 > $y2 - $y1 && $y1 + $y2 == 0 && $x1 <= 0 && $x2 >= 0} {
                    set half [expr {($y2 - $y1) / 2}]
                    foreach end [list [expr {$x1 + $half}] [expr {$x2 - $half}]] {
                        if {$end != 0} {
                            lappend patch w [expr {$x + $end}] $y
                        }
                    }
                } elseif {$y2 - $y1 > $x2 - $x1 && $x1 + $x2 == 0 && $y1 <= 0 && $y2 >= 0} {
                    set half [expr {($x2 - $x1) / 2}]
                    foreach end [list [expr {$y1 + $half}] [expr {$y2 - $half}]] {
                        if {$end != 0} {
                            lappend patch w $x [expr {$y + $end}]
                        }
                    }
                } else {
                    lappend patch r {*}$box
                }
            }
        }
        puts $kept [string trim "[$net getName] $name $x $y $patch"]
        set term [odb::dbBTerm_create $net pin_via_$count]
        $term setSigType SIGNAL
        $term setIoType INOUT
        set pin [odb::dbBPin_create $term]
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            odb::dbBox_create $pin $m2 [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
        }
        $pin setPlacementStatus FIRM
        incr count
    }
}
close $kept
close $pads
puts "pin vias: $count"

# Routing blockages of earlier rounds, one per line as layer x1 y1 x2 y2 (database units), around the
# places where a round's result broke a rule against a held net that the router here does not check.
set blockages 0
if {[info exists ::env(LCE_BLOCKAGES)] && [file exists $::env(LCE_BLOCKAGES)]} {
    set stream [open $::env(LCE_BLOCKAGES)]
    while {[gets $stream line] >= 0} {
        if {[string trim $line] eq ""} continue
        lassign [split [string trim $line] " "] layer x1 y1 x2 y2
        odb::dbObstruction_create $block [dict get $layers $layer] $x1 $y1 $x2 $y2
        incr blockages
    }
    close $stream
}
puts "routing blockages: $blockages"

set_routing_layers -signal M2-M7 -clock M4-M7
global_route -verbose

# detailed route
# The kept vias stand in as M2 pin boxes here, so a marker at one of them is judged again on the spliced
# database, with its real via.
detailed_route -droute_end_iter 20 -output_drc $reports/route_nets_drc.rpt -verbose 1
puts "router markers [route_markers $reports/route_nets_drc.rpt]"

write_def $::env(LCE_ROUTED_DEF)
