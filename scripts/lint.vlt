`verilator_config
// Kit SRAM models are not project code
lint_off -file "*/models/fakeram*"
// Scan inputs are joined to the chains in the layout
lint_off -rule UNUSEDSIGNAL -file "*rtl/lonavala_vtx.sv" -lines 47
