# ------------------------------------------------------------------
# mc_chip.toml: signoff checks of the top level of one run
# ------------------------------------------------------------------

kind = "block"
kit = "asap7"
name = "mc_chip-$size-$arr-$run"
design = "signoff/mc_chip.design.json"
# The synthesised top holds only the clock mux and its select inverter
cells = 2
patience = 3

[vars]
size = "mini"
arr = "chip9"
run = "base"
# A variant's views lie under SIZE-VARIANT (variant = "-ecc2")
variant = ""

# Every run starts from the baseline's placement, so all share its
# synthesised netlist.
[files]
synth = "build/top/$size/$arr/base/results/asap7/mc_chip/base/1_2_yosys.v"
odb = "build/top/$size/$arr/$run/out/mc_chip.odb"
gds = "build/top/$size/$arr/$run/out/mc_chip.gds"

# ------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------
# The partitions were hardened and modelled at SS and FF alone, so the
# top has no typical corner. A partition's typical entry names its slow
# model for mc_chip_logic.toml, whose checks read pins and cell functions.
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "FF"
role = "fast"

# ------------------------------------------------------------------
# Partitions and their memories
# ------------------------------------------------------------------
[[macro]]
name = "mc_channel"
lef = "build/views/$size$variant/mc_channel/mc_channel.lef"
gds = "build/views/$size$variant/mc_channel/mc_channel.gds"
[macro.lib]
slow    = "build/views/$size$variant/mc_channel/mc_channel_slow.lib"
fast    = "build/views/$size$variant/mc_channel/mc_channel_fast.lib"
typical = "build/views/$size$variant/mc_channel/mc_channel_slow.lib"

[[macro]]
name = "mc_ecc"
lef = "build/views/$size$variant/mc_ecc/mc_ecc.lef"
gds = "build/views/$size$variant/mc_ecc/mc_ecc.gds"
[macro.lib]
slow    = "build/views/$size$variant/mc_ecc/mc_ecc_slow.lib"
fast    = "build/views/$size$variant/mc_ecc/mc_ecc_fast.lib"
typical = "build/views/$size$variant/mc_ecc/mc_ecc_slow.lib"

[[macro]]
name = "mc_frontend"
lef = "build/views/$size$variant/mc_frontend/mc_frontend.lef"
gds = "build/views/$size$variant/mc_frontend/mc_frontend.gds"
[macro.lib]
slow    = "build/views/$size$variant/mc_frontend/mc_frontend_slow.lib"
fast    = "build/views/$size$variant/mc_frontend/mc_frontend_fast.lib"
typical = "build/views/$size$variant/mc_frontend/mc_frontend_slow.lib"

[[macro]]
name = "fakeram7_64x21"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_256x34"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
[[mode]]
name = "func"
sdc = ["build/top/$size/$arr/$run/out/func.sdc"]

[[mode]]
name = "bypass"
sdc = ["build/top/$size/$arr/$run/out/bypass.sdc"]

# ------------------------------------------------------------------
# Timing limits
# ------------------------------------------------------------------
# The controller clock keeps its name clk_ctrl in bypass mode
# Source jitter and margin, assumed (test chip specification,
# section 11.5): hold 5 ps, setup 20 ps for every clock
[[timing.clock]]
name           = "clk_ctrl"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.005, 0.02]

[[timing.clock]]
name           = "clk_ctrl"
modes          = ["bypass"]
period_ns      = 1.25
uncertainty_ns = [0.005, 0.02]

[[timing.clock]]
name           = "clk_div"
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.005, 0.02]

[[timing.clock]]
name           = "clk_div"
modes          = ["bypass"]
period_ns      = 2.5
uncertainty_ns = [0.005, 0.02]

[[timing.clock]]
name           = "clk_host"
period_ns      = 1.25
uncertainty_ns = [0.005, 0.02]

# Logic outside the chip takes 30% of the period at every pin. The
# devices outside see the pad clocks, so budgets count from the pin edge.
# Each input is driven by a mid-size buffer and each output sees an
# assumed receiver of 5 fF.
[[timing.port]]
name       = "*"
input_pct  = [0, 30]
output_pct = [0, 30]
against    = "pin"
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5
