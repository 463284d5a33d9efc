// ==========================================================================
// timing_controller_divider.sv  Serial divider for the scale steps
// ==========================================================================

module timing_controller_divider
  import frc_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  input  logic                  start,
  input  logic [PIXEL_BITS-1:0] h_width,
  input  logic [PIXEL_BITS-1:0] out_h_active,
  input  logic [LINE_BITS-1:0]  v_height,
  input  logic [LINE_BITS-1:0]  out_v_active,

  output logic                  busy,
  output logic [STEP_BITS-1:0]  hstep,
  output logic [STEP_BITS-1:0]  vstep
);

  logic                  vertical;
  logic [4:0]            bit_count;
  logic [11:0]           remainder;
  logic [1:0]            dividend_low;
  logic [11:0]           divisor;
  logic                  next_bit;
  logic [12:0]           shifted;
  logic                  quotient_bit;
  logic [11:0]           next_remainder;

  // operands of the current pass
  assign dividend_low = vertical ? v_height[1:0] : h_width[1:0];
  assign divisor  = vertical ? {1'b0, out_v_active} : out_h_active;

  // The quotient has 18 bits, so the division starts at dividend bit 2
  // and shifts in bits 1 and 0, then 16 fraction zeros.
  always_comb begin
    case (bit_count)
      5'd0:    next_bit = dividend_low[1];
      5'd1:    next_bit = dividend_low[0];
      default: next_bit = 1'b0;
    endcase
  end

  assign shifted        = {remainder, next_bit};
  assign quotient_bit   = (shifted >= {1'b0, divisor});
  assign next_remainder = quotient_bit ? 12'(shifted - {1'b0, divisor}) : shifted[11:0];

  // restoring division, one quotient bit a cycle
  // The gate opens only at the start and while busy, so every other
  // clock is a division step.
  logic divider_clock;

  clock_gate u_gate (
    .clock       (core_clk),
    .enable      (start || busy),
    .test_enable (scan_en),
    .gated_clock (divider_clock)
  );

  always_ff @(posedge divider_clock or negedge reset_n) begin
    if (!reset_n) begin
      busy      <= 1'b0;
      vertical  <= 1'b0;
      bit_count <= '0;
      remainder <= '0;
      hstep     <= '0;
      vstep     <= '0;
    end else if (start) begin
      busy      <= 1'b1;
      vertical  <= 1'b0;
      bit_count <= '0;
      remainder <= {2'b00, h_width[11:2]};
    end else begin
      if (vertical) begin
        vstep <= {vstep[STEP_BITS-2:0], quotient_bit};
      end else begin
        hstep <= {hstep[STEP_BITS-2:0], quotient_bit};
      end
      if (bit_count == 5'd17) begin
        bit_count <= '0;
        vertical  <= 1'b1;
        busy      <= !vertical;
        remainder <= {3'b000, v_height[10:2]};
      end else begin
        bit_count <= bit_count + 5'd1;
        remainder <= next_remainder;
      end
    end
  end

endmodule
