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

add_pdn_connect -grid core -layers {M1 M9} -cut_pitch [list $stack_cut_pitch $stack_cut_pitch]

# macros, joined from their M4 pins
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch [list $stack_cut_pitch $stack_cut_pitch]

pdngen

# M8 mesh across the M9 straps
# pdngen stops (PDN-0179) when M8 straps share a grid with the rails' via stacks to M9, so the straps are
# drawn here along the rows and pdngen only adds their vias to M9. Each strap is centred on a rail of its own
# net, VDD on the odd rails and VSS on the even ones counted from the core's lower edge, and is narrower than
# the gap to the next rails' stacks. It stops at the rows' ends, away from the macros' own stacks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_bottom [[$block getCoreArea] yMin]
set rail_step [expr {round($rail_pitch * $dbu)}]
set half_width [expr {round($m8_width * $dbu / 2.0)}]
set m8 [[[ord::get_db] getTech] findLayer M8]

set spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach y [list [$box yMin] [$box yMax]] {
        dict lappend spans $y [list [$box xMin] [$box xMax]]
    }
}

foreach {net first_rail} [list VDD $m8_first_vdd_rail VSS [expr {$m8_first_vdd_rail + $m8_vss_rail_step}]] {
    set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
    set rail_count [expr {round($m8_pitch / $rail_pitch)}]
    dict for {y intervals} $spans {
        set rail [expr {($y - $core_bottom) / $rail_step}]
        if {($rail - $first_rail) % $rail_count != 0} {
            continue
        }
        # merge the rows' spans along this rail
        set merged {}
        foreach interval [lsort -integer -index 0 $intervals] {
            lassign $interval x0 x1
            if {[llength $merged] > 0 && $x0 <= [lindex $merged end 1]} {
                lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
            } else {
                lappend merged [list $x0 $x1]
            }
        }
        foreach interval $merged {
            lassign $interval x0 x1
            odb::dbSBox_create $wire $m8 $x0 [expr {$y - $half_width}] $x1 [expr {$y + $half_width}] STRIPE
        }
    }
}

pdngen -reset
define_pdn_grid -name mesh -existing
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch [list $stack_cut_pitch $stack_cut_pitch]
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(LCE_OUTPUT)
