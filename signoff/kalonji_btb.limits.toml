# Kalonji-BTB sign-off limits, from the specification's targets
kind = "block"
kit = "asap7"
cells = 100000                    # ceiling: twice the estimate of 50,000 instances

[limits]
ir_drop_pct = 3.0                 # static drop per rail

[routing]
top_layer = "M7"                  # signals on M1 to M7
top_supply_layer = "M9"           # M8 and M9 carry power

[power]
macro_mw = { fakeram_256x64 = 2.0 }   # every L2 SRAM active

# Core clock, 800 MHz at SS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

# Scan shift clock, 100 MHz, same port
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

# Redirect from the branch unit, west edge
[[timing.port]]
name = "redirect_*"
modes = ["func"]
input_ns = [0.05, 0.60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Update and configuration from completion, south edge
[[timing.port]]
name = "upd_*"
modes = ["func"]
input_ns = [0.05, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Predictions to instruction fetch, west edge
[[timing.port]]
name = "pred_*"
modes = ["func"]
input_ns = [0.05, 0.60]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Reset, scan and anything else in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.05, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Every port in scan shift, from the tester
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# One prediction per cycle while the first level hits
[[goal]]
figure = "bench_predictions_per_kcycle"
min = 1000

# Second-level hit redirects fetch within five cycles of the first-level miss
[[goal]]
figure = "bench_l2_redirect_cycles"
max = 5

# Outline at RTL freeze: 1.25:1 at 50% starting utilization, die 175.878 x 140.670 um
[[goal]]
figure = "die_area_um2"
max = 24741
