`verilator_config
// package constants that not every unit uses
lint_off -rule UNUSEDPARAM -file "*/readout_pkg.sv"
// cell models used only in simulation
lint_off -file "*sim_lib/*"
// unconnected outputs of cells and units are left open on purpose
lint_off -rule PINCONNECTEMPTY
// power-on counter flops start from their configuration value
lint_off -rule PROCASSINIT -file "*clock_reset.sv"
