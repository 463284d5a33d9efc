// ==========================================================================
// capture_sync_duty.sv  Sync polarity and active width by duty
// ==========================================================================

module capture_sync_duty #(
  parameter int WIDTH     = 12,
  parameter bit RUN_GATED = 1'b1
) (
  input  logic             cap_clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic             level,
  input  logic             level_previous,
  input  logic             count_enable,

  output logic             polarity,
  output logic [WIDTH-1:0] active_width,
  output logic             settled
);

  localparam logic [WIDTH-1:0] RUN_MAX = '1;

  logic             transition;
  logic [WIDTH-1:0] run_length;
  logic [WIDTH-1:0] high_length;
  logic [WIDTH-1:0] low_length;
  logic             run_whole;
  logic             high_whole;
  logic             low_whole;
  logic [WIDTH-1:0] high_compared;
  logic [WIDTH-1:0] low_compared;

  logic             run_clock;
  logic             high_clock;
  logic             low_clock;

  assign transition = level != level_previous;

  // run of the present level
  // A run counted on every clock has no cycle to skip, so its gate is
  // left out rather than held open.
  if (RUN_GATED) begin : g_run_gate
    clock_gate u_run_gate (
      .clock       (cap_clk),
      .enable      (transition || count_enable),
      .test_enable (scan_en),
      .gated_clock (run_clock)
    );
  end else begin : g_run_clock
    assign run_clock = cap_clk;
  end

  always_ff @(posedge run_clock or negedge reset_n) begin
    if (!reset_n) begin
      run_length <= '0;
    end else if (transition) begin
      run_length <= WIDTH'(count_enable);
    end else if (count_enable && run_length != RUN_MAX) begin
      run_length <= run_length + 1'b1;
    end
  end

  // A reset cuts the run in progress, so the run counts as whole only
  // from the first transition after the reset
  always_ff @(posedge run_clock or negedge reset_n) begin
    if (!reset_n) begin
      run_whole <= 1'b0;
    end else if (transition) begin
      run_whole <= 1'b1;
    end
  end

  // last complete run of each level
  clock_gate u_high_gate (
    .clock       (cap_clk),
    .enable      (transition && level_previous),
    .test_enable (scan_en),
    .gated_clock (high_clock)
  );

  clock_gate u_low_gate (
    .clock       (cap_clk),
    .enable      (transition && !level_previous),
    .test_enable (scan_en),
    .gated_clock (low_clock)
  );

  always_ff @(posedge high_clock or negedge reset_n) begin
    if (!reset_n) begin
      high_length <= '0;
      high_whole  <= 1'b0;
    end else begin
      high_length <= run_length;
      high_whole  <= run_whole;
    end
  end

  always_ff @(posedge low_clock or negedge reset_n) begin
    if (!reset_n) begin
      low_length <= '0;
      low_whole  <= 1'b0;
    end else begin
      low_length <= run_length;
      low_whole  <= run_whole;
    end
  end

  // The shorter level is the active one, and a tie reads as active low.
  // A level with no whole run since reset counts as saturated, so that a
  // run cut by a capture reset is never taken for the active one.
  assign high_compared = high_whole ? high_length : RUN_MAX;
  assign low_compared  = low_whole ? low_length : RUN_MAX;

  always_ff @(posedge cap_clk or negedge reset_n) begin
    if (!reset_n) begin
      polarity <= 1'b0;
      settled  <= 1'b0;
    end else begin
      polarity <= high_compared < low_compared;
      settled  <= high_whole && low_whole;
    end
  end

  assign active_width = polarity ? high_length : low_length;

endmodule
