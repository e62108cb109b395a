`verilator_config
// the kit's port lists are not under review
lint_off -rule DECLFILENAME -file "*/tests/unit/tx/*"
lint_off -rule UNUSEDSIGNAL -file "*/tests/unit/tx/*"
lint_off -rule UNDRIVEN -file "*/tests/unit/tx/*"
// the package serves the top too
lint_off -rule UNUSEDPARAM -file "*llr_pkg.sv"

// deliberate: the chains are stitched through the partition by the layout flow
lint_off -rule UNUSEDSIGNAL -file "*llr_port.sv" -match "*scan_in*"
// deliberate: the payload bit steers the receiver's upstream path, not the transmit side
lint_off -rule UNUSEDSIGNAL -file "*llr_port.sv" -match "*hdr_payload*"
// deliberate: holds and releases act on whole chunks, so the slot bits within a chunk are not needed
lint_off -rule UNUSEDSIGNAL -file "*llr_slot_table.sv" -match "*_slot*"
