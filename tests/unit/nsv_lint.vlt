`verilator_config
// ============================================================================
// nsv_lint.vlt : lint waivers of the control units and the top
// ============================================================================

// Outputs without a reader: the gate port's last flag, the source port's
// transfer strobe and the lanes' busy flags
lint_off -rule PINCONNECTEMPTY -file "*rtl/nsv.sv" -match "*'out_last'*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/nsv.sv" -match "*'transfer'*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/nsv.sv" -match "*'busy'*"

// Reserved load_tuser bit, and scan inputs that reach flops only at stitching
lint_off -rule UNUSEDSIGNAL -file "*rtl/nsv.sv" -match "*'load_tuser'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/nsv.sv" -match "*'scan_in'*"

// RAM words wider than their contents
lint_off -rule UNUSEDSIGNAL -file "*rtl/nsv_event.sv" -match "*'table_read_data'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/nsv_sequencer.sv" -match "*'read_word'*"

// The two joins of a map update cycle: device j reads the join of every
// device i < j, written earlier in the same loop
lint_off -rule ALWCOMBORDER -file "*rtl/nsv_event.sv" -match "*'rep_*'*"
lint_off -rule ALWCOMBORDER -file "*rtl/nsv_event.sv" -match "*'label_*'*"
