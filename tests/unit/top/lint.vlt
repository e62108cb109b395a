`verilator_config
lint_off -rule DECLFILENAME -file "*/tests/unit/top/*"
lint_off -rule UNUSEDSIGNAL -file "*/tests/unit/top/*"
lint_off -rule UNDRIVEN -file "*/tests/unit/top/*"
lint_off -rule PROCASSINIT -file "*/tests/unit/top/*"
lint_off -rule UNUSEDPARAM -file "*llr_pkg.sv"
