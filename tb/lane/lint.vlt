`verilator_config
// cell models used only in simulation
lint_off -file "*sim_lib/*"
