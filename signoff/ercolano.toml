include = "signoff/ercolano.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/ercolano/base/1_2_yosys.v"
odb = "build/flow/results/asap7/ercolano/base/6_final.odb"
gds = "build/flow/results/asap7/ercolano/base/6_final.gds"

# Each mode file sets its case analysis (and the shift periods) ahead of the block's constraints.
[[mode]]
name = "func"
sdc = ["flow/func.sdc", "flow/ercolano.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/shift.sdc", "flow/ercolano.sdc"]

# Scan shift: the functional port budgets hold at 100 MHz as well
[[timing.port]]
name = "chain_*"
modes = ["shift"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2

[[timing.port]]
name = "ref_*"
modes = ["shift"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "shot_*"
modes = ["shift"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Scan ports: the tester takes a third of the clk period
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.303]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.303]
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.333]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.333]
load_ff = 10

# Clocks, resets and test controls: the driver only
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "hclk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "hresetn"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_L"

# Behavioural models: the shipped fakeram models OR each write into the old
# word and the shipped register-file model has a single port.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]
