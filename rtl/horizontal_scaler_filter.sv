// ==========================================================================
// horizontal_scaler_filter.sv  Tap delay line and filter of one color
// ==========================================================================

module horizontal_scaler_filter
  import frc_pkg::*;
#(
  parameter int HTAPS = 4
) (
  input  logic                       core_clk,
  input  logic                       reset_n,
  input  logic                       scan_en,

  // clock enables of the pipeline stages
  input  logic                       delay_line_enable,
  input  logic                       snapshot_enable,
  input  logic                       delayed_enable,
  input  logic                       product_enable,
  input  logic                       sum_enable,
  input  logic                       total_enable,

  // delay line control for the next cycle
  input  logic [1:0]                 shift_select_next,
  input  logic [1:0]                 queue_count_next,
  input  logic                       left_pad_next,
  input  logic                       right_pad_next,

  // columns 2k (bits 7:0) and 2k + 1 (bits 15:8) of this color
  input  logic [15:0]                sample_pair,

  // coefficient word at the multiplier stage
  input  logic [HTAPS*COEF_BITS-1:0] coefficients,

  // output stage
  input  logic                       substitute,
  input  logic [7:0]                 background,
  output logic [7:0]                 pixel
);

  localparam int SLICE_BITS   = 4 + COEF_BITS;
  localparam int PRODUCT_BITS = 8 + COEF_BITS;
  localparam int PAIR_BITS    = PRODUCT_BITS + 1;
  localparam int TOTAL_BITS   = PRODUCT_BITS + 3;
  localparam int PAIRS        = HTAPS / 2;

  // ------------------------------------------------------------------------
  // Delay line control
  // ------------------------------------------------------------------------

  // This color's own copy of the shift count keeps the select fan-out low
  logic [1:0] shift_select;
  logic [1:0] queue_count;
  logic       left_pad;
  logic       right_pad;

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      shift_select <= '0;
      queue_count  <= '0;
      left_pad     <= 1'b0;
      right_pad    <= 1'b0;
    end else begin
      shift_select <= shift_select_next;
      queue_count  <= queue_count_next;
      left_pad     <= left_pad_next;
      right_pad    <= right_pad_next;
    end
  end

  // Columns kept after this cycle's shift. The one-hot pair {two, one}
  // reads as the shift count in binary.
  logic [1:0] queue_keep;
  logic [2:0] queue_select;

  assign queue_keep   = queue_count - shift_select;
  assign queue_select = {queue_keep == 2'd2, queue_keep == 2'd1, queue_keep == 2'd0};

  // ------------------------------------------------------------------------
  // Column queue and delay line
  // ------------------------------------------------------------------------

  logic [HTAPS-1:0][7:0]   taps;
  logic [2:0][7:0]         queue;
  logic [2:0][7:0]         queue_next;
  logic [HTAPS+2:0][7:0]   extended;
  logic [7:0]              edge_column;
  logic [7:0]              entry_low;
  logic [7:0]              entry_high;

  // source of the next two columns
  always_comb begin
    if (right_pad) begin
      entry_low  = edge_column;
      entry_high = edge_column;
    end else if (left_pad) begin
      entry_low  = sample_pair[7:0];
      entry_high = sample_pair[7:0];
    end else begin
      entry_low  = sample_pair[7:0];
      entry_high = sample_pair[15:8];
    end
  end

  // Incoming columns always land behind the kept ones. Whether they count
  // is tracked by the control, so no data select waits for sample_valid.
  always_comb begin
    if (queue_select[0]) begin
      queue_next[0] = entry_low;
    end else if (shift_select[0]) begin
      queue_next[0] = queue[1];
    end else if (shift_select[1]) begin
      queue_next[0] = queue[2];
    end else begin
      queue_next[0] = queue[0];
    end

    if (queue_select[0]) begin
      queue_next[1] = entry_high;
    end else if (queue_select[1]) begin
      queue_next[1] = entry_low;
    end else if (shift_select[0]) begin
      queue_next[1] = queue[2];
    end else begin
      queue_next[1] = queue[1];
    end

    if (queue_select[1]) begin
      queue_next[2] = entry_high;
    end else if (queue_select[2]) begin
      queue_next[2] = entry_low;
    end else begin
      queue_next[2] = queue[2];
    end
  end

  assign extended = {queue, taps};

  logic delay_line_clock;
  logic edge_clock;

  clock_gate u_delay_line_gate (
    .clock       (core_clk),
    .enable      (delay_line_enable),
    .test_enable (scan_en),
    .gated_clock (delay_line_clock)
  );

  always_ff @(posedge delay_line_clock or negedge reset_n) begin
    if (!reset_n) begin
      taps <= '0;
    end else begin
      for (int i = 0; i < HTAPS; i++) begin
        if (shift_select[0]) begin
          taps[i] <= extended[i+1];
        end else if (shift_select[1]) begin
          taps[i] <= extended[i+2];
        end
      end
    end
  end

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      queue <= '0;
    end else begin
      queue <= queue_next;
    end
  end

  // last column of the line, held for the right edge
  clock_gate u_edge_gate (
    .clock       (core_clk),
    .enable      (~right_pad),
    .test_enable (scan_en),
    .gated_clock (edge_clock)
  );

  always_ff @(posedge edge_clock or negedge reset_n) begin
    if (!reset_n) begin
      edge_column <= '0;
    end else begin
      edge_column <= sample_pair[15:8];
    end
  end

  // ------------------------------------------------------------------------
  // Tap snapshot, delayed to meet the coefficient word
  // ------------------------------------------------------------------------

  logic [HTAPS-1:0][7:0] snapshot;
  logic [HTAPS-1:0][7:0] snapshot_delayed;
  logic                  snapshot_clock;
  logic                  delayed_clock;

  clock_gate u_snapshot_gate (
    .clock       (core_clk),
    .enable      (snapshot_enable),
    .test_enable (scan_en),
    .gated_clock (snapshot_clock)
  );

  clock_gate u_delayed_gate (
    .clock       (core_clk),
    .enable      (delayed_enable),
    .test_enable (scan_en),
    .gated_clock (delayed_clock)
  );

  always_ff @(posedge snapshot_clock or negedge reset_n) begin
    if (!reset_n) begin
      snapshot <= '0;
    end else begin
      snapshot <= taps;
    end
  end

  always_ff @(posedge delayed_clock or negedge reset_n) begin
    if (!reset_n) begin
      snapshot_delayed <= '0;
    end else begin
      snapshot_delayed <= snapshot;
    end
  end

  // ------------------------------------------------------------------------
  // Multipliers
  // ------------------------------------------------------------------------

  // Each sample is taken as two 4-bit slices against the broadcast
  // coefficient. The slices are joined in the first adder level, which
  // keeps the multiply stage well inside the period.
  logic signed [4:0]              slice_low    [HTAPS];
  logic signed [4:0]              slice_high   [HTAPS];
  logic signed [COEF_BITS-1:0]    coefficient  [HTAPS];
  logic signed [SLICE_BITS-1:0]   product_low  [HTAPS];
  logic signed [SLICE_BITS-1:0]   product_high [HTAPS];

  always_comb begin
    for (int i = 0; i < HTAPS; i++) begin
      slice_low[i]   = {1'b0, snapshot_delayed[i][3:0]};
      slice_high[i]  = {1'b0, snapshot_delayed[i][7:4]};
      coefficient[i] = coefficients[COEF_BITS*i +: COEF_BITS];
    end
  end

  logic product_clock;

  clock_gate u_product_gate (
    .clock       (core_clk),
    .enable      (product_enable),
    .test_enable (scan_en),
    .gated_clock (product_clock)
  );

  always_ff @(posedge product_clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int i = 0; i < HTAPS; i++) begin
        product_low[i]  <= '0;
        product_high[i] <= '0;
      end
    end else begin
      for (int i = 0; i < HTAPS; i++) begin
        product_low[i]  <= slice_low[i] * coefficient[i];
        product_high[i] <= slice_high[i] * coefficient[i];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Adder tree
  // ------------------------------------------------------------------------

  logic signed [PRODUCT_BITS-1:0] product  [HTAPS];
  logic signed [PAIR_BITS-1:0]    pair_sum [PAIRS];
  logic signed [TOTAL_BITS-1:0]   unpaired_term;
  logic signed [TOTAL_BITS-1:0]   total;
  logic signed [TOTAL_BITS-1:0]   total_next;
  logic                           sum_clock;
  logic                           total_clock;

  always_comb begin
    for (int i = 0; i < HTAPS; i++) begin
      product[i] = (PRODUCT_BITS'(product_high[i]) <<< 4) + PRODUCT_BITS'(product_low[i]);
    end
  end

  clock_gate u_sum_gate (
    .clock       (core_clk),
    .enable      (sum_enable),
    .test_enable (scan_en),
    .gated_clock (sum_clock)
  );

  clock_gate u_total_gate (
    .clock       (core_clk),
    .enable      (total_enable),
    .test_enable (scan_en),
    .gated_clock (total_clock)
  );

  always_ff @(posedge sum_clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int p = 0; p < PAIRS; p++) begin
        pair_sum[p] <= '0;
      end
    end else begin
      for (int p = 0; p < PAIRS; p++) begin
        pair_sum[p] <= PAIR_BITS'(product[2*p]) + PAIR_BITS'(product[2*p+1]);
      end
    end
  end

  // The last tap of an odd count has no partner. It is held at product
  // width and sign-extended into the total.
  if (HTAPS % 2 == 1) begin : g_unpaired
    logic signed [PRODUCT_BITS-1:0] unpaired_product;

    always_ff @(posedge sum_clock or negedge reset_n) begin
      if (!reset_n) begin
        unpaired_product <= '0;
      end else begin
        unpaired_product <= product[HTAPS-1];
      end
    end

    assign unpaired_term = TOTAL_BITS'(unpaired_product);
  end else begin : g_paired
    assign unpaired_term = '0;
  end

  always_comb begin
    total_next = '0;
    for (int p = 0; p < PAIRS; p++) begin
      total_next = total_next + TOTAL_BITS'(pair_sum[p]);
    end
    total_next = total_next + unpaired_term;
  end

  always_ff @(posedge total_clock or negedge reset_n) begin
    if (!reset_n) begin
      total <= '0;
    end else begin
      total <= total_next;
    end
  end

  // ------------------------------------------------------------------------
  // Rounding, clamping and background
  // ------------------------------------------------------------------------

  logic [TOTAL_BITS-1:0] rounded;
  logic [7:0]            clamped;

  assign rounded = total + TOTAL_BITS'(128);

  always_comb begin
    if (rounded[TOTAL_BITS-1]) begin
      clamped = 8'd0;
    end else if (|rounded[TOTAL_BITS-2:16]) begin
      clamped = 8'd255;
    end else begin
      clamped = rounded[15:8];
    end
  end

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      pixel <= '0;
    end else if (substitute) begin
      pixel <= background;
    end else begin
      pixel <= clamped;
    end
  end

endmodule
