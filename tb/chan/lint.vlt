`verilator_config

// The engine package serves every unit, so each unit uses only a few of its names
lint_off -rule UNUSEDPARAM -file "*/capraia_pkg.sv"
