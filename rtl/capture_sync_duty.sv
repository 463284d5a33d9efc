// ==========================================================================
// capture_sync_duty.sv  Sync polarity and active width by duty
// ==========================================================================

module capture_sync_duty #(
  parameter int WIDTH = 12
) (
  input  logic             cap_clk,
  input  logic             reset_n,

  input  logic             level,
  input  logic             level_previous,
  input  logic             count_enable,

  output logic             polarity,
  output logic [WIDTH-1:0] active_width
);

  localparam logic [WIDTH-1:0] RUN_MAX = '1;

  logic             transition;
  logic [WIDTH-1:0] run_length;
  logic [WIDTH-1:0] high_length;
  logic [WIDTH-1:0] low_length;

  assign transition = level != level_previous;

  // run of the present level
  always_ff @(posedge cap_clk or negedge reset_n) begin
    if (!reset_n) begin
      run_length <= '0;
    end else if (transition) begin
      run_length <= WIDTH'(count_enable);
    end else if (count_enable && run_length != RUN_MAX) begin
      run_length <= run_length + 1'b1;
    end
  end

  // last complete run of each level
  always_ff @(posedge cap_clk or negedge reset_n) begin
    if (!reset_n) begin
      high_length <= '0;
      low_length  <= '0;
    end else if (transition) begin
      if (level_previous) begin
        high_length <= run_length;
      end else begin
        low_length <= run_length;
      end
    end
  end

  // The shorter level is the active one, and a tie reads as active low
  always_ff @(posedge cap_clk or negedge reset_n) begin
    if (!reset_n) begin
      polarity <= 1'b0;
    end else begin
      polarity <= high_length < low_length;
    end
  end

  assign active_width = polarity ? high_length : low_length;

endmodule
