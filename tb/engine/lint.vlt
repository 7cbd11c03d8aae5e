`verilator_config

// Testbench stand-ins for datapath units
lint_off -file "*tb/engine/stubs/*"
lint_off -file "*tb/engine/engine_tb_pkg.sv"
