include = ["signoff/nce.limits.toml", "signoff/nce.power.toml"]
design = "design.json"
patience = 4
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/flow/results/asap7/nce/base/1_2_yosys.v"
odb = "build/flow/results/asap7/nce/eco/6_final.odb"
gds = "build/flow/results/asap7/nce/eco/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# both reset pins enter through two-flop synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins at the block edge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after synthesis"

# trailer fields that are the same for every block (MODELS, part of the format version) and the two low bits of the first
# partial sum, which are always zero, are loaded as constants, so synthesis ties them off and removes the registers
[[retimed]]
registers = ["control.tr_word[49]", "control.tr_word[51]", "control.tr_word[52]", "mixer.partial[0][0]", "mixer.partial[0][1]"]
reason = "constant registers removed by synthesis"

# scan ports are idle in functional mode, so their budget is only kept tight
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "lockup latch where a scan chain passes from the cfg_clk registers to the clk registers"

[[allow]]
what = "constant_output"
names = ["m_axis_tkeep[0]"]
reason = "every word carries at least its first byte: data, partial, trailer and abort words alike"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[3]"]
reason = "registers are whole words, so the byte offset is ignored, and no writable register has bits 31 to 24"
