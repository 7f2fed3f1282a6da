source flow/scan_procs.tcl

# The A1 change, found by query. On the routed A0 database (the default) it rewires spare cells. With
# LCE_NETLIST set, it reads the synthesized A0 netlist, adds the same gates as new cells and writes the A1
# netlist to LCE_NETLIST: the netlist that the equivalence check holds the A1 layout to, since a synthesis
# of the A1 RTL maps the rest of the design differently.
set netlist_mode [info exists ::env(LCE_NETLIST)]
read_db $::env(LCE_INPUT)
set block [ord::get_db_block]
set reports $::env(LCE_REPORTS)
file mkdir $reports

set gate_limit 30

# Names in the database escape the brackets of a bus bit.
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_net {name} {
    set net [$::block findNet [escaped $name]]
    if {$net eq "NULL"} {
        error "net $name is missing"
    }
    return $net
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "[$inst getName]/$pin is missing or unconnected"
    }
    return [$iterm getNet]
}

# a register: a scan flop in the layout, a plain flop in the synthesized netlist
proc is_register {inst} {
    return [expr {[is_scan_flop $inst] || [string match DFFHQN* [[$inst getMaster] getName]]}]
}

# registers by their RTL name, without the synthesis suffix
set registers {}
foreach inst [$block getInsts] {
    if {[is_register $inst] && [regexp {^(.*)\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] -> name]} {
        dict set registers $name $inst
    }
}

proc register {name} {
    if {![dict exists $::registers $name]} {
        error "register $name is missing"
    }
    return [dict get $::registers $name]
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB\d)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
    return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

proc single_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Every net that carries the same signal as net, or its complement, through buffers and inverters in
# either direction, as net name -> {net parity}. Repair and placement put buffers on nets and remove
# others, so a signal of the synthesized netlist can sit on several nets.
proc signal_nets {net} {
    set found [dict create [$net getName] [list $net 0]]
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item current parity
        set neighbours {}
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {![is_buffer $inst] && ![is_inverter $inst]} continue
            set flip [is_inverter $inst]
            if {[$iterm isInputSignal]} {
                set other [[output_iterm $inst] getNet]
            } else {
                set other [[single_input $inst] getNet]
            }
            if {$other ne "NULL"} {
                lappend neighbours [list $other [expr {$parity ^ $flip}]]
            }
        }
        foreach neighbour $neighbours {
            lassign $neighbour other other_parity
            if {[dict exists $found [$other getName]]} continue
            dict set found [$other getName] [list $other $other_parity]
            lappend pending $neighbour
        }
    }
    return $found
}

# loads of a signal outside its own buffers and inverters, as {iterm parity}
proc signal_loads {nets} {
    set loads {}
    dict for {name item} $nets {
        lassign $item net parity
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst] || [is_inverter $inst]} {
                set output [[output_iterm $inst] getNet]
                if {$output ne "NULL" && [dict exists $nets [$output getName]]} continue
            }
            lappend loads [list $iterm $parity]
        }
    }
    return $loads
}

proc same_signal {a b} {
    return [dict exists [signal_nets $a] [$b getName]]
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centre {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [location $inst] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
    }
    set count [llength $insts]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# free spare cells by cluster
# A spare is free while its inputs sit on the cluster's tie net and its output drives nothing. The flops
# keep their clock, scan enable and chain. The multiplexers are left alone (see the overrun flag).
set clusters {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(nand2|nor2|inv|xor2|mux|mux_select|flop|tie)(_\d+)?$} [$inst getName] -> index kind]} continue
    if {![dict exists $clusters $index $kind]} {
        dict set clusters $index $kind {}
    }
    dict set clusters $index $kind [concat [dict get $clusters $index $kind] $inst]
    if {$kind eq "tie"} {
        dict set places $index [location $inst]
        dict set ties $index [[$inst findITerm L] getNet]
    }
}
if {!$netlist_mode && ![dict size $clusters]} {
    error "the database holds no spare cluster"
}

proc drives_nothing {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 1
    }
    foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
            return 0
        }
    }
    return 1
}

proc is_free {inst kind tie} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL}} continue
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            if {$kind ne "flop" && ![drives_nothing $iterm]} {
                return 0
            }
        } elseif {$kind eq "flop" && $pin in {CLK SE SI}} {
            continue
        } elseif {[$iterm getNet] ne $tie} {
            return 0
        }
    }
    return 1
}

