`verilator_config
lint_off -rule UNUSEDPARAM -file "*readout_pkg.sv"
