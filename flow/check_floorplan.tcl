source flow/settings.tcl
source flow/scan_procs.tcl

read_db $::env(LCE_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set failures 0

proc verdict {ok what} {
    global failures
    if {$ok} {
        puts "pass  $what"
    } else {
        puts "FAIL  $what"
        incr failures
    }
}

proc um {value} {
    global dbu
    return [format %.3f [expr {$value / double($dbu)}]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box {object} {
    return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}

# Spoiled copies: each must fail the check.
if {[info exists ::env(LCE_SPOIL)]} {
    set spoil $::env(LCE_SPOIL)
    puts "spoiling the design: $spoil"
    switch -- $spoil {
        orientation {
            set macro [$block findInst u_staging.u_bank0_lane0.u_macro]
            $macro setPlacementStatus PLACED
            $macro setOrient R90
            $macro setPlacementStatus FIRM
        }
        pin {
            set bpin [lindex [[$block findBTerm dma_desc_valid] getBPins] 0]
            set pin_box [lindex [$bpin getBoxes] 0]
            set layer [$pin_box getTechLayer]
            odb::dbBox_destroy $pin_box
            odb::dbBox_create $bpin $layer 50000 0 50024 400
        }
        keepout {
            set macro [$block findInst u_commit.u_bitmap0.u_macro]
            foreach inst [$block getInsts] {
                if {[string match NAND2* [[$inst getMaster] getName]]} {
                    $inst setLocation [expr {[[$macro getBBox] xMax] + 500}] [[$macro getBBox] yMin]
                    break
                }
            }
        }
        chain {
            set count 0
            foreach inst [$block getInsts] {
                if {[is_scan_flop $inst] && [incr count] == 100} {
                    [$inst findITerm SI] disconnect
                    break
                }
            }
        }
        spare {
            foreach inst [$block getInsts] {
                if {[string match spare_0_* [$inst getName]]} {
                    $inst setDoNotTouch 0
                    odb::dbInst_destroy $inst
                }
            }
        }
        layers {
            $block setMaxRoutingLayer 9
        }
        default {
            error "unknown spoil $spoil"
        }
    }
}

# outline
set corners [[$block getDieAreaPolygon] getPoints]
set xs {}
set ys {}
for {set index 0} {$index < [$corners size]} {incr index} {
    lappend xs [[$corners get $index] getX]
    lappend ys [[$corners get $index] getY]
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]
set width [lindex $xs end]
set height [lindex $ys end]
set notch_x [lindex $xs 1]
set notch_y [lindex $ys 1]
set notch [list $notch_x $notch_y $width $height]
verdict [expr {[$corners size] == 6 || ([$corners size] == 7 && [llength $xs] == 3)}] \
    "outline is an L of six vertices, [um $width] by [um $height] um"
verdict [expr {abs(($width - $notch_x) - $width / 3.0) < 0.06 * $dbu && abs(($height - $notch_y) - 2.0 * $height / 5.0) < 0.3 * $dbu}] \
    "notch is a third of the width by two fifths of the height ([um [expr {$width - $notch_x}]] by [um [expr {$height - $notch_y}]] um)"

# macros
set macros {}
set macro_area 0
set ok_orient 1
set ok_grid 1
set ok_halo 1
set ok_fixed 1
set grid [$tech getManufacturingGrid]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    if {[$inst getOrient] ni {R0 MY}} {
        puts "      [$inst getName] is [$inst getOrient]"
        set ok_orient 0
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        set ok_grid 0
    }
    set halo [$inst getHalo]
    if {$halo eq "NULL" || [$halo xMin] < $macro_halo * $dbu - 1} {
        set ok_halo 0
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
        set ok_fixed 0
    }
}
verdict [expr {[llength $macros] >= 15}] "[llength $macros] macros placed"
verdict $ok_orient "macros are R0 or MY"
verdict $ok_grid "macros lie on the manufacturing grid"
verdict $ok_halo "every macro has a halo of $macro_halo um"
verdict $ok_fixed "macros are fixed"

set ok_apart 1
foreach a $macros {
    if {[overlaps [box [$a getBBox]] $notch]} {
        set ok_apart 0
    }
    foreach b $macros {
        if {$a ne $b && [overlaps [box [$a getBBox]] [box [$b getBBox]]]} {
            set ok_apart 0
        }
    }
}
verdict $ok_apart "macros overlap neither each other nor the notch"

# keep-outs
set keepouts [list $notch]
foreach inst $macros {
    set halo [$inst getHalo]
    lassign [box [$inst getBBox]] x0 y0 x1 y1
    if {$halo ne "NULL"} {
        lappend keepouts [list [expr {$x0 - [$halo xMin]}] [expr {$y0 - [$halo yMin]}] [expr {$x1 + [$halo xMax]}] [expr {$y1 + [$halo yMax]}]]
    }
}
set intruders 0
set cell_area 0
set unplaced 0
set open_supplies 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set cell [box [$inst getBBox]]
    foreach keepout $keepouts {
        if {[overlaps $cell $keepout]} {
            incr intruders
            puts "      [$inst getName] lies in a keep-out"
            break
        }
    }
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
verdict [expr {$intruders == 0}] "no cell in a halo or in the notch ($intruders found)"
verdict [expr {$unplaced == 0}] "every cell is placed ($unplaced not)"
verdict [expr {$open_supplies == 0}] "every supply pin is connected ($open_supplies open)"

set rows_in_notch 0
set row_area 0
foreach row [$block getRows] {
    if {[overlaps [box [$row getBBox]] $notch]} {
        incr rows_in_notch
    }
    set row_area [expr {$row_area + [[$row getBBox] dx] * [[$row getBBox] dy]}]
}
set notch_blocked 0
foreach blockage [$block getBlockages] {
    if {[box [$blockage getBBox]] eq $notch} {
        set notch_blocked 1
    }
}
verdict [expr {$rows_in_notch == 0 && $notch_blocked}] "the notch has no rows and a placement blockage"

# Rows are cut around the halos, so their area is the area outside macros, halos and notch.
set utilization [expr {double($cell_area) / $row_area}]
verdict [expr {abs($utilization - $target_utilization) <= 0.03}] \
    [format "utilization %.1f%% of %.0f um2 outside macros, halos and notch (target %.0f%%)" \
        [expr {100 * $utilization}] [expr {$row_area / double($dbu * $dbu)}] [expr {100 * $target_utilization}]]

# pin sides
proc pin_side {bterm} {
    global width height notch_x notch_y
    set sides {}
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
            lassign [box $pin_box] x0 y0 x1 y1
            if {$x0 == 0} {
                lappend sides west
            } elseif {$y0 == 0} {
                lappend sides south
            } elseif {$x1 == $notch_x && $y0 >= $notch_y} {
                lappend sides notch_west
            } elseif {$y1 == $notch_y && $x0 >= $notch_x} {
                lappend sides notch_south
            } else {
                lappend sides elsewhere
            }
        }
    }
    return [lsort -unique $sides]
}
set misplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    switch -glob -- $name {
        dma_* - host_* { set allowed {west} }
        xport_wr_* { set allowed {notch_west} }
        xport_pay_* { set allowed {notch_west notch_south} }
        xport_cpl_* { set allowed {notch_south} }
        default { set allowed {south} }
    }
    set sides [pin_side $bterm]
    if {[llength $sides] != 1 || [lindex $sides 0] ni $allowed} {
        puts "      $name is on {$sides}, expected one of {$allowed}"
        incr misplaced
    }
}
verdict [expr {$misplaced == 0}] "every pin lies on its interface's edge ($misplaced misplaced)"

