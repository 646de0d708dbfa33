# Adrastea-SRE functional ECO revision: limits from the specification, the same as the 1,100 MHz timing ECO revision
kind = "block"
kit = "asap7"

# planned size ceiling: twice the 47,000-cell estimate
cells = 94000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# IR analysis: no power is added to a macro, so each carries its own Liberty power at the workload, which is above
# the specification's assumption of 3 mW per shadow bank and 1.5 mW for each other macro

[timing]
# bound on every crossing and asynchronous input: one core period at 1,100 MHz
max_delay_ns = 0.9

# core clock, 1,100 MHz; setup uncertainty 3% of the period, hold 10 ps
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.0273]

# scan shift at 100 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# APB clock, 100 MHz, asynchronous to the core clock
[[timing.clock]]
name = ["apb_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# memory-controller ports: 35% of the period
[[timing.port]]
name = ["mc0_*", "mc1_*"]
modes = ["func"]
input_pct = [0.0, 35.0]
output_pct = [0.0, 35.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# lookup-pipeline ports: 45% of the period
[[timing.port]]
name = ["lk0_*", "lk1_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# pass-through bus: 50% of the period
[[timing.port]]
name = ["pt_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# APB and interrupt: 4 ns in both modes
[[timing.port]]
name = ["apb_p*", "irq"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# every port in scan shift, scan ports included: half the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# drive and load of every port, clocks and resets included
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# sustained workload: one request and one return per channel per cycle
[[goal]]
figure = "bench_requests_per_cycle"
min = 1.0

[[goal]]
figure = "bench_returns_per_cycle"
min = 1.0

# outline fixed at RTL freeze: 133.056 by 186.300 um, from 54% starting utilization, height 1.4 times width
[[goal]]
figure = "die_area_um2"
min = 24780.0
max = 24800.0
