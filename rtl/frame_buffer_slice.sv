// ==========================================================================
// frame_buffer_slice.sv  Two-entry register slice for a valid/ready channel
// ==========================================================================

module frame_buffer_slice #(
  parameter int WIDTH = 64
) (
  input  logic             core_clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             clear,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             out_open;
  logic             out_load;
  logic             skid_load;
  logic [WIDTH-1:0] out_next;
  logic             out_clock;
  logic             skid_clock;

  // Both ready and valid leave flops, so the slice cuts every path through it
  assign in_ready  = !skid_valid;
  assign out_open  = out_ready || !out_valid;
  assign out_load  = out_open && (skid_valid || in_valid);
  assign skid_load = !out_open && in_valid && !skid_valid;
  assign out_next  = skid_valid ? skid_data : in_data;

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (clear) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_open) begin
        out_valid  <= skid_valid || in_valid;
        skid_valid <= 1'b0;
      end else if (skid_load) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // data registers
  clock_gate u_out_gate (
    .clock       (core_clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clock (out_clock)
  );

  clock_gate u_skid_gate (
    .clock       (core_clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clock (skid_clock)
  );

  always_ff @(posedge out_clock or negedge reset_n) begin
    if (!reset_n) begin
      out_data <= '0;
    end else begin
      out_data <= out_next;
    end
  end

  always_ff @(posedge skid_clock or negedge reset_n) begin
    if (!reset_n) begin
      skid_data <= '0;
    end else begin
      skid_data <= in_data;
    end
  end

endmodule
