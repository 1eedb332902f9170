`verilator_config
// The kit's SRAM models are not project code
lint_off -file "*/fakeram*"
