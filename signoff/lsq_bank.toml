# lsq_bank partition, placed eight times under lsq_top
include = "signoff/lsq_bank.limits.toml"
design = "designs/lsq_bank.json"
patience = 3

[files]
synth = "build/lsq_bank/synth/lsq_bank.v"
def = "build/lsq_bank/final/lsq_bank.def"
gds = "build/lsq_bank/final/lsq_bank.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/lsq_bank.sdc", "flow/constraints/lsq_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/lsq_bank_shift.sdc"]

# Port budgets of the partition, from the top's stage budgets (Inshore-LSQ plan, Timing budget)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeregfile_32x46"
lef = "build/macros/lef/fakeregfile_32x46.lef"
lib = "build/macros/lib/fakeregfile_32x46_0.7v_25c.lib"
model = ["build/macros/verilog/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained by location after global placement"