# spare cells with a trapped input pin (flow/a1_spare_access.py), each line a name and its reason
set blocked {}
if {[info exists ::env(LCE_SPARE_BLOCKED)]} {
    set stream [open $::env(LCE_SPARE_BLOCKED)]
    while {[gets $stream line] >= 0} {
        if {[string trim $line] ne ""} {
            dict set blocked [lindex [split $line " "] 0] 1
        }
    }
    close $stream
    puts "[dict size $blocked] spare cells have a trapped input pin and are not taken"
}

set taken {}
set masters {nor2 NOR2x1_ASAP7_75t_L nand2 NAND2x1_ASAP7_75t_L inv INVx1_ASAP7_75t_L flop DFFHQNx1_ASAP7_75t_L}
proc take {kind point} {
    global clusters places ties taken
    if {$::netlist_mode} {
        set master [[ord::get_db] findMaster [dict get $::masters $kind]]
        set name a1_${kind}_[dict size $taken]
        set inst [odb::dbInst_create $::block $master $name]
        dict set taken $name -
        return $inst
    }
    lassign $point x y
    set order {}
    dict for {index place} $places {
        lassign $place cluster_x cluster_y
        lappend order [list $index [expr {abs($cluster_x - $x) + abs($cluster_y - $y)}]]
    }
    foreach item [lsort -integer -index 1 $order] {
        set index [lindex $item 0]
        if {![dict exists $clusters $index $kind]} continue
        foreach inst [dict get $clusters $index $kind] {
            if {[dict exists $taken [$inst getName]] || [dict exists $::blocked [$inst getName]]
                    || ![is_free $inst $kind [dict get $ties $index]]} continue
            if {$kind eq "flop" && [clock_domain $inst] ne "clk"} continue
            dict set taken [$inst getName] $index
            return $inst
        }
    }
    error "no free spare $kind is left"
}

set changed_nets {}
set used {}
proc reconnect {iterm net} {
    global changed_nets
    set inst [$iterm getInst]
    set locked [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set changed_nets [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set changed_nets [$net getName] 1
    $inst setDoNotTouch $locked
}

proc new_net {name} {
    if {[$::block findNet [escaped $name]] ne "NULL"} {
        error "net $name exists already"
    }
    return [odb::dbNet_create $::block [escaped $name]]
}

# distance from a pin to the nearest other pin of a net
proc pin_reach {iterm net} {
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best -1
    foreach other [$net getITerms] {
        if {[$other getInst] eq [$iterm getInst]} continue
        set box [$other getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best < 0 || $distance < $best} {
            set best $distance
        }
    }
    return [expr {$best < 0 ? 0 : $best}]
}

# the free spare of a kind nearest to the given cells, with every signal pin connected
# The inputs of a NAND2 or NOR2 are swapped where each net then has a shorter reach to its nearest pin, so
# that a net leaves on the side it goes to (run R49: the net on a NOR2's left pin crossed the right pin's
# pad towards its loads in every round).
proc connect_spare {change kind near connections} {
    global used
    set inst [take $kind [centre $near]]
    if {!$::netlist_mode && $kind in {nand2 nor2}} {
        set a [dict get $connections A]
        set b [dict get $connections B]
        set pin_a [$inst findITerm A]
        set pin_b [$inst findITerm B]
        set kept [expr {[pin_reach $pin_a $a] + [pin_reach $pin_b $b]}]
        set swapped [expr {[pin_reach $pin_a $b] + [pin_reach $pin_b $a]}]
        if {$swapped < $kept} {
            dict set connections A $b
            dict set connections B $a
            set dbu [$::block getDbUnitsPerMicron]
            puts "[$inst getName]: inputs swapped, reach [expr {double($swapped) / $dbu}] um in place of [expr {double($kept) / $dbu}] um"
        }
    }
    dict for {pin net} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "[[$inst getMaster] getName] has no pin $pin"
        }
        reconnect $iterm $net
    }
    dict lappend used $change [list $inst $connections]
    return $inst
}

proc driver_inst {net} {
    lassign [driver_of $net] kind driver
    if {$kind ne "cell"} {
        error "net [$net getName] has no driving cell"
    }
    return [$driver getInst]
}

proc load_insts {loads} {
    set insts {}
    foreach load $loads {
        lappend insts [[lindex $load 0] getInst]
    }
    return $insts
}

