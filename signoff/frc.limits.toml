# ==========================================================================
# frc.limits.toml  Specification limits of the FRC block
# ==========================================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 30000                       # about 30,000 cells; sign-off allows 1.5 times

[limits]
ir_drop_pct = 3                     # static drop per rail

[routing]
top_layer        = "Metal5"         # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"      # TopMetal2 belongs to the chip

# ------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name           = ["cap_clk"]
modes          = ["func"]
period_ns      = 12.12
uncertainty_ns = [0.05, 0.364]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# ------------------------------------------------------------------------
# Port budgets, as a share of the port clock period
# ------------------------------------------------------------------------

[[timing.port]]
name       = ["scan_*"]
modes      = ["func", "shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name       = ["axi_*"]
modes      = ["func"]
input_pct  = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name       = ["vid_*"]
modes      = ["func"]
output_pct = [0, 40]

[[timing.port]]
name       = ["cfg_*"]
modes      = ["func"]
input_pct  = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name       = ["pll_*"]
modes      = ["func"]
input_pct  = [0, 35]
output_pct = [0, 35]

[[timing.port]]
name       = ["adc_*"]
modes      = ["func"]
input_pct  = [0, 40]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 20

# ------------------------------------------------------------------------
# Throughput, from the testbench workload run
# ------------------------------------------------------------------------

[[goal]]
figure = "bench_output_pixels_per_cycle"
min    = 1.0

[[goal]]
figure = "bench_capture_dropped_samples"
max    = 0

# ------------------------------------------------------------------------
# Outline, fixed at RTL freeze: 54% of the core less the keep-out, 1.3:1
# ------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 4911200                    # 2,525 x 1,945 um
