// ==========================================================================
// timing_controller_measure.sv  Frame measurement crossing into core clock
// ==========================================================================

module timing_controller_measure
  import frc_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic                  capture_steady,

  // capture domain, held for a frame after each toggle
  input  logic                  measure_toggle,
  input  logic [LINE_BITS-1:0]  measure_lines,
  input  logic [11:0]           measure_hsync_width,
  input  logic [LINE_BITS-1:0]  measure_vsync_width,
  input  logic                  measure_hsync_polarity,
  input  logic                  measure_vsync_polarity,
  input  logic [PIXEL_BITS-1:0] measure_active_first,
  input  logic [PIXEL_BITS-1:0] measure_active_last,
  input  logic [LINE_BITS-1:0]  measure_active_top,
  input  logic [LINE_BITS-1:0]  measure_active_bottom,
  input  logic [31:0]           measure_sum_red,
  input  logic [31:0]           measure_sum_green,
  input  logic [31:0]           measure_sum_blue,

  // core copy, loaded together
  output logic                  loaded,
  output logic [LINE_BITS-1:0]  lines,
  output logic [11:0]           hsync_width,
  output logic [LINE_BITS-1:0]  vsync_width,
  output logic                  hsync_polarity,
  output logic                  vsync_polarity,
  output logic [PIXEL_BITS-1:0] active_first,
  output logic [PIXEL_BITS-1:0] active_last,
  output logic [LINE_BITS-1:0]  active_top,
  output logic [LINE_BITS-1:0]  active_bottom,
  output logic [31:0]           sum_red,
  output logic [31:0]           sum_green,
  output logic [31:0]           sum_blue
);

  logic       toggle_sync;
  logic       toggle_last;
  logic [2:0] load_delay;
  logic       load;
  logic       bank_clock;

  // toggle synchronizer
  sync_bit u_toggle_sync (
    .clock    (core_clk),
    .reset_n  (reset_n),
    .data_in  (measure_toggle),
    .data_out (toggle_sync)
  );

  // load three cycles after the change
  // A capture reset clears the bus and its toggle, so a change seen while
  // the capture side is not steady carries no frame and is dropped.
  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      toggle_last <= 1'b0;
      load_delay  <= '0;
      loaded      <= 1'b0;
    end else begin
      toggle_last <= toggle_sync;
      load_delay  <= {load_delay[1:0], toggle_sync != toggle_last} & {3{capture_steady}};
      loaded      <= load;
    end
  end

  assign load = load_delay[2];

  // measurement bank
  clock_gate u_bank_gate (
    .clock       (core_clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clock (bank_clock)
  );

  always_ff @(posedge bank_clock or negedge reset_n) begin
    if (!reset_n) begin
      lines          <= '0;
      hsync_width    <= '0;
      vsync_width    <= '0;
      hsync_polarity <= 1'b0;
      vsync_polarity <= 1'b0;
      active_first   <= '0;
      active_last    <= '0;
      active_top     <= '0;
      active_bottom  <= '0;
      sum_red        <= '0;
      sum_green      <= '0;
      sum_blue       <= '0;
    end else begin
      lines          <= measure_lines;
      hsync_width    <= measure_hsync_width;
      vsync_width    <= measure_vsync_width;
      hsync_polarity <= measure_hsync_polarity;
      vsync_polarity <= measure_vsync_polarity;
      active_first   <= measure_active_first;
      active_last    <= measure_active_last;
      active_top     <= measure_active_top;
      active_bottom  <= measure_active_bottom;
      sum_red        <= measure_sum_red;
      sum_green      <= measure_sum_green;
      sum_blue       <= measure_sum_blue;
    end
  end

endmodule
