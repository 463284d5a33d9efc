// ==========================================================================
// capture_difference.sv  Sum of neighbour differences, one color
// ==========================================================================

module capture_difference (
  input  logic        cap_clk,
  input  logic        measure_clock,
  input  logic        reset_n,
  input  logic        scan_en,

  // one color of the pixel pair
  input  logic [7:0]  sample0,
  input  logic [7:0]  sample1,
  input  logic        inner_enable,
  input  logic        cross_enable,
  input  logic        frame_end,

  output logic [31:0] measure_sum
);

  logic [7:0]  sample_previous;
  logic [8:0]  inner_signed;
  logic [8:0]  cross_signed;
  logic [7:0]  inner_magnitude;
  logic [7:0]  cross_magnitude;
  logic [7:0]  inner_difference;
  logic [7:0]  cross_difference;
  logic [32:0] sum_total;
  logic [31:0] sum_next;
  logic [31:0] sum;

  // absolute differences inside the pair and to the previous pair
  assign inner_signed    = {1'b0, sample1} - {1'b0, sample0};
  assign cross_signed    = {1'b0, sample0} - {1'b0, sample_previous};
  assign inner_magnitude = inner_signed[8] ? 8'(-inner_signed) : inner_signed[7:0];
  assign cross_magnitude = cross_signed[8] ? 8'(-cross_signed) : cross_signed[7:0];

  always_ff @(posedge cap_clk or negedge reset_n) begin
    if (!reset_n) begin
      sample_previous  <= '0;
      inner_difference <= '0;
      cross_difference <= '0;
    end else begin
      sample_previous  <= sample1;
      inner_difference <= inner_enable ? inner_magnitude : 8'd0;
      cross_difference <= cross_enable ? cross_magnitude : 8'd0;
    end
  end

  // saturating frame sum
  assign sum_total = {1'b0, sum} + 33'(inner_difference) + 33'(cross_difference);
  assign sum_next  = sum_total[32] ? 32'hFFFF_FFFF : sum_total[31:0];

  // The sum moves only with a difference or a frame end
  logic sum_clock;

  clock_gate u_sum_gate (
    .clock       (cap_clk),
    .enable      (frame_end || (|inner_difference) || (|cross_difference)),
    .test_enable (scan_en),
    .gated_clock (sum_clock)
  );

  always_ff @(posedge sum_clock or negedge reset_n) begin
    if (!reset_n) begin
      sum <= '0;
    end else if (frame_end) begin
      sum <= '0;
    end else begin
      sum <= sum_next;
    end
  end

  // no reset, as for the rest of the measurement bus
  always_ff @(posedge measure_clock) begin
    measure_sum <= sum_next;
  end

endmodule
