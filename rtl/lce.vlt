`verilator_config

// the cell models carry their own timescale and specify blocks
lint_off -rule TIMESCALEMOD
lint_off -rule SPECIFYIGN
lint_off -file "*/platforms/asap7/verilog/*"
lint_off -rule DECLFILENAME -file "tb/models/*"

// scan is stitched in the layout, so the RTL scan inputs have no load
lint_off -rule UNUSEDSIGNAL -file "rtl/lce.v" -match "*'scan_in'*"

// kept for the A1 overrun flag
lint_off -rule UNUSEDSIGNAL -file "rtl/lce.v" -match "*'reject_end_of_log'*"

// reserved and unused fields of the input formats
lint_off -rule UNUSEDSIGNAL -file "rtl/lce_cpl_decode.v" -match "*'xport_cpl_data'*"
lint_off -rule UNUSEDSIGNAL -file "rtl/lce_ingress.v" -match "*'ing_data'*"
lint_off -rule UNUSEDSIGNAL -file "rtl/lce_reserve.v" -match "*'res_data'*"

// memory words wider than the fields stored in them
lint_off -rule UNUSEDSIGNAL -file "rtl/lce_reserve.v" -match "*'table1_rdata'*"
lint_off -rule UNUSEDSIGNAL -file "rtl/lce_commit.v" -match "*'context_rdata'*"
lint_off -rule UNUSEDSIGNAL -file "rtl/lce_commit_scan.v" -match "*'row?'*"

// the slot count is 128, so the top bit of the slot number is not used
lint_off -rule UNUSEDSIGNAL -file "rtl/lce_commit_scan.v" -match "*'start_slot'*"
