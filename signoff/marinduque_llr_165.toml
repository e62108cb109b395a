include = "signoff/marinduque_llr_165.limits.toml"
design = "build/g165/src/design.json"
patience = 4

# the partition's views; -D block_dir=FOLDER judges another build of them
[vars]
block_dir = "build/g165"

[files]
synth = "build/g165/marinduque_llr/synth.v"
def = "build/g165/marinduque_llr/final.def"
gds = "build/g165/marinduque_llr/final.gds"

# the die of the grade's floorplan: the partitions sized at 66.3 % from the
# grade's synthesis and the top's share holding its cells at 62 % give
# 3,838.56 x 1,701.00 um (doc: Marinduque-LLR at 165 MHz, section Outline)
[[goal]]
figure = "die_area_um2"
max = 6.53e6

# the workload's activity at the grade's core period; the testbench keeps its
# receive clocks at 6.664 ns
[power]
workload = "test=workload +period_ns=6.060"

[[mode]]
name = "func"
sdc = ["constraints/marinduque_llr_165.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/marinduque_llr_165.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "llr_port"
lef = "$block_dir/llr_port/abstract.lef"
gds = "$block_dir/llr_port/final.gds"
lib = { slow = "$block_dir/llr_port/abstract_slow.lib", typical = "$block_dir/llr_port/abstract_typ.lib", fast = "$block_dir/llr_port/abstract_fast.lib" }

# scan ports in functional mode, which carry nothing outside
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axil_rst_n"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released through llr_reset_sync"

[[crossing]]
scheme = "other"
from = ["rx_rst_n_*"]
to = ["u_port_*.rx_rst_n"]
modes = ["func"]
reason = "outside pins that go straight to the partitions, which synchronize them (the partition's own crossing entries)"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the scan stitching puts where a chain passes from one clock tree to another"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "registers are word aligned and the slave ignores address bits 1 and 0, as the interface specifies"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every access gets response OKAY, as the interface specifies"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the layout flow; the RTL ties scan_out low"
