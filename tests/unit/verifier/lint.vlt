`verilator_config

// Shared constants are used by other units
lint_off -rule UNUSEDPARAM -file "*puffbird_pkg.sv"

// Bytes 0 to 20 of the window can never hold a header whose span ends in the beat
lint_off -rule UNUSEDSIGNAL -file "*rtl/filter.sv" -match "*'window'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/verifier.sv" -match "*'window'*"

// Plausibility ignores PDO and flag bits 3:1
lint_off -rule UNUSEDSIGNAL -file "*rtl/filter.sv" -match "*'bytes'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/filter.sv" -match "*'flags'*"

// Each decode site reads only the header fields it needs
lint_off -rule UNUSEDSIGNAL -file "*rtl/filter.sv" -match "*'header'*"

// The lane order needs a predicted state's flags, count and remain, not its span class
lint_off -rule UNUSEDSIGNAL -file "*rtl/filter.sv" -match "*'boundary_state'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/filter.sv" -match "*'track'*"
