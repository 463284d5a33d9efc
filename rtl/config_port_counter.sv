// ==========================================================================
// config_port_counter.sv  Saturating event counter, cleared on write
// ==========================================================================

module config_port_counter (
  input  logic        core_clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        increment,
  input  logic        clear,
  output logic [15:0] count
);

  logic counter_clock;

  clock_gate u_gate (
    .clock       (core_clk),
    .enable      (increment || clear),
    .test_enable (scan_en),
    .gated_clock (counter_clock)
  );

  // An event in the cycle of a clear is counted after the clear.
  always_ff @(posedge counter_clock or negedge reset_n) begin
    if (!reset_n) begin
      count <= '0;
    end else if (clear) begin
      count <= {15'd0, increment};
    end else if (count != 16'hFFFF) begin
      count <= count + 16'd1;
    end
  end

endmodule