# The driver of a net through buffers, which must not invert.
proc logic_driver {net} {
    set inst [driver_inst $net]
    while {[is_buffer $inst]} {
        set inst [driver_inst [[single_input $inst] getNet]]
    }
    if {[is_inverter $inst]} {
        error "net [$net getName] is driven through an inverter"
    }
    return $inst
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# the one true-polarity net among the inputs of gates that also take both given signals
proc third_input {first second} {
    set first_nets [signal_nets $first]
    set second_nets [signal_nets $second]
    set found {}
    foreach load [signal_loads $first_nets] {
        lassign $load iterm parity
        if {$parity} continue
        set inst [$iterm getInst]
        set others {}
        set has_second 0
        foreach net [input_nets $inst] {
            if {[dict exists $first_nets [$net getName]]} continue
            if {[dict exists $second_nets [$net getName]] && ![lindex [dict get $second_nets [$net getName]] 1]} {
                set has_second 1
            } else {
                lappend others $net
            }
        }
        if {$has_second && [llength $others] == 1} {
            lappend found [lindex $others 0]
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] gates take [$first getName] and [$second getName] with one more input"
    }
    return [lindex $found 0]
}

# credit change
# For each replica the A1 compare is high | (bit1 & bit0). The credit registers offer only their QN, so a
# NOR2 of the two QN nets gives bit1 & bit0 and a NOR2 with the high term gives the complement of the compare.
# Every load of write_credit_ok moves to the new compare, in the polarity it takes, while the loads of
# write_credit_low and write_credit_high stay.
foreach replica {0 1 2} {
    set high [find_net u_wr_arb.write_credit_high\[$replica\]]
    set low [find_net u_wr_arb.write_credit_low\[$replica\]]
    set ok [$block findNet [escaped u_wr_arb.write_credit_ok\[$replica\]]]

    # The flow removes the buffer that synthesis left on write_credit_ok[0], and its name goes with it.
    if {$ok eq "NULL"} {
        set candidates {}
        foreach iterm [$low getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [lsearch -exact [input_nets $inst] $high] >= 0} {
                lappend candidates [[output_iterm $inst] getNet]
            }
        }
        if {[llength $candidates] != 1} {
            error "write_credit_ok\[$replica\] is missing and [llength $candidates] gates take both its terms"
        }
        set ok [lindex $candidates 0]
    }

    set ok_nets [signal_nets $ok]
    set loads [signal_loads $ok_nets]
    set bit0 [register u_wr_arb.credits\[[expr {8 * $replica}]\]]
    set bit1 [register u_wr_arb.credits\[[expr {8 * $replica + 1}]\]]

    # Synthesis can fold the OR of the two terms into a wider AND or OR gate that takes both of them, and
    # leave write_credit_ok without a load (run R43: replicas 1 and 2). Such a gate then takes bit1 & bit0
    # in place of its low term, in the polarity of that input, so that its OR becomes the compare with 3.
    if {![llength $loads]} {
        set high_nets [signal_nets $high]
        set folded {}
        foreach load [signal_loads [signal_nets $low]] {
            lassign $load iterm parity
            set inst [$iterm getInst]
            if {![regexp {^(AND|OR|NAND|NOR)[2-5]} [[$inst getMaster] getName]]} continue
            if {[dict exists $ok_nets [[[output_iterm $inst] getNet] getName]]} continue
            foreach net [input_nets $inst] {
                if {[dict exists $high_nets [$net getName]] && [lindex [dict get $high_nets [$net getName]] 1] == $parity} {
                    lappend folded $load
                    break
                }
            }
        }
        if {![llength $folded]} {
            error "write_credit_ok\[$replica\] has no load, and no AND or OR gate takes both of its terms"
        }
        set near [concat $bit0 $bit1 [load_insts $folded]]
        set pair [new_net a1_credit_pair\[$replica\]]
        connect_spare credit nor2 $near [dict create A [pin_net $bit0 QN] B [pin_net $bit1 QN] Y $pair]
        if {1 in [lmap load $folded {lindex $load 1}]} {
            set pair_n [new_net a1_credit_pair_n\[$replica\]]
            connect_spare credit inv $near [dict create A $pair Y $pair_n]
        }
        foreach load $folded {
            lassign $load iterm parity
            reconnect $iterm [expr {$parity ? $pair_n : $pair}]
            puts "replica $replica: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] takes bit1 & bit0 in place of the low term[expr {$parity ? {, inverted} : {}}]"
        }
        continue
    }
    set near [concat $bit0 $bit1 [driver_inst $high] [load_insts $loads]]

    set pair [new_net a1_credit_pair\[$replica\]]
    connect_spare credit nor2 $near [dict create A [pin_net $bit0 QN] B [pin_net $bit1 QN] Y $pair]
    set three_n [new_net u_wr_arb.write_credit_three_n\[$replica\]]
    connect_spare credit nor2 $near [dict create A $high B $pair Y $three_n]
    set polarities [lsort -unique [lmap load $loads {lindex $load 1}]]
    if {0 in $polarities} {
        set three [new_net u_wr_arb.write_credit_three\[$replica\]]
        connect_spare credit inv $near [dict create A $three_n Y $three]
    }

    foreach load $loads {
        lassign $load iterm parity
        reconnect $iterm [expr {$parity ? $three_n : $three}]
        puts "replica $replica: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moves to the compare with 3[expr {$parity ? {, inverted} : {}}]"
    }
}

