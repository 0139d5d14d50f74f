# Troon-SYG bank partition: sign-off configuration
include = ["signoff/syg_bank.limits.toml", "signoff/syg_bank.faults.toml"]
design = "designs/syg_bank.json"
patience = 3

[files]
synth = "build/syg_bank/synth.v"
def = "build/syg_bank/final.def"
gds = "build/syg_bank/final.gds"

# Modes, mission mode first
[[mode]]
name = "func"
sdc = ["constraints/syg_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/syg_bank_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/syg_bank_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/syg_bank_mbist.sdc"]

# Macros
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added in the layout flow"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches join chain hops of more than 40 um; the latch of a partition exit is a top cell"

# Port budgets of the partition, as its constraints give them
[[timing.port]]
name = ["rst_n", "req_*", "cfg_*", "bist_start"]
input_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["req_ready", "rsp_*", "stat_*", "bist_done", "bist_fail*"]
output_ns = [0.0, 0.6]
load_ff = 5.0

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 5.0

[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.1]
load_ff = 5.0

[[timing.port]]
name = ["clk", "scan_en", "test_mode"]
driver = "BUFx2_ASAP7_75t_R"
