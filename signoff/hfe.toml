include = "signoff/hfe.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/hfe/base/1_2_yosys.v"
odb = "build/flow/results/asap7/hfe/base/6_final.odb"
gds = "build/flow/results/asap7/hfe/base/6_final.gds"

# project models with plain writes; the kit's OR each write into the old word
[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
