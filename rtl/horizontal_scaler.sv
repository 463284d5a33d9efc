// ==========================================================================
// horizontal_scaler.sv  Tap delay line and horizontal filter
// ==========================================================================

module horizontal_scaler
  import frc_pkg::*;
#(
  parameter int HTAPS = 4
) (
  input  logic                  core_clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  // raster timing
  input  logic                  output_frame_start,
  input  logic                  output_line_start,
  input  logic                  pixel_request,

  // source frame, stable from the cycle after output_frame_start
  input  logic                  read_frame_valid,
  input  logic [PIXEL_BITS-1:0] read_width,
  input  logic [STEP_BITS-1:0]  read_hstep,
  input  logic [STEP_BITS-1:0]  h_offset,
  input  logic [23:0]           background,

  // samples from the vertical scaler
  input  logic                  sample_valid,
  output logic                  sample_ready,
  input  logic [47:0]           sample_data,
  input  logic                  sample_error,

  // coefficient writes, accepted in horizontal blanking
  input  logic                  coef_write_valid,
  output logic                  coef_write_ready,
  input  logic [5:0]            coef_write_phase,
  input  logic [63:0]           coef_write_data,

  // output pixel, PIXEL_LATENCY cycles after pixel_request
  output logic [23:0]           pixel_data,
  output logic                  event_underrun
);

  // Every line starts with two copies of column 0, enough for the left taps
  // of any HTAPS from 3 to 6. The window reaches pixel 0 after
  // PRELOAD_BASE + floor(h_offset) shifts in horizontal blanking.
  localparam int LEFT_TAPS    = (HTAPS - 1) / 2;
  localparam int PRELOAD_BASE = HTAPS + 2 - LEFT_TAPS;

  // request to pixel_data, and the stages behind the tap snapshot
  localparam int FILTER_LATENCY  = 7;
  localparam int SNAPSHOT_STAGES = FILTER_LATENCY - 2;

  // ------------------------------------------------------------------------
  // Frame descriptor, local copy
  // ------------------------------------------------------------------------

  // The step and the frame flag feed the shift decision, so they are taken
  // into local registers to keep the wire from the frame buffer out of that
  // path. Both hold still from the cycle after output_frame_start, long
  // before the next line start, so the copy is clocked only in that cycle.
  logic [STEP_BITS-1:0] hstep;
  logic                 frame_valid;
  logic                 frame_start_delayed;
  logic                 descriptor_clock;

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_start_delayed <= 1'b0;
    end else begin
      frame_start_delayed <= output_frame_start;
    end
  end

  clock_gate u_descriptor_gate (
    .clock       (core_clk),
    .enable      (frame_start_delayed),
    .test_enable (scan_en),
    .gated_clock (descriptor_clock)
  );

  always_ff @(posedge descriptor_clock or negedge reset_n) begin
    if (!reset_n) begin
      hstep       <= '0;
      frame_valid <= 1'b0;
    end else begin
      hstep       <= read_hstep;
      frame_valid <= read_frame_valid;
    end
  end

  // ------------------------------------------------------------------------
  // Phase accumulator, one step ahead of the delay line
  // ------------------------------------------------------------------------

  // The register holds the fraction of the waiting pixel plus the step, so
  // the shift count for that pixel is its integer part, read straight from
  // a register. The sum for the pixel after it is formed in the same cycle.
  logic [STEP_BITS-1:0]     position_next;
  logic [5:0]               position_phase;
  logic [FRACTION_BITS-1:0] position_base;
  logic [1:0]               position_carry;

  assign position_base  = output_line_start ? h_offset[FRACTION_BITS-1:0] : position_next[FRACTION_BITS-1:0];
  assign position_carry = position_next[STEP_BITS-1:FRACTION_BITS];

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      position_next  <= '0;
      position_phase <= '0;
    end else if (output_line_start || pixel_request) begin
      position_next  <= STEP_BITS'(position_base) + hstep;
      position_phase <= position_base[FRACTION_BITS-1:FRACTION_BITS-6];
    end
  end

  // ------------------------------------------------------------------------
  // Line state
  // ------------------------------------------------------------------------

  logic                  snapshot_valid;
  logic                  line_open;
  logic                  late;
  logic                  line_underrun;
  logic [3:0]            preload_left;
  logic [3:0]            preload_left_next;
  logic [PIXEL_BITS-2:0] entries_left;
  logic [1:0]            shift_count;
  logic [1:0]            shift_count_next;
  logic [1:0]            queue_count;
  logic [1:0]            queue_count_next;
  logic [1:0]            queue_keep;
  logic                  left_pad;
  logic                  left_pad_next;
  logic                  right_pad;
  logic                  right_pad_next;
  logic                  starved;
  logic                  line_live;
  logic                  load_room;
  logic                  load;
  logic                  pop;
  logic                  window_ready;
  logic                  window_error;
  logic                  substitute_now;
  logic                  underrun_now;

  assign starved    = shift_count > queue_count;
  assign queue_keep = queue_count - shift_count;
  assign line_live  = line_open & ~late & frame_valid;
  assign load_room  = ~queue_keep[1];

  // feed of the column queue
  assign sample_ready = line_live & load_room & ~left_pad & ~right_pad;
  assign pop          = sample_ready & sample_valid;
  assign load         = line_live & load_room & (right_pad | sample_valid);

  always_comb begin
    if (output_line_start) begin
      queue_count_next = 2'd0;
    end else if (load) begin
      queue_count_next = queue_keep + 2'd2;
    end else begin
      queue_count_next = queue_keep;
    end
  end

  assign left_pad_next    = output_line_start | (left_pad & ~load);
  assign right_pad_next   = ~output_line_start & (right_pad | (pop & (entries_left == 1)));

  // shifts before the first request of a line place the window
  assign preload_left_next = snapshot_valid ? preload_left : preload_left - 4'(shift_count);

  always_comb begin
    if (output_line_start) begin
      shift_count_next = 2'd0;
    end else if (pixel_request && line_live) begin
      shift_count_next = position_carry;
    end else if (pixel_request) begin
      shift_count_next = 2'd0;
    end else if (line_live && preload_left_next != 0) begin
      if (preload_left_next > 1 && queue_count_next > 1) begin
        shift_count_next = 2'd2;
      end else if (queue_count_next != 0) begin
        shift_count_next = 2'd1;
      end else begin
        shift_count_next = 2'd0;
      end
    end else begin
      shift_count_next = 2'd0;
    end
  end

  // pixel at the tap snapshot
  assign window_ready   = line_open & ~late & (preload_left == 0);
  assign substitute_now = ~frame_valid | ~window_ready | window_error;
  assign underrun_now   = snapshot_valid & frame_valid & (~window_ready | window_error) & ~line_underrun;

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      snapshot_valid <= 1'b0;
      line_open      <= 1'b0;
      late           <= 1'b0;
      line_underrun  <= 1'b0;
      preload_left   <= '0;
      entries_left   <= '0;
      shift_count    <= '0;
      queue_count    <= '0;
      left_pad       <= 1'b0;
      right_pad      <= 1'b0;
      event_underrun <= 1'b0;
    end else begin
      snapshot_valid <= pixel_request;
      shift_count    <= shift_count_next;
      queue_count    <= queue_count_next;
      left_pad       <= left_pad_next;
      right_pad      <= right_pad_next;
      event_underrun <= underrun_now;
      if (output_line_start) begin
        line_open     <= 1'b1;
        late          <= 1'b0;
        line_underrun <= 1'b0;
        preload_left  <= 4'(PRELOAD_BASE) + 4'(h_offset[STEP_BITS-1:FRACTION_BITS]);
        entries_left  <= read_width[PIXEL_BITS-1:1];
      end else begin
        // a request run without its line start gives background
        if (snapshot_valid && !pixel_request) begin
          line_open <= 1'b0;
        end
        // a missing column, or a step above 2.0, ends the line
        if (snapshot_valid && (!window_ready || starved || shift_count == 2'd3)) begin
          late <= 1'b1;
        end
        if (underrun_now) begin
          line_underrun <= 1'b1;
        end
        preload_left <= preload_left_next;
        if (pop) begin
          entries_left <= entries_left - 1'b1;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Error flags along the delay line
  // ------------------------------------------------------------------------

  logic [HTAPS-1:0]   tap_error;
  logic [2:0]         queue_error;
  logic [HTAPS+2:0]   extended_error;
  logic               edge_error;
  logic               entry_error;

  assign entry_error    = right_pad ? edge_error : sample_error;
  assign extended_error = {queue_error, tap_error};
  assign window_error   = |tap_error;

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      tap_error   <= '0;
      queue_error <= '0;
      edge_error  <= 1'b0;
    end else begin
      for (int i = 0; i < HTAPS; i++) begin
        if (shift_count == 2'd1) begin
          tap_error[i] <= extended_error[i+1];
        end else if (shift_count == 2'd2) begin
          tap_error[i] <= extended_error[i+2];
        end
      end

      if (queue_keep == 2'd0) begin
        queue_error[0] <= entry_error;
      end else if (shift_count == 2'd1) begin
        queue_error[0] <= queue_error[1];
      end else if (shift_count == 2'd2) begin
        queue_error[0] <= queue_error[2];
      end

      if (queue_keep <= 2'd1) begin
        queue_error[1] <= entry_error;
      end else if (shift_count == 2'd1) begin
        queue_error[1] <= queue_error[2];
      end

      if (queue_keep == 2'd1 || queue_keep == 2'd2) begin
        queue_error[2] <= entry_error;
      end

      if (!right_pad) begin
        edge_error <= sample_error;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Substitution flags down to the output stage
  // ------------------------------------------------------------------------

  logic [SNAPSHOT_STAGES-1:0] substitute_stage;

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      substitute_stage <= '0;
    end else begin
      substitute_stage <= {substitute_stage[SNAPSHOT_STAGES-2:0], substitute_now};
    end
  end

  // ------------------------------------------------------------------------
  // Coefficient memory
  // ------------------------------------------------------------------------

  // A write waits until no pixel is left in the pipeline, so every line
  // reads one table.
  logic [2:0]  drain_count;
  logic        pipeline_empty;
  logic        coef_write_accept;
  logic        macro_enable;
  logic        macro_write;
  logic [5:0]  macro_address;
  logic [63:0] macro_write_data;
  logic [63:0] macro_read_data;
  logic        read_valid;
  logic        coefficient_read;
  logic        write_data_clock;
  logic        coefficient_clock;

  localparam logic [2:0] DRAIN_CYCLES = 3'(FILTER_LATENCY - 2);

  assign coef_write_ready  = pipeline_empty & ~pixel_request;
  assign coef_write_accept = coef_write_valid & coef_write_ready;

  // Only a request of a live line can leave the filter unsubstituted, so
  // no other request reads the macro. Substitution is decided a cycle
  // after the request, so the frame flag is taken at its source, one
  // cycle ahead of the local copy.
  assign coefficient_read = pixel_request & line_open & ~late & read_frame_valid;

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      drain_count    <= '0;
      pipeline_empty <= 1'b0;
      macro_enable   <= 1'b0;
      macro_write    <= 1'b0;
      macro_address  <= '0;
      read_valid     <= 1'b0;
    end else begin
      if (pixel_request) begin
        drain_count    <= '0;
        pipeline_empty <= 1'b0;
      end else if (drain_count != DRAIN_CYCLES) begin
        drain_count    <= drain_count + 1'b1;
        pipeline_empty <= 1'b0;
      end else begin
        pipeline_empty <= 1'b1;
      end
      macro_enable <= coefficient_read | coef_write_accept;
      macro_write  <= coef_write_accept;
      if (coef_write_accept) begin
        macro_address <= coef_write_phase;
      end else begin
        macro_address <= position_phase;
      end
      read_valid <= macro_enable & ~macro_write;
    end
  end

  clock_gate u_write_data_gate (
    .clock       (core_clk),
    .enable      (coef_write_accept),
    .test_enable (scan_en),
    .gated_clock (write_data_clock)
  );

  always_ff @(posedge write_data_clock or negedge reset_n) begin
    if (!reset_n) begin
      macro_write_data <= '0;
    end else begin
      macro_write_data <= coef_write_data;
    end
  end

  sram_1p_64x64 u_coefficients (
    .clock        (core_clk),
    .enable       (macro_enable),
    .write_enable (macro_write),
    .address      (macro_address),
    .write_data   (macro_write_data),
    .read_data    (macro_read_data)
  );

  // read word registered at the macro pins
  logic [HTAPS*COEF_BITS-1:0] coefficients;

  clock_gate u_coefficient_gate (
    .clock       (core_clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clock (coefficient_clock)
  );

  always_ff @(posedge coefficient_clock or negedge reset_n) begin
    if (!reset_n) begin
      coefficients <= '0;
    end else begin
      coefficients <= macro_read_data[HTAPS*COEF_BITS-1:0];
    end
  end

  // ------------------------------------------------------------------------
  // Filter stage enables
  // ------------------------------------------------------------------------

  // The delay line shifts only in the cycle after a live line cycle, and
  // each later stage changes only in the cycle after the stage before it
  // has loaded or a coefficient word has arrived. The enables are taken
  // from this flop chain rather than from the shift select, because the
  // phase accumulator to shift select path has no room for a gate.
  logic [2:0] live_stage;
  logic [2:0] product_stage;

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      live_stage    <= '0;
      product_stage <= '0;
    end else begin
      live_stage    <= {live_stage[1:0], line_live};
      product_stage <= {product_stage[1:0], live_stage[2] | read_valid};
    end
  end

  // ------------------------------------------------------------------------
  // Filters
  // ------------------------------------------------------------------------

  logic [1:0] shift_select_next;

  assign shift_select_next = {shift_count_next == 2'd2, shift_count_next == 2'd1};

  horizontal_scaler_filter #(
    .HTAPS (HTAPS)
  ) u_filter_red (
    .core_clk          (core_clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .delay_line_enable (live_stage[0]),
    .snapshot_enable   (live_stage[1]),
    .delayed_enable    (live_stage[2]),
    .product_enable    (product_stage[0]),
    .sum_enable        (product_stage[1]),
    .total_enable      (product_stage[2]),
    .shift_select_next (shift_select_next),
    .queue_count_next  (queue_count_next),
    .left_pad_next     (left_pad_next),
    .right_pad_next    (right_pad_next),
    .sample_pair       ({sample_data[47:40], sample_data[23:16]}),
    .coefficients      (coefficients),
    .substitute        (substitute_stage[SNAPSHOT_STAGES-1]),
    .background        (background[23:16]),
    .pixel             (pixel_data[23:16])
  );

  horizontal_scaler_filter #(
    .HTAPS (HTAPS)
  ) u_filter_green (
    .core_clk          (core_clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .delay_line_enable (live_stage[0]),
    .snapshot_enable   (live_stage[1]),
    .delayed_enable    (live_stage[2]),
    .product_enable    (product_stage[0]),
    .sum_enable        (product_stage[1]),
    .total_enable      (product_stage[2]),
    .shift_select_next (shift_select_next),
    .queue_count_next  (queue_count_next),
    .left_pad_next     (left_pad_next),
    .right_pad_next    (right_pad_next),
    .sample_pair       ({sample_data[39:32], sample_data[15:8]}),
    .coefficients      (coefficients),
    .substitute        (substitute_stage[SNAPSHOT_STAGES-1]),
    .background        (background[15:8]),
    .pixel             (pixel_data[15:8])
  );

  horizontal_scaler_filter #(
    .HTAPS (HTAPS)
  ) u_filter_blue (
    .core_clk          (core_clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .delay_line_enable (live_stage[0]),
    .snapshot_enable   (live_stage[1]),
    .delayed_enable    (live_stage[2]),
    .product_enable    (product_stage[0]),
    .sum_enable        (product_stage[1]),
    .total_enable      (product_stage[2]),
    .shift_select_next (shift_select_next),
    .queue_count_next  (queue_count_next),
    .left_pad_next     (left_pad_next),
    .right_pad_next    (right_pad_next),
    .sample_pair       ({sample_data[31:24], sample_data[7:0]}),
    .coefficients      (coefficients),
    .substitute        (substitute_stage[SNAPSHOT_STAGES-1]),
    .background        (background[7:0]),
    .pixel             (pixel_data[7:0])
  );

  // ------------------------------------------------------------------------
  // Interface rules
  // ------------------------------------------------------------------------

  initial begin
    assert (HTAPS >= 3 && HTAPS <= 6);
    assert (PIXEL_LATENCY == FILTER_LATENCY);
  end

  // an offered entry stays until taken, unless a line or frame start drops it
  assert property (@(posedge core_clk) disable iff (!reset_n)
    sample_valid && !sample_ready && !output_line_start && !output_frame_start
    |=> output_line_start || output_frame_start
        || (sample_valid && $stable(sample_data) && $stable(sample_error)));

  assert property (@(posedge core_clk) disable iff (!reset_n)
    !(pixel_request && output_line_start));

  assert property (@(posedge core_clk) disable iff (!reset_n)
    coef_write_valid && !coef_write_ready |=> coef_write_valid && $stable(coef_write_phase) && $stable(coef_write_data));

endmodule
