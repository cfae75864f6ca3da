kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# CLOCKS

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "lnk_clk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

[[timing.clock]]
name = "res_clk"
modes = ["func", "bist"]
period_ns = 17.39
uncertainty_ns = [0.05, 0.522]

# PORTS

[[timing.port]]
name = ["lnk_d*", "lnk_frame", "lnk_rf"]
modes = ["func", "bist"]
input_ns = [1.0, 4.5]
against = "pin"

[[timing.port]]
name = ["res_d*", "res_frame"]
modes = ["func", "bist"]
output_ns = [0.0, 7.8]
against = "pin"

[[timing.port]]
name = "ring_in"
modes = ["func", "bist"]
input_ns = [0.0, 45.0]
against = "pin"

[[timing.port]]
name = "ring_out"
modes = ["func", "bist"]
output_ns = [0.0, 45.0]
against = "pin"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

# GOALS

[[goal]]
figure = "bench_max_bist_cycles"
max = 25000

# Four fit lanes, as the four-lane derivative: the lane count is part of its
# function.
[[goal]]
figure = "bench_fit_lanes"
min = 4
max = 4

[[goal]]
figure = "result_deadline_slack_cycles"
value = "65536 / bench_fit_lanes + 600 - bench_max_result_cycles"
min = 0

# Outline at the clock-gated part's RTL freeze: its trial placement predicts
# 963,291 um2 of final cells, gates and their hold cells counted, which with
# 1,203,010 um2 of macros gives a core of 2,056.32 um (68 steps of the 30.24 um
# grid) at 51.2% predicted utilization, and 52.8% one step less. The band table
# derived from that placement needs 2,022.7 um. The die is 2,782.08 um with
# 362.88 um of pad ring on each side (7,739,969 um2), the ceiling below.
[[goal]]
figure = "die_area_um2"
max = 7.74e6
