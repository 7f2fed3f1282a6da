source flow/settings.tcl
read_db $::env(LCE_INPUT)

# macro stacks beside the M8 straps
# A macro stack's M8 pad that reaches into a strap's clearance without lying wholly inside a strap of its
# own net leaves a step or a gap under 40 nm against the strap (M8.L.1 and M8.S.1, run R13). Those stacks
# are taken out, and each pin row keeps its stacks at the other M9 straps. Only supply shapes over the
# macros change, so the signal routing stays as it is.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round($m8_clearance * $dbu)}]
set strap_height [expr {round($m8_width * $dbu)}]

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

# straps and pads, by net
set straps {}
set pads {}
set shapes [dict create]
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] in {M1 M9}} continue
            dict lappend shapes $net $box
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
            set height [expr {[$box yMax] - [$box yMin]}]
            if {$height == $strap_height && [$box getDX] > 10 * $dbu} {
                lappend straps [list $net [$box yMin] [$box yMax]]
            } elseif {[over_macro $macro_boxes [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]} {
                lappend pads [list $net [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
            }
        }
    }
}

set doomed {}
foreach pad $pads {
    lassign $pad net x0 x1 y0 y1
    foreach strap $straps {
        lassign $strap strap_net low high
        if {$y1 <= $low - $clearance || $y0 >= $high + $clearance} continue
        if {$strap_net eq $net && $y0 >= $low && $y1 <= $high} continue
        lappend doomed $pad
        break
    }
}

# every shape of the stack, which lies within 100 nm of its pad, and no strap's own via array
set reach [expr {round(0.1 * $dbu)}]
set victims [dict create]
foreach pad $doomed {
    lassign $pad net x0 x1 y0 y1
    foreach box [dict get $shapes $net] {
        if {[$box xMin] >= $x0 - $clearance && [$box xMax] <= $x1 + $clearance
            && [$box yMin] >= $y0 - $reach && [$box yMax] <= $y1 + $reach} {
            dict set victims $box 1
        }
    }
}
foreach box [dict keys $victims] {
    odb::dbSBox_destroy $box
}
set removed [dict size $victims]
puts "macro stacks beside M8 straps: [llength $doomed] of [llength $pads], $removed shapes removed"

write_db $::env(LCE_OUTPUT)
