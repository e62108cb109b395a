`verilator_config
// the shared package holds parameters for every unit, not only these
lint_off -rule UNUSEDPARAM -file "*rtl/llr_pkg.sv"
// stand-in for the kit's mux cell, named after the cell
lint_off -rule DECLFILENAME -file "*tests/unit/rx/kit_stubs.sv"