# overrun change
set reject [find_net reject_end_of_log]
set write_bit [pin_net [register u_bridge.creg_wdata\[2\]] QN]

# nets of the fan-in cone of a net, a few gates deep
proc cone_nets {net depth} {
    set found [dict create [$net getName] 1]
    set level [list $net]
    for {set step 0} {$step < $depth} {incr step} {
        set next {}
        foreach current $level {
            lassign [driver_of $current] kind driver
            if {$kind ne "cell" || [is_register [$driver getInst]]} continue
            foreach input [input_nets [$driver getInst]] {
                if {![dict exists $found [$input getName]]} {
                    dict set found [$input getName] 1
                    lappend next $input
                }
            }
        }
        set level $next
    }
    return $found
}

# The STATUS write decode is the input that the clears of FRAMING and DESCRIPTOR share with their write
# data bits, and it is low for a STATUS write.
set write_decode {}
foreach bit {1 3} flag {u_bridge.framing u_bridge.descriptor_fault} {
    set data [pin_net [register u_bridge.creg_wdata\[$bit\]] QN]
    set cone [cone_nets [pin_net [register $flag] D] 4]
    set candidates {}
    foreach load [signal_loads [signal_nets $data]] {
        set inst [[lindex $load 0] getInst]
        if {[is_register $inst] || ![dict exists $cone [[[output_iterm $inst] getNet] getName]]} continue
        foreach net [input_nets $inst] {
            if {![dict exists [signal_nets $data] [$net getName]]} {
                lappend candidates [$net getName]
            }
        }
    }
    lappend write_decode [lsort -unique $candidates]
}
set shared {}
foreach name [lindex $write_decode 0] {
    if {$name in [lindex $write_decode 1]} {
        lappend shared $name
    }
}
if {[llength $shared] != 1} {
    error "the clears of FRAMING and DESCRIPTOR share [llength $shared] inputs, not one"
}
set write_decode [$block findNet $shared]

# The core reset, active low, leaves the bypass gate of its synchronizer, which takes chain[2] and scan_mode.
set chain_end [pin_net [register u_core_reset.chain\[2\]] QN]
set scan_mode_nets [signal_nets [[$block findBTerm scan_mode] getNet]]
set bypass {}
foreach load [signal_loads [signal_nets $chain_end]] {
    set inst [[lindex $load 0] getInst]
    foreach net [input_nets $inst] {
        if {[dict exists $scan_mode_nets [$net getName]]} {
            lappend bypass $inst
            break
        }
    }
}
if {[llength [lsort -unique $bypass]] != 1} {
    error "[llength [lsort -unique $bypass]] gates take both u_core_reset.chain\[2\] and scan_mode"
}
set reset_nets [signal_nets [[output_iterm [lindex $bypass 0]] getNet]]

# The answer register loads through an OAI21 whose A inputs are its own QN and the update enable.
set answer [register u_bridge.answer_rdata\[2\]]
set answer_next [pin_net $answer D]
set answer_gate [logic_driver $answer_next]
if {![string match OAI21* [[$answer_gate getMaster] getName]]} {
    error "u_bridge.answer_rdata\[2\] loads through [[$answer_gate getMaster] getName], not an OAI21"
}
set answer_enable {}
foreach pin {A1 A2} {
    set net [pin_net $answer_gate $pin]
    if {![same_signal $net [pin_net $answer QN]]} {
        lappend answer_enable $net
    }
}
if {[llength $answer_enable] != 1} {
    error "the update enable of u_bridge.answer_rdata\[2\] is not found"
}
set answer_enable [lindex $answer_enable 0]
set waiting_n [pin_net [register u_bridge.core_state\[1\]] QN]
set address_0_n [pin_net [register u_bridge.creg_addr\[0\]] QN]

# The read decode is the third input of the gate that reads FRAMING into bit 1, and DESCRIPTOR into bit 3 shares it.
set read_decode [third_input [pin_net [register u_bridge.framing] QN] $address_0_n]
if {![same_signal $read_decode [third_input [pin_net [register u_bridge.descriptor_fault] QN] $address_0_n]]} {
    error "the reads of FRAMING and DESCRIPTOR use different decodes"
}

