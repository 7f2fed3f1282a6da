# Pin table of a routed database for the integration notes: the signal pins of each edge, grouped by
# interface in the order they run along the edge, with their layer, span and pitch.
# Usage: LCE_INPUT=db openroad -no_init -no_splash -exit flow/pin_table.tcl
read_db $::env(LCE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

# the outline's edges: the die's own and the notch's west and south sides
proc interface {name} {
    foreach prefix {host_cpl dma_pay dma_desc xport_wr xport_pay xport_cpl reg mgmt scan} {
        if {[string match ${prefix}_* $name]} {return $prefix}
    }
    return $name
}

set rows {}
foreach bterm [$block getBTerms] {
    set type [[$bterm getNet] getSigType]
    if {$type in {POWER GROUND}} continue
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {error "[$bterm getName] has [llength $bpins] pins"}
    set boxes [[lindex $bpins 0] getBoxes]
    if {[llength $boxes] != 1} {error "[$bterm getName] has [llength $boxes] shapes"}
    set box [lindex $boxes 0]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    set cx [expr {($x0 + $x1) / 2}]
    set cy [expr {($y0 + $y1) / 2}]
    # the edge is the side of the shape that touches the outline: the shape's long side is its depth
    if {$x1 - $x0 > $y1 - $y0} {
        set axis x
        set edge [format "x = %.3f" [expr {abs($x0) < 1e-6 ? 0.0 : $x1}]]
        set along $cy
    } else {
        set axis y
        set edge [format "y = %.3f" [expr {abs($y0) < 1e-6 ? 0.0 : $y1}]]
        set along $cx
    }
    lappend rows [list $edge $along [$bterm getName] [[$box getTechLayer] getName] \
        [format "%.3f x %.3f" [expr {$x1 - $x0}] [expr {$y1 - $y0}]]]
}

set total 0
puts [format "%-12s %-10s %5s %-5s %-22s %-9s %s" edge interface pins layer "span (um)" "pitch" "first .. last"]
foreach edge [lsort -unique [lmap row $rows {lindex $row 0}]] {
    set pins [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]]
    set groups {}
    foreach pin $pins {
        set key [list [interface [lindex $pin 2]] [lindex $pin 3]]
        if {[llength $groups] && [lindex $groups end 0] eq $key} {
            lset groups end 1 [concat [lindex $groups end 1] [list $pin]]
        } else {
            lappend groups [list $key [list $pin]]
        }
    }
    foreach group $groups {
        lassign $group key members
        set along [lmap pin $members {lindex $pin 1}]
        set steps {}
        for {set i 1} {$i < [llength $along]} {incr i} {
            lappend steps [format %.3f [expr {[lindex $along $i] - [lindex $along [expr {$i - 1}]]}]]
        }
        set pitch [expr {[llength $steps] ? [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]] : "-"}]
        puts [format "%-12s %-10s %5d %-5s %-22s %-9s %s .. %s" $edge [lindex $key 0] [llength $members] \
            [lindex $key 1] [format "%.3f to %.3f" [lindex $along 0] [lindex $along end]] $pitch \
            [lindex $members 0 2] [lindex $members end 2]]
        incr total [llength $members]
    }
}
set shapes [lsort -unique [lmap row $rows {lindex $row 4}]]
puts "signal pins: $total; pin shapes (w x h um): [join $shapes {, }]"
