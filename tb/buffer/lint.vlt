`verilator_config
lint_off -rule UNUSEDPARAM -file "*readout_pkg.sv"
lint_off -file "*ecp5_prims.sv"
lint_off -file "*dp16kd.sv"
lint_off -file "*pdpw16kd.sv"
