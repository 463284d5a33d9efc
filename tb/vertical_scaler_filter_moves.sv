// ==========================================================================
// vertical_scaler_filter_moves.sv  Vertical filter fed as the read sequence feeds it
// ==========================================================================

// The samples reach the filter from a register that moves only when
// sample_move is high, as the line port's read word and pair select move
// only after a read data load or an active pair. The stage loads follow
// the read sequence's chain. The release's filter has no stage_load port,
// so its copy of this file leaves that connection out.
module vertical_scaler_filter_moves
  import frc_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            reset_n,
  input  logic                            scan_en,

  input  logic                            sample_move,
  input  logic [VTAPS-1:0][15:0]          next_samples,
  input  logic                            coefficient_load,
  input  logic [VTAPS-1:0][COEF_BITS-1:0] coefficients,

  output logic [15:0]                     result
);

  // ------------------------------------------------------------------------
  // Samples and stage loads
  // ------------------------------------------------------------------------

  logic [VTAPS-1:0][15:0] samples;
  logic [3:0]             stage_moved;

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      samples     <= '0;
      stage_moved <= '0;
    end else begin
      if (sample_move) begin
        samples <= next_samples;
      end
      stage_moved[0] <= sample_move;
      stage_moved[1] <= stage_moved[0] | coefficient_load;
      stage_moved[2] <= stage_moved[1];
      stage_moved[3] <= stage_moved[2];
    end
  end

  // ------------------------------------------------------------------------
  // Filter
  // ------------------------------------------------------------------------

  vertical_scaler_filter u_filter (
    .core_clk         (core_clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .samples          (samples),
    .stage_load       (stage_moved),
    .coefficient_load (coefficient_load),
    .coefficients     (coefficients),
    .result           (result)
  );

endmodule
