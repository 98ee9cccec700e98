include = "signoff/ercolano.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/ercolano/base/1_2_yosys.v"
odb = "build/flow/results/asap7/ercolano/base/6_final.odb"
gds = "build/flow/results/asap7/ercolano/base/6_final.gds"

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
