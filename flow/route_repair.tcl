# nets of the router's markers, or a given list of changed nets
# The route stops after pass 7, so a short or spacing marker can remain (run R21: one M2 short). Those
# nets are routed again alone, with every other wire held (flow/route_nets.tcl). An enclosure marker of
# the V1 rule at a pin corner is left to the deck, which accepts that case.
# With LCE_NETS (the metal-only respin), the listed nets are routed and no other net may move: a marker
# against a held net gives a routing blockage in the next round instead of routing that net again.
set reports $::env(LCE_REPORTS)
set output $::env(LCE_OUTPUT)
set work [file rootname $output]_rounds
file mkdir $work
# a report of an earlier run's remaining markers would stand beside this run's result
file delete -force $reports/route_remaining.rpt
set hold_others [info exists ::env(LCE_NETS)]

# markers of a router report, as {type layer {x1 y1 x2 y2} {nets}}, boxes in database units
proc read_markers {report dbu} {
    set stream [open $report]
    set markers {}
    set type ""
    set nets ""
    while {[gets $stream line] >= 0} {
        if {[regexp {^violation type:\s*(.+?)\s*$} $line -> type]} {
            set nets ""
            continue
        }
        if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
            set nets {}
            foreach source [split [string trim $sources]] {
                if {[regexp {^net:(.+)$} $source -> net]} {
                    lappend nets $net
                }
            }
            continue
        }
        if {[regexp {^\s*bbox\s*=\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*on Layer\s+(\S+)} \
                $line -> x1 y1 x2 y2 layer]} {
            set box {}
            foreach value [list $x1 $y1 $x2 $y2] {
                lappend box [expr {round($value * $dbu)}]
            }
            lappend markers [list $type $layer $box $nets]
            continue
        }
        if {[string trim $line] ne "" && ![regexp {^\s*(comment|note)} $line]} {
            error "unread line in $report: $line"
        }
    }
    close $stream
    return $markers
}

proc marker_nets {report skip_type} {
    set result {}
    foreach marker [read_markers $report 1000] {
        lassign $marker type layer box nets
        if {$type eq $skip_type} continue
        lappend result $nets
    }
    return $result
}

# Supply nets are drawn by the grid stages and never routed here. A marker between a signal net and a
# supply net is mended by routing the signal net alone (run R43: an M6 spacing of a clock net to VDD).
read_db $::env(LCE_INPUT)
set supply_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        lappend supply_nets [$net getName]
    }
}

# a held net that a round may route again: a signal net between cells, with no clock pin, block or port
proc movable_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return 1
}

set nets {}
if {$hold_others} {
    set stream [open $::env(LCE_NETS)]
    set nets [split [string trim [read $stream]] \n]
    close $stream
} else {
    foreach marker [marker_nets $reports/5_2_route_drc.rpt Lef58Enclosure] {
        foreach net $marker {
            if {$net ni $nets && $net ni $supply_nets} {
                lappend nets $net
            }
        }
    }
}
puts "nets to route again: [llength $nets]"
# nets that the metal-only respin may route: the changed nets and those that join them in a round
set changed $nets

# changed nets by the spare cluster whose cells they reach
set cluster_nets {}
foreach name $changed {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[regexp {^spare_(\d+)_} [[$iterm getInst] getName] -> index]} {
            if {![dict exists $cluster_nets $index] || $name ni [dict get $cluster_nets $index]} {
                dict lappend cluster_nets $index $name
            }
        }
    }
}
set clean [expr {[llength $nets] == 0}]
if {$clean} {
    file copy -force $::env(LCE_INPUT) $output
}

