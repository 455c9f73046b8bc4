`verilator_config
// Cells and package shared by the whole design
lint_off -rule DECLFILENAME -file "*sim/kit_cells.v"
lint_off -rule LATCH -file "*sim/kit_cells.v"
lint_off -rule UNUSEDPARAM -file "*rtl/crux_ebc_pkg.sv"
