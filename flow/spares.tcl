source flow/open.tcl
source flow/settings.tcl
source flow/scan_procs.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# a cluster spreads over about 4 by 1 um and legalization moves it a little, so the grid aims 1.5 um short
set reach [expr {round(($spare_reach - 1.5) * $dbu)}]

# sample points of the rows, 2 um apart both ways
proc row_samples {block step} {
    set samples {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [$box yMin]
        for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
            dict set samples $x,[expr {$y / $step}] [list $x $y]
        }
    }
    return [dict values $samples]
}
set samples [row_samples $block [expr {2 * $dbu}]]

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc nearest {point candidates} {
    set best {}
    set best_distance -1
    foreach candidate $candidates {
        set d [distance $point $candidate]
        if {$best_distance < 0 || $d < $best_distance} {
            set best $candidate
            set best_distance $d
        }
    }
    return [list $best $best_distance]
}

# Staggered grid: rows of clusters 25 um apart, clusters 50 um apart in a row, and alternate rows offset
# by 25 um, so every point lies within 25 um Manhattan of a grid point. A grid point over a macro or the
# notch moves to the nearest row, and one that lands beside a cluster already taken is dropped.
set die [$block getDieArea]
set row_pitch [expr {round($spare_row_pitch * $dbu)}]
set pitch [expr {round($spare_pitch * $dbu)}]
set clusters {}
set row_index 0
for {set y [$die yMin]} {$y <= [$die yMax] + $row_pitch} {incr y $row_pitch} {
    set offset [expr {$row_index % 2 ? $pitch / 2 : 0}]
    for {set x [expr {[$die xMin] + $offset}]} {$x <= [$die xMax] + $pitch} {incr x $pitch} {
        lassign [nearest [list $x $y] $samples] spot moved
        lassign [nearest $spot $clusters] other apart
        if {$apart >= 0 && $apart < $reach / 2} continue
        lappend clusters $spot
    }
    incr row_index
}

# The row point farthest from every cluster gets one of its own, until all are within reach.
set gaps {}
foreach sample $samples {
    lappend gaps [lindex [nearest $sample $clusters] 1]
}
while {1} {
    set farthest -1
    set worst 0
    set index 0
    foreach gap $gaps {
        if {$gap > $worst} {
            set worst $gap
            set farthest $index
        }
        incr index
    }
    if {$worst <= $reach} break
    set spot [lindex $samples $farthest]
    lappend clusters $spot
    set updated {}
    foreach sample $samples gap $gaps {
        lappend updated [expr {min($gap, [distance $sample $spot])}]
    }
    set gaps $updated
}

# cells of a cluster
set flavour L
proc spare_master {name} {
    global db flavour
    return [$db findMaster ${name}_ASAP7_75t_$flavour]
}

set domains [scan_domains $block]
set flops_by_domain {}
dict for {name domain} $domains {
    dict lappend flops_by_domain $domain [$block findInst $name]
}

proc nearest_flop {point flops} {
    set best NULL
    set best_distance -1
    foreach flop $flops {
        set d [distance $point [$flop getLocation]]
        if {$best_distance < 0 || $d < $best_distance} {
            set best $flop
            set best_distance $d
        }
    }
    return $best
}

# The next element of a chain is the one SI pin, or the scan_out port buffer, on a flop's QN net.
proc chain_successor {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
        if {[string match scan_out*_port_buffer [$inst getName]] && [[$iterm getMTerm] getName] eq "A"} {
            return $iterm
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && [llength [$output getBTerms]] > 0 && [string match scan_out* [[lindex [$output getBTerms] 0] getName]]} {
                return $iterm
            }
        }
    }
    error "net [$net getName] continues no scan chain"
}

