include = "signoff/pfe_channel.limits.toml"
design = "designs/pfe_channel.json"

[files]
synth = "build/pfe_channel/1_synth.v"
odb = "build/pfe_channel/6_final.odb"
gds = "build/pfe_channel/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pfe_channel.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/pfe_channel.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# partition budgets, derived from the top's crossing plan
[[timing.port]]
name = ["sch_*"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["xbar_req_*", "xbar_flit_*", "bw_take", "evt_*"]
output_pct = [0, 80]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# the band holds these at least 30 ps after the mean clock at every corner, and the configuration and the reset
# reach the pins by 69% and 46% of the period on run T30 (Design plan, section Port budgets)
[[timing.port]]
name = ["xbar_grant_*"]
modes = ["func"]
input_ns = [0.030, 0.94435]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["xbar_grant_*"]
modes = ["shift"]
input_ns = [0.030, 8.5]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.030, 0.8888]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["cfg_*"]
modes = ["shift"]
input_ns = [0.030, 8.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.030, 0.6666]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_ns = [0.030, 6.0]
driver = "BUFx4_ASAP7_75t_R"

# the tokens come from the bucket under the partition
[[timing.port]]
name = ["bw_token_ok"]
modes = ["func"]
input_ns = [0.030, 0.5555]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["bw_token_ok"]
modes = ["shift"]
input_ns = [0.030, 5.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_*"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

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
reason = "the flow swaps flops for scan flops and stitches eight chains after placement, and the RTL ties scan_out low"
