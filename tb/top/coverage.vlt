`verilator_config
// Count lines of the design only. Instrumenting the testbench models
// stops their timing processes from working in Verilator 5.046.
coverage_off -file "*/tb/*"
