# dtmb_fec_spares: the specification's sign-off limits for release 1.3's database with spare cells placed before tape-out

kind = "block"
kit = "asap7"
cells = 100000                       # twice the planned 50,000 instances

[limits]
ir_drop_pct = 3.0                    # per rail

[routing]
top_layer = "M7"                     # signals on M1 to M7
top_supply_layer = "M9"              # M8 and M9 carry power

[power]
macro_mw = { fakeram7_64x256 = 3.0, fakeram_256x128 = 4.0 }

[[corner]]
name = "SS"                          # 0.63 V, 100 C: setup and hold
role = "slow"
[[corner]]
name = "TT"
role = "typical"
[[corner]]
name = "FF"                          # hold
role = "fast"

[timing]
max_delay_ns = 0.909                 # crossings and asynchronous inputs: one core period

# Clocks: shift first, since the first entry that matches binds
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk_fab"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Port budgets: every port in shift, then each interface in func
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["llr_*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = ["ts_*"]
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]

[[timing.port]]
name = ["pass_*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput: four 64QAM channels, PN420, every codeword at the iteration cap
[[goal]]
figure = "bench_cycles_per_codeword"
max = 50000

# Outline of release 1.0, kept by the ECO: 240.192 x 222.480 um die, 48 % utilization, aspect 1.08
[[goal]]
figure = "die_area_um2"
max = 53438
