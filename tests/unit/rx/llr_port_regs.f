rtl/llr_pkg.sv
rtl/llr_port_regs.sv
tests/unit/rx/llr_port_regs_tb.sv
