// ==========================================================================
// vertical_scaler_filter.sv  Four-tap vertical filter of one color
// ==========================================================================

module vertical_scaler_filter
  import frc_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            reset_n,
  input  logic                            scan_en,

  // two lanes from each line buffer, and the load of each stage
  input  logic [VTAPS-1:0][15:0]          samples,
  input  logic [3:0]                      stage_load,

  // coefficients of the line, ordered by line buffer
  input  logic                            coefficient_load,
  input  logic [VTAPS-1:0][COEF_BITS-1:0] coefficients,

  // lane 0 in bits 7:0, lane 1 in bits 15:8
  output logic [15:0]                     result
);

  localparam int PRODUCT_BITS = COEF_BITS + 8;

  // ------------------------------------------------------------------------
  // Coefficients of the line
  // ------------------------------------------------------------------------

  logic                            coefficient_clock;
  logic [VTAPS-1:0][COEF_BITS-1:0] coefficient;

  clock_gate u_coefficient_gate (
    .clock       (core_clk),
    .enable      (coefficient_load),
    .test_enable (scan_en),
    .gated_clock (coefficient_clock)
  );

  always_ff @(posedge coefficient_clock or negedge reset_n) begin
    if (!reset_n) begin
      coefficient <= '0;
    end else begin
      coefficient <= coefficients;
    end
  end

  // ------------------------------------------------------------------------
  // Stage clocks
  // ------------------------------------------------------------------------

  logic sample_clock;
  logic product_clock;
  logic pair_sum_clock;
  logic total_clock;

  clock_gate u_sample_gate (
    .clock       (core_clk),
    .enable      (stage_load[0]),
    .test_enable (scan_en),
    .gated_clock (sample_clock)
  );

  clock_gate u_product_gate (
    .clock       (core_clk),
    .enable      (stage_load[1]),
    .test_enable (scan_en),
    .gated_clock (product_clock)
  );

  clock_gate u_pair_sum_gate (
    .clock       (core_clk),
    .enable      (stage_load[2]),
    .test_enable (scan_en),
    .gated_clock (pair_sum_clock)
  );

  clock_gate u_total_gate (
    .clock       (core_clk),
    .enable      (stage_load[3]),
    .test_enable (scan_en),
    .gated_clock (total_clock)
  );

  // ------------------------------------------------------------------------
  // Samples and multiply
  // ------------------------------------------------------------------------

  logic [VTAPS-1:0][15:0]                  sample;
  logic [1:0][VTAPS-1:0][PRODUCT_BITS-1:0] product;

  always_ff @(posedge sample_clock or negedge reset_n) begin
    if (!reset_n) begin
      sample <= '0;
    end else begin
      sample <= samples;
    end
  end

  always_ff @(posedge product_clock or negedge reset_n) begin
    if (!reset_n) begin
      product <= '0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        for (int tap = 0; tap < VTAPS; tap++) begin
          product[lane][tap] <= PRODUCT_BITS'($signed({1'b0, sample[tap][8*lane +: 8]}) * $signed(coefficient[tap]));
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Adder tree
  // ------------------------------------------------------------------------

  logic [1:0][1:0][PRODUCT_BITS:0] pair_sum;
  logic [1:0][PRODUCT_BITS+1:0]    total;

  always_ff @(posedge pair_sum_clock or negedge reset_n) begin
    if (!reset_n) begin
      pair_sum <= '0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        for (int half = 0; half < 2; half++) begin
          pair_sum[lane][half] <= (PRODUCT_BITS+1)'($signed(product[lane][2*half]) + $signed(product[lane][2*half+1]));
        end
      end
    end
  end

  always_ff @(posedge total_clock or negedge reset_n) begin
    if (!reset_n) begin
      total <= '0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        total[lane] <= (PRODUCT_BITS+2)'($signed(pair_sum[lane][0]) + $signed(pair_sum[lane][1]));
      end
    end
  end

  // ------------------------------------------------------------------------
  // Round and clamp
  // ------------------------------------------------------------------------

  logic [1:0][PRODUCT_BITS+1:0] rounded;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      rounded[lane] = total[lane] + (PRODUCT_BITS+2)'(128);
      if (rounded[lane][PRODUCT_BITS+1]) begin
        result[8*lane +: 8] = 8'd0;
      end else if (rounded[lane][PRODUCT_BITS:16] != '0) begin
        result[8*lane +: 8] = 8'd255;
      end else begin
        result[8*lane +: 8] = rounded[lane][15:8];
      end
    end
  end

endmodule