# routing layers
set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
verdict [expr {$lowest eq "M2" && $highest eq "M7"}] "signals route on $lowest to $highest (M2 to M7)"
set grid_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                dict set grid_layers [[$wire getTechLayer] getName] 1
            }
        }
    }
}
verdict [expr {[dict exists $grid_layers M1] && [dict exists $grid_layers M8] && [dict exists $grid_layers M9]}] \
    "grid on M1, M8 and M9 ([lsort [dict keys $grid_layers]])"

# chains
set domains [scan_domains $block]
set plain_flops 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        incr plain_flops
    }
}
verdict [expr {$plain_flops == 0}] "every flop is a scan flop ($plain_flops plain)"

proc next_in_chain {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return [list flop [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                set found [next_in_chain $output]
                if {[lindex $found 0] ne "none"} {
                    return $found
                }
            }
        }
    }
    return {none {}}
}

set chained {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set expected [expr {$chain == $management_chain ? "mgmt_clk" : "clk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set clocks {}
    set end ""
    set last NULL
    while {$net ne "NULL" && $length <= [dict size $domains]} {
        lassign [next_in_chain $net] kind next
        if {$kind eq "flop"} {
            dict set clocks [dict get $domains [$next getName]] 1
            dict set chained [$next getName] 1
            set last $next
            set net [[$next findITerm QN] getNet]
            incr length
        } else {
            set end $next
            break
        }
    }
    set ends_on_sync [expr {$last ne "NULL" && [is_first_sync_stage $last $domains]}]
    verdict [expr {$end eq "scan_out\[$chain\]" && [dict keys $clocks] eq $expected && !$ends_on_sync}] \
        "chain $chain runs from scan_in\[$chain\] to [expr {$end eq "" ? "nowhere" : $end}] through $length $expected flops[expr {$ends_on_sync ? ", ending on a synchronizer" : ""}] (clocks: [dict keys $clocks])"
}
verdict [expr {[dict size $chained] == [dict size $domains]}] \
    "every scan flop is on a chain ([dict size $chained] of [dict size $domains])"

# spares
set clusters {}
set spare_area 0
foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_([a-z0-9]+?)(_select)?_[0-9]+$} [$inst getName] -> cluster kind select]} continue
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
    set kind [expr {$select ne "" ? "mux_select" : $kind}]
    dict update clusters $cluster entry {
        dict incr entry $kind
        lassign [$inst getLocation] x y
        dict lappend entry points [list $x $y]
    }
}
set incomplete 0
set centers {}
dict for {cluster entry} $clusters {
    foreach {kind count} {nand2 4 nor2 4 inv 4 xor2 4 mux 4 mux_select 4 flop 2} {
        if {![dict exists $entry $kind] || [dict get $entry $kind] != $count} {
            incr incomplete
            puts "      spare_$cluster lacks $kind"
        }
    }
    set points [dict get $entry points]
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    lappend centers [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}
verdict [expr {[dict size $clusters] > 0 && $incomplete == 0}] \
    "[dict size $clusters] spare clusters, each with four NAND2, NOR2, INV, XOR2 and MUX2 and two scan flops"
set share [expr {$cell_area ? double($spare_area) / $cell_area : 1}]
verdict [expr {$share <= $spare_area_limit}] [format "spares are %.2f%% of the cell area" [expr {100 * $share}]]

set reach [expr {$spare_reach * $dbu}]
set step [expr {round(2 * $dbu)}]
set farthest 0
set far_point {}
foreach row [$block getRows] {
    set row_box [$row getBBox]
    set y [$row_box yMin]
    if {($y / round(0.27 * $dbu)) % 8} continue
    for {set x [$row_box xMin]} {$x < [$row_box xMax]} {incr x $step} {
        set best -1
        foreach center $centers {
            set d [expr {abs($x - [lindex $center 0]) + abs($y - [lindex $center 1])}]
            if {$best < 0 || $d < $best} {
                set best $d
            }
        }
        if {$best > $farthest} {
            set farthest $best
            set far_point [list [um $x] [um $y]]
        }
    }
}
verdict [expr {$farthest <= $reach}] \
    "every row point lies within $spare_reach um Manhattan of a spare cluster (farthest [um $farthest] um, at $far_point)"

puts "$failures checks failed"
if {$failures > 0} {
    exit 1
}