# rounds of route and check
# The scratch route holds the other nets as special wiring, against which the router does not check
# every rule (run R21: an M3 corner spacing to a held net). Each round's result is checked by the
# router's own check within 5 um of each routed net's pins. The next round starts from this round's
# result, gets a routing blockage over each marker that touches a routed net, widened by 40 nm, on the
# marker's layer, and routes again only the routed nets of those markers. Routing the other nets of a
# marker too did not converge in the repair of a full route (run R43: each round moved the corner
# spacings to further held nets). The metal-only respin, whose rounds can route some held nets again
# (below), gets two more rounds.
set input $::env(LCE_INPUT)
set rounds [expr {$hold_others ? 8 : 6}]
set blockage_file $work/blockages.txt
close [open $blockage_file w]
# A kept pin via whose M2 pad lies in a corner-spacing or minimum-area marker gets back, in the next round,
# the M2 segment that the start database's wire had over it (flow/route_scratch.tcl), in place of a
# blockage (run R43: a minimum-area marker on a clock buffer's pin pad in every round). The segments are
# those of the first round's input.
set pad_patch_file $work/pad_patches.txt
set pad_segment_file $work/pad_segments.txt
close [open $pad_patch_file w]
set pad_patch_count 0
set patched_pads {}
set changed_markers {}
set best_count -1
for {set round 1} {!$clean && $round <= $rounds} {incr round} {
    set list_file $work/round_${round}_nets.txt
    set stream [open $list_file w]
    puts -nonewline $stream [join $nets \n]
    close $stream
    set routed $work/round_$round.odb
    set pad_settings {}
    if {$pad_patch_count > 0} {
        set pad_settings [list LCE_PAD_PATCHES=$pad_patch_file LCE_PAD_SEGMENTS=$pad_segment_file]
    }
    exec env LCE_INPUT=$input LCE_OUTPUT=$routed LCE_NETS=$list_file LCE_REPORTS=$work LCE_BLOCKAGES=$blockage_file \
        {*}$pad_settings openroad -threads [ord::thread_count] -no_init -no_splash -exit flow/route_nets.tcl >@ stdout 2>@ stderr
    set scratch [file rootname $routed]_scratch
    if {$round == 1} {
        file copy -force $scratch/segments.txt $pad_segment_file
    }

    # M2 pads of the kept pin vias of this round, as {x y {x1 y1 x2 y2}}
    set pad_boxes {}
    set stream [open $scratch/pads.txt]
    while {[gets $stream line] >= 0} {
        lassign [split $line " "] kind owner via x y x1 y1 x2 y2
        if {$kind ne "pad"} {
            error "unread line in $scratch/pads.txt: $line"
        }
        lappend pad_boxes [list $x $y [list $x1 $y1 $x2 $y2] $owner]
    }
    close $stream

    set check_report $work/round_${round}_check.rpt
    set check_script $work/round_${round}_check.tcl
    set stream [open $check_script w]
    puts $stream "read_db $routed"
    puts $stream {set block [ord::get_db_block]}
    puts $stream "set nets [list $nets]"
    puts $stream "set report $check_report"
    puts $stream {
set_routing_layers -signal M2-M7 -clock M4-M7
set margin [expr {5 * [$block getDbUnitsPerMicron]}]
set parts {}
set index 0
foreach name $nets {
    set box ""
    foreach iterm [[$block findNet $name] getITerms] {
        set pin_box [$iterm getBBox]
        if {$box eq ""} {
            set box [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
        } else {
            lassign $box x1 y1 x2 y2
            set box [list [expr {min($x1, [$pin_box xMin])}] [expr {min($y1, [$pin_box yMin])}] \
                [expr {max($x2, [$pin_box xMax])}] [expr {max($y2, [$pin_box yMax])}]]
        }
    }
    if {$box eq ""} continue
    lassign $box x1 y1 x2 y2
    set part $report.[incr index]
    drt::check_drc -box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] \
        -output_file $part -marker_name repair
    lappend parts $part
}
set out [open $report w]
foreach part $parts {
    if {![file exists $part]} {
        error "the check of $part wrote no report"
    }
    set in [open $part]
    puts -nonewline $out [read $in]
    close $in
    file delete $part
}
close $out
}
    close $stream
    exec openroad -threads [ord::thread_count] -no_init -no_splash -exit $check_script >@ stdout 2>@ stderr

    # markers that touch a routed net, each once (the check boxes of two nets can overlap)
    set touching {}
    set seen {}
    set seen_touching {}
    set blocked 0
    set joined {}
    set crowded {}
    foreach marker [read_markers $check_report 1000] {
        lassign $marker type layer box marker_nets
        if {[dict exists $seen [list $type $layer $box]]} continue
        dict set seen [list $type $layer $box] 1
        set hit 0
        foreach net $marker_nets {
            if {$net in $nets} {
                set hit 1
            }
        }
        if {!$hit} continue
        puts "round $round: $type on $layer at $box, nets $marker_nets"
        dict set seen_touching [list $type $layer $box] 1
        set patched 0
        if {$layer eq "M2" && [regexp -nocase {corner|area} $type]} {
            lassign $box x1 y1 x2 y2
            set stream [open $pad_patch_file a]
            foreach pad $pad_boxes {
                lassign $pad x y pad_box owner
                lassign $pad_box px1 py1 px2 py2
                if {max($x1, $px1) <= min($x2, $px2) && max($y1, $py1) <= min($y2, $py2)
                        && ![dict exists $patched_pads "$x $y"]} {
                    puts $stream "$x $y"
                    dict set patched_pads "$x $y" 1
                    incr pad_patch_count
                    set patched 1
                    puts "round $round: the kept pin via at ($x, $y) gets its start database's M2 segment in the next round"
                }
            }
            close $stream
        }
        # Metal-only respin: a marker between changed nets alone gets no blockage, since the blockage would
        # also take the room that those nets' pins need, and they are all routed again (run R45: an M2 short
        # of two new nets on adjacent spare pins blocked both pins' own M2 track, and later rounds shorted
        # them to held M3 wires). If such a marker comes back, the held signal nets with M2 or M3 within
        # 100 nm of it are routed again too, since the pins there have no free track. A marker at a kept
        # pin via's pad, which no round can move, whose pad patch is already given, routes its held signal
        # nets again too. Only nets between cells join.
        set held_nets {}
        foreach net $marker_nets {
            if {$net ni $changed} {
                lappend held_nets $net
            }
        }
        if {!$patched && $hold_others && ![llength $held_nets]} {
            set key [list $type $layer $box]
            if {[dict exists $changed_markers $key]} {
                lassign $box x1 y1 x2 y2
                lappend crowded [list [expr {$x1 - 100}] [expr {$y1 - 100}] [expr {$x2 + 100}] [expr {$y2 + 100}]]
                puts "round $round: the marker of round [dict get $changed_markers $key] came back; the held nets around it will be routed again too"
            } else {
                dict set changed_markers $key $round
                puts "round $round: no blockage, the marker's nets are all routed again"
            }
            set patched 1
        }
        if {!$patched && $hold_others} {
            set movable {}
            foreach net $held_nets {
                if {[movable_net $net]} {
                    lappend movable $net
                }
            }
            set at_pad 0
            lassign $box x1 y1 x2 y2
            foreach pad $pad_boxes {
                lassign $pad x y pad_box owner
                lassign $pad_box px1 py1 px2 py2
                if {$owner in $marker_nets && max($x1, $px1) <= min($x2, $px2) && max($y1, $py1) <= min($y2, $py2)} {
                    set at_pad 1
                }
            }
            if {$at_pad && [llength $movable] == [llength $held_nets]} {
                foreach net $movable {
                    if {$net ni $joined} {
                        lappend joined $net
                    }
                }
                puts "round $round: the marker lies at a kept pin via's pad; [join $movable {, }] will be routed again too"
                set patched 1
            }
        }
        if {!$patched} {
            lassign $box x1 y1 x2 y2
            set stream [open $blockage_file a]
            puts $stream "$layer [expr {$x1 - 40}] [expr {$y1 - 40}] [expr {$x2 + 40}] [expr {$y2 + 40}]"
            close $stream
            incr blocked
        }
        foreach net $marker_nets {
            if {$net ni $touching} {
                lappend touching $net
            }
        }
    }
    puts "round $round: [llength $nets] nets routed, [llength $touching] nets in markers that touch them"
    if {$hold_others && ($best_count < 0 || [dict size $seen_touching] < $best_count)} {
        set best_count [dict size $seen_touching]
        set best_round $round
    }
    if {[llength $touching] == 0} {
        file copy -force $routed $output
        set clean 1
        break
    }
    # the routed nets outside the markers keep this round's wiring
    # held nets with M2 or M3 shapes or their vias at crowded markers
    if {[llength $crowded]} {
        set stream [open $scratch/held.txt]
        set current ""
        while {[gets $stream line] >= 0} {
            set fields [split $line " "]
            switch [lindex $fields 0] {
                net {
                    set current [lindex $fields 1]
                    continue
                }
                rect {
                    lassign $fields kind layer x1 y1 x2 y2
                    if {$layer ni {M2 M3}} continue
                }
                via {
                    lassign $fields kind name x1 y1
                    if {![regexp {^VIA(12|23|34)} $name]} continue
                    set x2 $x1
                    set y2 $y1
                }
                default continue
            }
            foreach area $crowded {
                lassign $area ax1 ay1 ax2 ay2
                if {max($x1, $ax1) <= min($x2, $ax2) && max($y1, $ay1) <= min($y2, $ay2)} {
                    if {$current ni $joined && $current ni $changed && [movable_net $current]} {
                        lappend joined $current
                        puts "round $round: $current is held at a crowded marker and will be routed again too"
                    }
                    break
                }
            }
        }
        close $stream
    }
    foreach net $joined {
        if {$net ni $changed} {
            lappend changed $net
        }
    }

    set again {}
    foreach net [concat $touching $joined] {
        if {($net in $nets || ($hold_others && $net in $changed)) && $net ni $again} {
            lappend again $net
        }
    }
    # A changed net routed again takes the other changed nets of its spare clusters along, since the
    # router does not check the corner rule against their wiring while they are held (run R49: two
    # corner spacings between a tie net and a new net came back in every second round).
    if {$hold_others} {
        foreach index [dict keys $cluster_nets] {
            set members [dict get $cluster_nets $index]
            set hit 0
            foreach net $members {
                if {$net in $again} {
                    set hit 1
                }
            }
            if {!$hit} continue
            foreach net $members {
                if {$net ni $again} {
                    lappend again $net
                }
            }
        }
    }
    puts "round $round: $blocked routing blockages, [llength $again] nets to route again"
    set nets $again
    set input $routed
}
# The metal-only respin keeps the round with the fewest markers, with its check, for sign-off to judge; the
# repair of a full route stops.
if {!$clean && $hold_others} {
    file copy -force $work/round_$best_round.odb $output
    file copy -force $work/round_${best_round}_check.rpt $reports/route_remaining.rpt
    puts "WARNING: markers remain around the routed nets after $rounds rounds; round $best_round, with the fewest ($best_count), is kept and its check is $reports/route_remaining.rpt"
} elseif {!$clean} {
    error "markers remain around the routed nets after $rounds rounds"
}
