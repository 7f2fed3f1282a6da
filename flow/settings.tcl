# outline, in um
set die_width 220.0
set die_height 236.0
set core_margin 1.08

# macros
set macro_halo 2.0
set staging_x 25.0
set pin_channel 12.0
set bank_gap 10.0
set commit_channel 14.0

# pins
set pin_corner_gap 2.0
set south_split 40.0

# rows and placement
set row_height 0.270
set tap_distance 25
set target_utilization 0.50
set place_density 0.60

# scan
set chain_count 16
set management_chain 15
set chain_band 5.0

# spares
set spare_row_pitch 25.0
set spare_pitch 50.0
set spare_reach 25.0
set spare_area_limit 0.03

# power grid
# Rails alternate VSS and VDD from the core's lower edge, one every row. An M8 strap is centred on a rail of its
# own net and stays narrower than the gap to the next rails' via stacks, so no rail is cut off from M9.
set rail_pitch 0.27
set m8_width 0.3
set m8_pitch 2.16
set m8_first_vdd_rail 1
set m8_vss_rail_step 3
set m8_clearance 0.05
# every macro channel holds about 8 um of rows and needs an M9 strap of both nets over it
# An M9 strap under 0.5 um keeps its M8 pads in the via stacks on the narrow spacing, and its M7 pads
# within the deck's 640 nm.
set strap_width 0.416
set strap_pitch 4.0
set strap_offset 1.0
# cut pitches that keep the via arrays within the deck's V6 to V8 spacing
set stack_cut_pitch 0.114

# cells
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set port_buffer BUFx2_ASAP7_75t_R
