`verilator_config
// Kit cell and macro models are not design code
lint_off -file "*tb/models/*"
// The package holds constants that only some configurations use
lint_off -rule UNUSEDPARAM -file "*puffbird_pkg.sv"
// The filter and verifiers read only the window bytes that a span can cover
lint_off -rule UNUSEDSIGNAL -file "*rtl/filter.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/verifier.sv"
