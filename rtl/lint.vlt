`verilator_config
// package constants that not every unit uses
lint_off -rule UNUSEDPARAM -file "*/readout_pkg.sv"
// cell models used only in simulation
lint_off -file "*sim_lib/*"
