include = ["signoff/nce.limits.toml", "signoff/nce.power.toml"]
design = "design.json"
patience = 4
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/flow/results/asap7/nce/base/1_2_yosys.v"
odb = "build/flow/results/asap7/nce/base/6_final.odb"
gds = "build/flow/results/asap7/nce/base/6_final.gds"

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

# scan ports are idle in functional mode, so their budget is only kept tight
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
