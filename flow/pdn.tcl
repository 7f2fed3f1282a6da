source flow/open.tcl
source flow/settings.tcl

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, fed at its M9 pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch -offset $strap_offset

# one cut a level, so that each stack blocks few M2 to M7 tracks
# With four cuts a level its pads were 0.4 um wide, and the router left shorts against them (run R11).
add_pdn_connect -grid core -layers {M1 M9} -cut_pitch [list $stack_cut_pitch $stack_cut_pitch] -max_columns 1

# macros, joined from their M4 pins
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch [list $stack_cut_pitch $stack_cut_pitch]

pdngen

# M8 mesh across the M9 straps
# pdngen stops (PDN-0179) when M8 straps share a grid with the rails' via stacks to M9, so the straps are
# drawn here and pdngen only adds their vias to M9. Each strap is centred on a rail of its own net, VDD on the
# odd rails and VSS on the even ones counted from the core's lower edge, and is narrower than the gap to the
# next rails' stacks. Straps cross the macros as well, or each channel between macro columns would be fed
# only by the bumps above it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set rail_step [expr {round($rail_pitch * $dbu)}]
set half_width [expr {round($m8_width * $dbu / 2.0)}]
set clearance [expr {round($m8_clearance * $dbu)}]
set margin [expr {round($core_margin * $dbu)}]
set m8 [[[ord::get_db] getTech] findLayer M8]

# vertical edges of the outline
set points {}
set corners [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$corners size]} {incr index} {
    set point [$corners get $index]
    lappend points [list [$point getX] [$point getY]]
}
set edges {}
foreach first $points second [concat [lrange $points 1 end] [lrange $points 0 0]] {
    lassign $first x0 y0
    lassign $second x1 y1
    if {$x0 == $x1} {
        lappend edges [list $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
    }
}

# the outline's extent along y, less the core margin
proc outline_spans {edges y margin} {
    set crossings {}
    foreach edge $edges {
        lassign $edge x low high
        if {$y >= $low && $y < $high} {
            lappend crossings $x
        }
    }
    set spans {}
    foreach {x0 x1} [lsort -integer $crossings] {
        lappend spans [list [expr {$x0 + $margin}] [expr {$x1 - $margin}]]
    }
    return $spans
}

proc cut_spans {spans x0 x1} {
    set kept {}
    foreach span $spans {
        lassign $span start end
        if {$x1 <= $start || $x0 >= $end} {
            lappend kept $span
            continue
        }
        if {$x0 > $start} {
            lappend kept [list $start $x0]
        }
        if {$x1 < $end} {
            lappend kept [list $x1 $end]
        }
    }
    return $kept
}

# grid shapes that reach M8, by net and by rail
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [$inst getBBox]
    }
}
proc over_macro {macro_boxes x y} {
    foreach box $macro_boxes {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            return 1
        }
    }
    return 0
}
set reaching [dict create]
set stack_shapes [dict create]
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            set bucket [expr {([$box yMin] + [$box yMax]) / 2 / $rail_step}]
            if {[$box isVia]} {
                dict lappend stack_shapes $net,$bucket $box
                set via [$box getBlockVia]
                if {$via eq "NULL" || ![regexp {^via[78]_} [$via getName]]} continue
            } else {
                set layer [[$box getTechLayer] getName]
                if {$layer in {M1 M9}} continue
                dict lappend stack_shapes $net,$bucket $box
                if {$layer ne "M8"} continue
            }
            dict lappend reaching $net,$bucket $box
        }
    }
}

# straps, with the other net's macro stacks that they cross taken out
set rail_count [expr {round($m8_pitch / $rail_pitch)}]
set removed 0
foreach {net other first_rail} [list VDD VSS $m8_first_vdd_rail VSS VDD [expr {$m8_first_vdd_rail + $m8_vss_rail_step}]] {
    set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
    for {set rail $first_rail} {[$core yMin] + $rail * $rail_step < [$core yMax]} {incr rail $rail_count} {
        set y [expr {[$core yMin] + $rail * $rail_step}]
        set low [expr {$y - $half_width - $clearance}]
        set high [expr {$y + $half_width + $clearance}]
        set spans [outline_spans $edges $y $margin]
        set stacks {}
        set bucket [expr {$y / $rail_step}]
        for {set near [expr {$bucket - 3}]} {$near <= $bucket + 3} {incr near} {
            if {![dict exists $reaching $other,$near]} continue
            foreach box [dict get $reaching $other,$near] {
                if {[$box yMax] <= $low || [$box yMin] >= $high} continue
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                if {[over_macro $macro_boxes $x $y]} {
                    lappend stacks [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
                } else {
                    set spans [cut_spans $spans [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
                }
            }
        }
        foreach span $spans {
            lassign $span x0 x1
            if {$x1 > $x0} {
                odb::dbSBox_create $wire $m8 $x0 [expr {$y - $half_width}] $x1 [expr {$y + $half_width}] STRIPE
            }
        }
        # a macro pin row of the other net under the strap loses its stacks there, and keeps those at the
        # rows above and below
        foreach stack $stacks {
            lassign $stack x0 x1 y0 y1
            for {set near [expr {$bucket - 3}]} {$near <= $bucket + 3} {incr near} {
                if {![dict exists $stack_shapes $other,$near]} continue
                set kept {}
                foreach box [dict get $stack_shapes $other,$near] {
                    if {[$box xMin] >= $x0 && [$box xMax] <= $x1
                        && [$box yMax] > $y0 - $clearance && [$box yMin] < $y1 + $clearance} {
                        odb::dbSBox_destroy $box
                        incr removed
                    } else {
                        lappend kept $box
                    }
                }
                dict set stack_shapes $other,$near $kept
            }
        }
    }
}
puts "macro stack shapes removed under M8 straps: $removed"

pdngen -reset
define_pdn_grid -name mesh -existing
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch [list $stack_cut_pitch $stack_cut_pitch]
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(LCE_OUTPUT)
