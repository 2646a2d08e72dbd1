`verilator_config
lint_off -file "*tb/models/*"
lint_off -rule UNUSEDPARAM -file "*puffbird_pkg.sv"
