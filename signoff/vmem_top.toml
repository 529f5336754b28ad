include = "signoff/vmem_top.limits.toml"
design = "design.json"
# the top holds 140,000 cells with its slices, so every tool gets four times its usual time
patience = 4

[files]
synth = "build/flow/vmem_top/synth/results/asap7/vmem_top/base/1_2_yosys.v"
odb = "build/flow/vmem_top/final/vmem_top.odb"
gds = "build/flow/vmem_top/final/vmem_top.gds"

[[mode]]
name = "func"
sdc = ["flow/vmem_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/vmem_top/shift.sdc"]

# own model: the kit's model ORs writes into the stored word
[[macro]]
name = "fakeram7_256x34"
model = ["tb/fakeram7_256x34.sv"]

[[macro]]
name = "vmem_slice"
lef = "build/flow/vmem_slice/abstract/vmem_slice.lef"
gds = "build/flow/vmem_slice/final/vmem_slice.gds"
lib = { slow = "build/flow/vmem_slice/abstract/vmem_slice_slow.lib", typical = "build/flow/vmem_slice/abstract/vmem_slice_typical.lib", fast = "build/flow/vmem_slice/abstract/vmem_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0, "u_slice_*/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# port budgets that the specification leaves to the implementation
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.455]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.455]

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.455]

# chain 8 shifts on pclk
[[timing.port]]
name = "scan_in[8]"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.455]

# the functional ports keep their budgets while the clock shifts at 100 MHz
[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 0.410]

[[timing.port]]
name = "fill_*"
modes = ["shift"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = "rd_*"
modes = ["shift"]
output_ns = [0.0, 0.365]

# clock-domain crossings of the register interface
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_toggle", "u_config.acknowledge_toggle"]
reason = "the request and acknowledge toggles of the register handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_reset_sync.u_sync.sync_out"]
reason = "the APB logic reset into the clk side of the register bridge, through a two-flop synchronizer and one more flop"
[[crossing]]
scheme = "synchroniser"
from = ["u_config.clock_side_rst_n"]
reason = "the clk side's reset state (register reset_delay, named by its output clock_side_rst_n in the netlist) back to the APB side, which clears its request toggle only once it sees it"
[[crossing]]
scheme = "qualified"
from = ["u_apb.request_write", "u_apb.request_index", "u_apb.request_data", "u_apb.parity_invert", "u_apb.border", "u_apb.tile_width", "u_apb.tile_height"]
reason = "held by the APB side while its request toggle is open, and loaded by the clk side only when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_config.response_data", "u_config.response_error"]
reason = "held by the clk side until the APB side sees the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset port enters only its reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test mode hands each raw reset straight to its domain's flip-flops, which scan controls while shifting"

# register read data bits that no register defines
[[allow]]
what = "constant_output"
names = ["apb_rdata[24]", "apb_rdata[27]", "apb_rdata[29]", "apb_rdata[31]"]
reason = "no register has these bits, and the interface's register section says that unused bits read as 0"

# inputs that the register interface does not need
[[allow]]
what = "unread_input"
names = ["apb_enable"]
reason = "the slave starts a transfer at its setup phase and ends it with apb_ready, so the access phase needs no decode"

[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "registers are whole words, so the byte offset within a word is ignored"

[[allow]]
what = "unread_input"
names = ["apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "no register has bits above 23"
