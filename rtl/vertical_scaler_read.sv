// ==========================================================================
// vertical_scaler_read.sv  Line-buffer read sequence and filter pipeline
// ==========================================================================

module vertical_scaler_read #(
  parameter int FIFO_DEPTH = 16
) (
  input  logic       core_clk,
  input  logic       reset_n,

  // line control
  input  logic       line_stop,
  input  logic       line_begin,
  input  logic [8:0] groups_per_line,
  output logic       line_active,

  // line-buffer state at the read group
  input  logic       group_ready,
  input  logic       group_error,
  output logic [8:0] read_group,
  output logic [9:0] read_progress,
  output logic       line_read_done,

  // macro reads
  output logic       read_strobe,
  output logic [7:0] read_address,
  output logic       read_data_load,
  output logic [1:0] pair_select,

  // sample FIFO
  input  logic       sample_pop,
  output logic       sample_push,
  output logic       sample_push_error,

  // filter stage loads: sample, product, pair sum, total
  input  logic       coefficient_change,
  output logic [3:0] stage_load
);

  localparam int PAIRS = 4;

  // ------------------------------------------------------------------------
  // Read decision
  // ------------------------------------------------------------------------

  // Each read reserves its four entries in the FIFO, so the pipeline never
  // stalls. A read holds the read data register for four cycles, which also
  // spaces reads four cycles apart.
  logic [4:0] reserved;
  logic [1:0] spacing;
  logic       read_go;
  logic [9:1] progress_high;

  // read_progress is three times read_group, so both share bit 0
  assign read_progress  = {progress_high, read_group[0]};
  assign line_read_done = line_active & (read_group == groups_per_line);

  assign read_go = line_active & ~line_stop & ~line_read_done & (spacing == 2'd0)
                 & (reserved <= 5'(FIFO_DEPTH - PAIRS)) & group_ready;

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      line_active   <= 1'b0;
      read_group    <= '0;
      progress_high <= '0;
      reserved      <= '0;
      spacing       <= '0;
    end else begin
      if (line_stop) begin
        line_active   <= line_begin;
        read_group    <= '0;
        progress_high <= '0;
        reserved      <= '0;
      end else begin
        if (read_go) begin
          read_group    <= read_group + 1'b1;
          progress_high <= 9'((read_progress + 10'd3) >> 1);
        end
        reserved <= reserved + (read_go ? 5'(PAIRS) : 5'd0) - (sample_pop ? 5'd1 : 5'd0);
      end
      if (read_go) begin
        spacing <= 2'd3;
      end else if (spacing != 2'd0) begin
        spacing <= spacing - 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Macro access and pair sequence
  // ------------------------------------------------------------------------

  logic strobe_delayed;
  logic pair_active;

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      read_strobe    <= 1'b0;
      read_address   <= '0;
      strobe_delayed <= 1'b0;
      read_data_load <= 1'b0;
      pair_active    <= 1'b0;
      pair_select    <= '0;
    end else begin
      read_strobe    <= read_go;
      strobe_delayed <= read_strobe;
      read_data_load <= strobe_delayed;
      if (read_go) begin
        read_address <= read_group[7:0];
      end
      if (read_data_load) begin
        pair_active <= 1'b1;
        pair_select <= '0;
      end else if (pair_active) begin
        pair_active <= pair_select != 2'd3;
        pair_select <= pair_select + 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Entry valid and error along the pipeline
  // ------------------------------------------------------------------------

  // Stages: access, read data, group held, select, product, pair sum,
  // total. read_strobe is the valid bit of the access stage, because
  // read_go is low in every cycle of line_stop.
  logic [2:1] access_valid;
  logic [2:0] access_error;
  logic       group_valid;
  logic       group_marked;
  logic [3:0] entry_valid;
  logic [3:0] entry_error;

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      access_valid <= '0;
      access_error <= '0;
      group_valid  <= 1'b0;
      group_marked <= 1'b0;
      entry_valid  <= '0;
      entry_error  <= '0;
    end else if (line_stop) begin
      access_valid <= '0;
      group_valid  <= 1'b0;
      entry_valid  <= '0;
    end else begin
      access_valid <= {access_valid[1], read_strobe};
      access_error <= {access_error[1:0], group_error};
      if (read_data_load) begin
        group_valid  <= access_valid[2];
        group_marked <= access_error[2];
      end
      entry_valid <= {entry_valid[2:0], group_valid & pair_active};
      entry_error <= {entry_error[2:0], group_marked};
    end
  end

  assign sample_push       = entry_valid[3];
  assign sample_push_error = entry_error[3];

  // ------------------------------------------------------------------------
  // Filter stage loads
  // ------------------------------------------------------------------------

  // A filter stage is clocked in each cycle after its input may have
  // changed: a new read word or pair select for the samples, new
  // coefficients for the products. Every stage then holds exactly the
  // values that it held when clocked on every cycle.
  logic [3:0] stage_moved;

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_moved <= '0;
    end else begin
      stage_moved[0] <= read_data_load | pair_active;
      stage_moved[1] <= stage_moved[0] | coefficient_change;
      stage_moved[2] <= stage_moved[1];
      stage_moved[3] <= stage_moved[2];
    end
  end

  assign stage_load = stage_moved;

endmodule