set near [list $answer $answer_gate [register u_bridge.framing] [register u_bridge.creg_wdata\[2\]] [driver_inst $write_decode]]
set flop [take flop [centre $near]]
if {$netlist_mode} {
    # the new flop takes the clock of the STATUS flags, in the core domain
    set status_flag [register u_bridge.framing]
    if {[clock_domain $status_flag] ne "clk"} {
        error "u_bridge.framing is not clocked by clk"
    }
    reconnect [$flop findITerm CLK] [pin_net $status_flag CLK]
    reconnect [$flop findITerm QN] [new_net a1_overrun_flag_n]
}
dict lappend used overrun [list $flop [dict create D {} QN [pin_net $flop QN]]]
set flag_n [pin_net $flop QN]
lappend near $flop

# the reset net of the buffer tree nearest to the flop
set reset_n {}
set best -1
dict for {name item} $reset_nets {
    lassign $item net parity
    if {$parity} continue
    lassign [location [driver_inst $net]] x y
    lassign [location $flop] flop_x flop_y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$best < 0 || $distance < $best} {
        set best $distance
        set reset_n $net
    }
}

# flag: set by the reject pulse, held unless a STATUS write clears it, cleared by the core reset
# Two-input gates only: the inputs of an AO22 stand so close that the A0 vias of its tie net leave no
# room for two nets on adjacent pins.
set clear [new_net a1_overrun_clear]
connect_spare overrun nor2 $near [dict create A $write_decode B $write_bit Y $clear]
set hold [new_net a1_overrun_hold]
connect_spare overrun nor2 $near [dict create A $flag_n B $clear Y $hold]
# The reject pulse leaves an inverter that A0 sized for no load, far from the flag (run R26: 335 ps of
# slew at SS on a direct wire). Two spare inverters in series repeat it, one beside that driver and one
# half way to the flag.
set reject_driver [driver_inst $reject]
set reject_n [new_net a1_reject_n]
connect_spare overrun inv [list $reject_driver] [dict create A $reject Y $reject_n]
set reject_repeated [new_net a1_reject]
connect_spare overrun inv [list $reject_driver $flop] [dict create A $reject_n Y $reject_repeated]
set next_n [new_net a1_overrun_next_n]
connect_spare overrun nor2 $near [dict create A $reject_repeated B $hold Y $next_n]
set reset [new_net a1_core_reset]
connect_spare overrun inv $near [dict create A $reset_n Y $reset]
set flag_next [new_net a1_overrun_next]
connect_spare overrun nor2 $near [dict create A $reset B $next_n Y $flag_next]
reconnect [$flop findITerm D] $flag_next
dict set used overrun [lreplace [dict get $used overrun] 0 0 [list $flop [dict create D $flag_next QN $flag_n]]]

# read into bit 2
set read_enable_n [new_net a1_overrun_read_enable_n]
connect_spare overrun nand2 $near [dict create A $answer_enable B $waiting_n Y $read_enable_n]
set status_read [new_net a1_status_read]
connect_spare overrun nor2 $near [dict create A $read_decode B $address_0_n Y $status_read]
set flag_read [new_net a1_overrun_read]
connect_spare overrun nor2 $near [dict create A $read_enable_n B $flag_n Y $flag_read]
set read_n [new_net a1_overrun_read_n]
connect_spare overrun nand2 $near [dict create A $status_read B $flag_read Y $read_n]
set answer_next_n [new_net a1_answer_rdata_2_next_n]
connect_spare overrun inv $near [dict create A $answer_next Y $answer_next_n]
set answer_with_flag [new_net a1_answer_rdata_2_next]
connect_spare overrun nand2 $near [dict create A $answer_next_n B $read_n Y $answer_with_flag]
reconnect [$answer findITerm D] $answer_with_flag

# gate counts, spare report and changed nets
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report [open $reports/a1_spares.txt w]
puts $report "change cluster cell master x_um y_um connections"
dict for {change gates} $used {
    if {[llength $gates] >= $gate_limit} {
        error "the $change change takes [llength $gates] spare cells, the limit is below $gate_limit"
    }
    puts "$change: [llength $gates] spare cells"
    foreach gate $gates {
        lassign $gate inst connections
        lassign [$inst getLocation] x y
        set pins [lmap {pin net} $connections {string cat $pin = [$net getName]}]
        puts $report [format "%s %s %s %s %.3f %.3f %s" $change [dict get $taken [$inst getName]] [$inst getName] \
            [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [join $pins]]
    }
}
close $report

set nets_file [open $reports/a1_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
    puts $nets_file $name
}
close $nets_file
puts "[dict size $changed_nets] nets changed"

if {$netlist_mode} {
    write_verilog $::env(LCE_NETLIST)
} else {
    write_db $::env(LCE_OUTPUT)
}
