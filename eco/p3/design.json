{
  "top": "frc",
  "files": [
    "build/p3/source/rtl/frc_pkg.sv",
    "build/p3/source/rtl/capture.sv",
    "build/p3/source/rtl/capture_difference.sv",
    "build/p3/source/rtl/capture_fifo.sv",
    "build/p3/source/rtl/capture_sync_duty.sv",
    "build/p3/source/rtl/capture_writer.sv",
    "build/p3/source/rtl/clock_gate.sv",
    "build/p3/source/rtl/config_port.sv",
    "build/p3/source/rtl/config_port_counter.sv",
    "build/p3/source/rtl/config_port_register.sv",
    "build/p3/source/rtl/frame_buffer.sv",
    "build/p3/source/rtl/frame_buffer_reader.sv",
    "build/p3/source/rtl/frame_buffer_slice.sv",
    "build/p3/source/rtl/frame_buffer_slots.sv",
    "build/p3/source/rtl/frame_buffer_writer.sv",
    "build/p3/source/rtl/horizontal_scaler.sv",
    "build/p3/source/rtl/horizontal_scaler_filter.sv",
    "build/p3/source/rtl/raster_generator.sv",
    "build/p3/source/rtl/reset_sync.sv",
    "build/p3/source/rtl/sram_1p_256x64.sv",
    "build/p3/source/rtl/sram_1p_64x64.sv",
    "build/p3/source/rtl/sram_2p_256x32.sv",
    "build/p3/source/rtl/sync_bit.sv",
    "build/p3/source/rtl/timing_controller.sv",
    "build/p3/source/rtl/timing_controller_divider.sv",
    "build/p3/source/rtl/timing_controller_matcher.sv",
    "build/p3/source/rtl/timing_controller_measure.sv",
    "build/p3/source/rtl/timing_controller_period.sv",
    "build/p3/source/rtl/vertical_scaler.sv",
    "build/p3/source/rtl/vertical_scaler_fetch.sv",
    "build/p3/source/rtl/vertical_scaler_filter.sv",
    "build/p3/source/rtl/vertical_scaler_line_port.sv",
    "build/p3/source/rtl/vertical_scaler_read.sv",
    "build/p3/source/rtl/vertical_scaler_sample_fifo.sv",
    "build/p3/source/rtl/frc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "cap_clk",
      "period_ns": 12.12,
      "target_ns": 12.12
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cap_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "frc_tb",
    "files": [
      "tb/frc_tb_pkg.sv",
      "tb/pll_model.sv",
      "tb/adc_source.sv",
      "tb/axi_memory.sv",
      "tb/config_master.sv",
      "tb/video_monitor.sv",
      "tb/frc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=mode_change",
      "+test=sync_coincident",
      "+test=slot_collision",
      "+test=errors",
      "+test=config",
      "+test=irregular",
      "+test=same_rate",
      "+test=pll_relock",
      "+test=burst_abort",
      "+test=overspeed"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/frc_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/frc_func.sdc"
    ]
  },
  "goal": {
    "figure": "output_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Modeling and Analysis of Arithmetic-Oriented eFPGA Architectures"
    ]
  }
}
