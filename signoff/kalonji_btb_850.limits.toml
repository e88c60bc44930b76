# Kalonji-BTB sign-off limits of the 850 MHz speed grade, from the specification's targets
# Same block, same outline and layers; the core clock and the port budgets of the faster grade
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

# Core clock, 850 MHz at SS: the quarter-rate clock of the DDR5-6800 controller
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.040]

# Scan shift clock, 100 MHz, same port
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

# Port budgets keep the 800 MHz grade's share of the period: 48%, 52% and 36%
# Redirect from the branch unit, west edge
[[timing.port]]
name = "redirect_*"
modes = ["func"]
input_ns = [0.05, 0.565]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Update and configuration from completion, south edge
[[timing.port]]
name = "upd_*"
modes = ["func"]
input_ns = [0.05, 0.612]
output_ns = [0.0, 0.612]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Predictions to instruction fetch, west edge
[[timing.port]]
name = "pred_*"
modes = ["func"]
input_ns = [0.05, 0.565]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Reset, scan and anything else in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.05, 0.612]
output_ns = [0.0, 0.612]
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

# The 800 MHz grade's outline, kept: die 175.878 x 140.670 um
[[goal]]
figure = "die_area_um2"
max = 24741
