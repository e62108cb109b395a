include = "signoff/llr_port.limits.toml"
design = "build/eco/src/designs/llr_port.json"

[files]
synth = "build/r150/llr_port/synth.v"
def = "build/r150/llr_port/final.def"
gds = "build/r150/llr_port/final.gds"

# revision 02 at 150 MHz, laid out from synthesis with the grade's settings;
# the configuration keeps the name of the functional ECO on the frozen
# layouts that this layout replaces

[[mode]]
name = "func"
sdc = ["constraints/llr_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llr_port.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# the top's memory, for the testbench around the partition
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# port budgets of the partition, derived from the block's
[[timing.port]]
name = ["rx_data"]
modes = ["func"]
input_ns = [1.0, 5.264]
against = "pin"

[[timing.port]]
name = ["tx_data"]
modes = ["func"]
output_ns = [-1.4, 1.8]
against = "pin"

[[timing.port]]
name = ["core_rst_n", "cell_*", "up_*", "cfg_*", "event_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# scan ports in functional mode, which carry nothing outside
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[crossing]]
scheme = "synchroniser"
from = ["u_rx.u_fifo.write_gray", "u_rx.u_fifo.read_gray"]
reason = "Gray pointers of the receive FIFO, each bit through a two-stage llr_sync"

[[crossing]]
scheme = "qualified"
from = ["u_rx.u_fifo.storage"]
to = ["u_rx.u_fifo.read_data"]
reason = "FIFO entries, read only at addresses that the synchronized write pointer has passed"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["u_rx.u_lane_reset_core.stage1"]
modes = ["func"]
reason = "outside pin, asserted and released through a core_clk synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_rx.lane_clear_n"]
to = ["u_rx.u_lane_reset.stage1", "u_rx.u_lane_reset.stage2"]
modes = ["func"]
reason = "the core side's FIFO reset, registered on core_clk, asserted at once in the lane domain and released through the lane clock's synchronizer"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the scan stitching puts where a chain passes from one clock tree to another"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the layout flow; the RTL ties scan_out low"
