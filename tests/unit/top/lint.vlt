`verilator_config
// the stand-in partition and the kit's port lists are not under review
lint_off -rule DECLFILENAME -file "*/tests/unit/top/*"
lint_off -rule UNUSEDSIGNAL -file "*/tests/unit/top/*"
lint_off -rule UNDRIVEN -file "*/tests/unit/top/*"
lint_off -rule PROCASSINIT -file "*/tests/unit/top/*"
// the package serves the partition too
lint_off -rule UNUSEDPARAM -file "*llr_pkg.sv"

// deliberate: chains 0 and 1 are stitched through the top by the layout flow
lint_off -rule UNUSEDSIGNAL -file "*llr_test_control.sv" -match "*scan_in*"
// deliberate: cells are framed by counting beats, two for the hub and four upstream
lint_off -rule UNUSEDSIGNAL -file "*llr_hub_ingress.sv" -match "*hub_in_last*"
lint_off -rule UNUSEDSIGNAL -file "*llr_upstream_buffer.sv" -match "*up_last*"
// deliberate: the register map is word aligned, so address bits 1 and 0 are ignored
lint_off -rule UNUSEDSIGNAL -file "*llr_axil_slave.sv" -match "*_axil_a?addr*"
// deliberate: each reset pin feeds an async-assert and a sync-assert synchronizer
lint_off -rule SYNCASYNCNET -file "*marinduque_llr.sv"
