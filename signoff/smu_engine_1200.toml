include = "signoff/smu_engine_1200.limits.toml"
design = "designs/smu_engine_1200.json"

[vars]
flow = "build/flow_1200/orfs/results/asap7/smu_engine/base"
# the final database: base, or eco after the timing ECO
final = "$flow"

[files]
synth = "$flow/1_2_yosys.v"
odb = "$final/6_final.odb"
gds = "$final/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/smu_engine.sdc"]
vars = { SMU_CLK_PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/smu_engine_shift.sdc"]
vars = { SMU_CLK_PERIOD = "833" }

# Half a period on each side of every port, against the mean clock arrival
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4165]
output_ns = [0.0, 0.4165]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan shift, 2 ns on each side as at the top
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

# Gamma/beta store of the top, for the bench that tests the engine in place
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops after the floorplan and stitches the four chains after global placement"

[[allow]]
what = "constant_output"
names = ["spare_out"]
reason = "reserved for the B stepping and held low in this revision"

[[allow]]
what = "unread_input"
names = ["st_mean[21]", "st_mean[22]", "st_mean[23]", "st_mean[24]", "st_mean[25]", "st_mean[26]", "st_mean[27]", "st_mean[28]", "st_mean[29]", "st_mean[30]", "st_mean[31]"]
reason = "the mean of values below 2 in magnitude, with 18 fraction bits, fits in 21 bits, and the upper bits only repeat its sign"

[power]
workload = "test=workload"
