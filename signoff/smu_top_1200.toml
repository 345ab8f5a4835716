include = "signoff/smu_top_1200.limits.toml"
design = "designs/smu_top_1200.json"
patience = 2

[vars]
flow = "build/flow_1200/orfs/results/asap7/smu_top/base"
# the final database: base, or eco after the timing ECO
final = "$flow"
engine = "build/flow_1200/orfs/results/asap7/smu_engine/base"
engine_views = "build/flow_1200/abstract/6_final"
# the engine's LEF as the top's layout read it
engine_lef = "$engine_views"

[files]
synth = "$flow/1_2_yosys.v"
odb = "$final/6_final.odb"
gds = "$final/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/smu_top.sdc"]
vars = { SMU_CLK_PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/smu_top_shift.sdc"]
vars = { SMU_CLK_PERIOD = "833" }

# The row engine of this grade, hardened once and placed four times, and its
# own sign-off run
[[macro]]
name = "smu_engine"
report = "build/signoff/smu_engine_1200/report.json"
lef = "$engine_lef/smu_engine.lef"
gds = "$engine/6_final.gds"
lib = { slow = "$engine_views/smu_engine_slow.lib", typical = "$engine_views/smu_engine_typ.lib", fast = "$engine_views/smu_engine_fast.lib" }

# Memories inside the engine, for its RTL
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

# Gamma/beta store
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops after the floorplan and stitches the top's four chains after global placement"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_port.request", "u_regs.acknowledge"]
gated_by = ["u_reset.register_rst_n"]
reason = "the request and acknowledge levels of the four-phase handshake, each through a two-stage smu_sync. The core side's synchronizer is cleared by the register block's reset, which is asserted 20 clk edges after the core's own and released with it"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_port.access_index", "u_regs.u_port.access_we", "u_regs.u_port.access_wdata", "u_regs.read_data"]
reason = "loaded before the request rises (read data before the acknowledge rises) and held until the handshake closes. The core reads them only while its synchronized request is high, and the port takes read data only when its synchronized acknowledge arrives"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a two-stage smu_reset_sync in each domain that uses them"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "the reset synchronizers have asynchronous resets, which no ASAP7 scan flop has, so they stay out of the chains and keep their functional structure in shift"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "register addresses are byte addresses of 32-bit words, and the two low bits are ignored"

[power]
workload = "test=workload"
