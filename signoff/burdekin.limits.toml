kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# CORE CLOCK
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 9.765625
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# SAMPLE STREAM
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 10

# RESULT STREAM
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]
driver = "sg13g2_buf_4"
load_ff = 10

# RESET
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 4.9]
driver = "sg13g2_buf_4"

# OTHER PORTS AND MODES
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# SUSTAINED WORKLOAD
[[goal]]
figure = "bench_cycles_per_frame"
max = 200

[[goal]]
figure = "bench_backpressure_cycles"
max = 0

[[goal]]
figure = "bench_sustained_frames"
min = 1536

# OUTLINE AT RTL FREEZE
# 1.6:1 at 53% starting utilization: die 2722.08 x 1701.00 um in release 1.0, 2710.08 x 1693.44 um from release 1.1
[[goal]]
figure = "die_area_um2"
max = 4631000

# WORKLOAD POWER FROM RELEASE 1.1
# Release 1.0 drew 61.7 mW at the workload (typical corner, functional mode)
[[goal]]
figure = "power_mw"
max = 50.0