proc place_cell {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set row_height [expr {round(0.270 * $dbu)}]
set cluster_width [expr {round(4.0 * $dbu)}]
set spare_area 0
set untouchable {}
set report [open $::env(LCE_REPORTS)/spares.txt w]
set index 0
foreach spot $clusters {
    lassign $spot x0 y0
    set prefix spare_$index
    set cells {}

    set tie [odb::dbInst_create $block [spare_master TIELOx1] ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_tie_low]
    [$tie findITerm L] connect $tie_net
    lappend cells $tie

    for {set n 0} {$n < 4} {incr n} {
        foreach {kind inputs} {nand2 {A B} nor2 {A B} inv {A} xor2 {A B}} {
            set master [dict get {nand2 NAND2x1 nor2 NOR2x1 inv INVx1 xor2 XOR2x1} $kind]
            set gate [odb::dbInst_create $block [spare_master $master] ${prefix}_${kind}_$n]
            foreach pin $inputs {
                [$gate findITerm $pin] connect $tie_net
            }
            lappend cells $gate
        }

        # the kit has no MUX2, so a spare multiplexer is an AO22 with an inverter on its select
        set select [odb::dbInst_create $block [spare_master INVx1] ${prefix}_mux_select_$n]
        set mux [odb::dbInst_create $block [spare_master AO22x1] ${prefix}_mux_$n]
        set select_net [odb::dbNet_create $block ${prefix}_mux_${n}_select_n]
        [$select findITerm A] connect $tie_net
        [$select findITerm Y] connect $select_net
        foreach pin {A1 B1 B2} {
            [$mux findITerm $pin] connect $tie_net
        }
        [$mux findITerm A2] connect $select_net
        lappend cells $select $mux
    }

    lappend untouchable {*}$cells

    # Spare flops take the clock of the domain around them and join the chain of the nearest flop of that
    # domain. They stay free of dont_touch, which would stop the clock tree builder.
    set neighbour NULL
    set domain ""
    dict for {name flops} $flops_by_domain {
        set candidate [nearest_flop $spot $flops]
        if {$neighbour eq "NULL" || [distance $spot [$candidate getLocation]] < [distance $spot [$neighbour getLocation]]} {
            set neighbour $candidate
            set domain $name
        }
    }
    set clock_net [[$block findBTerm $domain] getNet]
    set enable_net [[$neighbour findITerm SE] getNet]
    set previous [[$neighbour findITerm QN] getNet]
    set successor [chain_successor $previous]
    for {set n 0} {$n < 2} {incr n} {
        set flop [odb::dbInst_create $block [spare_master SDFHx1] ${prefix}_flop_$n]
        [$flop findITerm CLK] connect $clock_net
        [$flop findITerm D] connect $tie_net
        [$flop findITerm SE] connect $enable_net
        [$flop findITerm SI] connect $previous
        set previous [odb::dbNet_create $block ${prefix}_flop_${n}_q]
        [$flop findITerm QN] connect $previous
        lappend cells $flop
    }
    $successor disconnect
    $successor connect $previous

    # cells side by side in rows of about 4 um
    set x $x0
    set y $y0
    foreach cell $cells {
        set width [[$cell getMaster] getWidth]
        if {$x + $width > $x0 + $cluster_width} {
            set x $x0
            incr y $row_height
        }
        place_cell $cell $x $y
        incr x $width
        set spare_area [expr {$spare_area + $width * [[$cell getMaster] getHeight]}]
    }

    puts $report "$prefix [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] $domain"
    incr index
}
close $report

# share of the cell area
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set share [expr {double($spare_area) / $cell_area}]
puts [format "spares: %d clusters, %.1f um2, %.2f%% of the cell area" $index \
    [expr {$spare_area / double($dbu * $dbu)}] [expr {100 * $share}]]
if {$share > $spare_area_limit} {
    error "spare cells take more than [expr {100 * $spare_area_limit}]% of the cell area"
}

# supplies first, because global_connect passes over cells marked dont_touch
global_connect
foreach cell $untouchable {
    $cell setDoNotTouch 1
}

write_db $::env(LCE_OUTPUT)
