set ::clock_tree_built 1
source flow/settings.tcl
source flow/route_open.tcl
source flow/route_procs.tcl

set reports $::env(LCE_REPORTS)
set output $::env(LCE_OUTPUT)
set stem [file rootname $output]
file mkdir $reports

# fill every gap in the rows, taps stay
# Each gap takes fill of its neighbours' threshold flavour, so all three are offered.
set fill_cells {}
foreach vt {L R SL} {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# database and DEF, written ahead of extraction, which drops the router's patches
write_db $output
# the floorplan's routing obstructions go, those the tools reserve stay
foreach obstruction [[ord::get_db_block] getObstructions] {
    if {![$obstruction isSystemReserved]} {
        odb::dbObstruction_destroy $obstruction
    }
}
write_def $stem.def

# GDS, streamed as the platform's flow does it
# The technology file names its LEF files relative to the DEF's folder, and KLayout drops every via
# with only a warning when they are not found, so the file is written beside the DEF.
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
set gds_files {}
foreach vt {L R SL} {
    lappend lef_files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    lappend gds_files $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
foreach master $macro_masters {
    lappend lef_files $platform/lef/$master.lef
}

set via_lef [file dirname $output]/route_vias.lef
write_via_lef $via_lef
lappend lef_files $via_lef

set technology [file dirname $output]/final_klayout.lyt
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $platform/KLayout/asap7.lyt --output $technology \
    --lef-files {*}$lef_files --reference-dir [file dirname $output] >@ stdout 2>@ stderr
# the fakeram masters have no layout, so their cells stay empty in the GDS
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=lce -rd in_def=$stem.def -rd in_files=[join $gds_files] \
    -rd seal_file= -rd out_file=$stem.gds -rd tech_file=$technology -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# extracted timing, one annotation for each corner
set_cut_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stem.spef
foreach corner {WC TT BC} {
    read_spef -corner $corner $stem.spef
}
report_corner_slack "extracted"
report_checks -corner WC -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/6_setup_paths.txt
report_checks -corner BC -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/6_hold_paths.txt
report_checks -corner TT -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/6_hold_paths_typical.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew
report_design_area

# static drop at the fast corner's supply
# The platform gives M8 and M9 no resistance, which stops the analysis (PSM-0021). The values are the
# extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
# Without -corner the voltage goes to the first corner only, and the fast corner fell back to 0.63 V.
set_pdnsim_net_voltage -net VDD -voltage 0.77 -corner BC
set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner BC
analyze_power_grid -net VDD -corner BC -error_file $reports/6_VDD.rpt
analyze_power_grid -net VSS -corner BC -error_file $reports/6_VSS.rpt
