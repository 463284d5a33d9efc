# ==========================================================================
# frc_common.toml  Sign-off settings shared by both revisions
# ==========================================================================

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement"

# --------------------------------------------------------------------------
# Crossings
# --------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "cap_rst_n"]
modes  = ["func"]
reason = "core_rst_n asserts the core domain and is released through a two-flop reset synchronizer of core_clk; cap_rst_n is sampled by a two-flop synchronizer of cap_clk, which asserts and releases the capture domain on its own edges; neither reaches the other domain's reset pins"

[[crossing]]
scheme = "synchroniser"
from   = ["u_timing_controller.capture_enable"]
reason = "capture enable enters a two-flop bit synchronizer of cap_clk, whose output clears the capture side of the FIFO through a reset synchronizer of cap_clk; a drop lasts at least one source frame"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cap_reset_sync.data_out"]
reason = "the sampled capture reset enters a two-flop bit synchronizer of core_clk, which the controller, the FIFO read side and the frame buffer read as data"

[[crossing]]
scheme = "synchroniser"
from   = ["pll_lock"]
reason = "the lock output of the pixel PLL is asynchronous to core_clk and enters a two-flop bit synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_capture_fifo.write_gray", "u_capture_fifo.read_gray"]
reason = "FIFO pointers cross in Gray code, one bit changing per step, each bit through a two-flop synchronizer; the crossing bound of one core_clk period keeps the skew between bits under one step"

[[crossing]]
scheme = "synchroniser"
from   = ["u_capture.hsync"]
reason = "one sampled copy of hsync reaches the period counter through a two-flop synchronizer, and only its edges are counted"

[[crossing]]
scheme = "synchroniser"
from   = ["u_capture.measure_toggle"]
reason = "the capture side toggles this bit once per frame after its measurement registers are loaded; the synchronized toggle qualifies the measurement bank"

[[crossing]]
scheme = "qualified"
from   = ["u_capture.measure_*", "u_capture.u_difference_*.measure_sum"]
reason = "frame measurements are held on cap_clk for a whole frame after the toggle; the core bank loads them through a clock gate enabled three cycles after the synchronized toggle changes"

[[crossing]]
scheme = "static"
from   = ["u_timing_controller.window_h_start", "u_timing_controller.window_h_width", "u_timing_controller.window_v_start", "u_timing_controller.window_v_height", "u_timing_controller.window_hsync_polarity", "u_timing_controller.window_vsync_polarity"]
reason = "the window and polarity registers load only when a mode entry is accepted, while capture_enable is low and the FIFO and capture are held idle; capture starts after the PLL has relocked, frames later"

# --------------------------------------------------------------------------
# Structure
# --------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axi_awlen", "axi_awsize", "axi_awburst", "axi_arlen", "axi_arsize", "axi_arburst", "axi_wstrb", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]", "axi_awaddr[6]", "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_araddr[6]"]
reason = "every burst is INCR of 16 beats of 8 bytes with all byte lanes, aligned to 128 bytes, so length, size, burst type, strobes and the low seven address bits are fixed"

[[allow]]
what   = "unread_input"
names  = ["axi_rlast"]
reason = "the read engine counts the 16 beats of each burst itself and issues a burst only when the line buffer can take all of them, so RLAST adds nothing"
