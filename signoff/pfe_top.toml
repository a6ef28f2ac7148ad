# the bump pads as power sources, as the top's power grid stage writes them
include = ["signoff/pfe_top.limits.toml", "signoff/pfe_top.power.toml"]
design = "designs/pfe_top.json"

[files]
synth = "build/pfe_top/1_synth.v"
odb = "build/pfe_top/6_final.odb"
gds = "build/pfe_top/6_final.gds"

# each partition draws what its own sign-off run reads at the workload (run P9)
[power]
macro_mw.pfe_channel = 30.39

[[mode]]
name = "func"
sdc = ["constraints/pfe_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/pfe_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# the specification's port budgets apply to mission mode, and shift keeps the same shares of its 10 ns clocks
[[timing.port]]
name = ["sch_*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["mesh_*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["scan_*"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["clk", "pclk", "rst_n", "presetn"]
driver = "BUFx4_ASAP7_75t_R"

[[macro]]
name = "pfe_channel"
lef = "build/pfe_channel/views/pfe_channel.lef"
gds = "build/pfe_channel/6_final.gds"
lib = { slow = "build/pfe_channel/views/pfe_channel_ss.lib", typical = "build/pfe_channel/views/pfe_channel_tt.lib", fast = "build/pfe_channel/views/pfe_channel_ff.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches nine chains after placement, and the RTL ties scan_out low"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside pins, each taken by a two-stage synchronizer of its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in shift the first synchronizer stage also takes its scan input through the scan mux, which is not a functional path"

# synthesis merges the equal last stages of the reset pipeline under one of their names, so the synchronizer names this crossing
[[crossing]]
scheme = "synchroniser"
from = ["*"]
to = ["u_reset_ctrl*u_state_sync*"]
reason = "the core reset state reaches the APB half of the bridge through a two-stage pclk synchronizer"
gated_by = ["scan_en"]

# apb bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge*req"]
reason = "the four-phase request level, taken into clk by a two-stage synchronizer"
gated_by = ["scan_en"]

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge*ack"]
reason = "the four-phase acknowledge level, taken into pclk by a two-stage synchronizer"
gated_by = ["scan_en"]

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge*hold_write", "u_apb_bridge*hold_addr", "u_apb_bridge*hold_wdata"]
to = ["access_write", "access_addr", "access_wdata"]
reason = "held in pclk from before the request rises until its acknowledge is seen, and used in clk only while the synchronized request starts an access"

[[crossing]]
scheme = "qualified"
from = ["*answer_data", "*answer_error"]
reason = "held in clk from the access until the next request, and taken into pclk only when the synchronized acknowledge is seen"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "DLLx1 lockup latches on the scan hand-overs, open while clk is low. The RTL has scan_lockup between partitions, and the stitch adds scan_lockup_CHAIN_7 where each chain leaves partition 7 for the band"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no writable field lies above bit 23 (Interface specification, section APB registers), so write data bits 31 to 24 are never stored"
