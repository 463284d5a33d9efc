{
  "top": "frc",
  "files": [
    "rtl/frc_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_bit.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/capture.sv",
    "rtl/capture_fifo.sv",
    "rtl/timing_controller.sv",
    "rtl/frame_buffer.sv",
    "rtl/vertical_scaler.sv",
    "rtl/horizontal_scaler.sv",
    "rtl/raster_generator.sv",
    "rtl/config_port.sv",
    "rtl/frc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.5, "target_ns": 7.5},
    {"port": "cap_clk", "period_ns": 12.12, "target_ns": 12.12}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cap_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "frc_tb",
    "files": ["tb/frc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/frc_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/frc_func.sdc"]},
  "goal": {"figure": "output_pixels_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Modeling and Analysis of Arithmetic-Oriented eFPGA Architectures"]}
}
