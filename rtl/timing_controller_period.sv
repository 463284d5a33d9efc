// ==========================================================================
// timing_controller_period.sv  Hsync period in core cycles
// ==========================================================================

module timing_controller_period (
  input  logic        core_clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        capture_steady,

  input  logic        hsync_level,
  input  logic        hsync_polarity,

  output logic [15:0] period,
  output logic        period_update,
  output logic [11:0] width,
  output logic        width_update
);

  logic        hsync_sync;
  logic        hsync_last;
  logic        polarity_last;
  logic        active_edge;
  logic        counting;
  logic        settling;
  logic [15:0] count;

  // synchronizer
  sync_bit u_hsync_sync (
    .clock    (core_clk),
    .reset_n  (reset_n),
    .data_in  (hsync_level),
    .data_out (hsync_sync)
  );

  // active edge
  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      hsync_last    <= 1'b0;
      polarity_last <= 1'b0;
    end else begin
      hsync_last    <= hsync_sync;
      polarity_last <= hsync_polarity;
    end
  end

  assign active_edge = (hsync_sync != hsync_last) && (hsync_sync == hsync_polarity);

  // period counter
  // The first edge after reset or a polarity change only starts the count,
  // because the interval before it is not a whole line. After a capture
  // reset the first edge is skipped as well, since the sampled hsync can
  // jump when the capture port registers leave reset. A missing hsync
  // saturates the period at 0xFFFF, so no entry stays matched.
  logic count_end;
  logic period_load;
  logic period_clock;

  assign count_end   = count == 16'hFFFE;
  assign period_load = capture_steady && (hsync_polarity == polarity_last)
                       && ((active_edge && counting && !settling) || (!active_edge && count_end));

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      counting      <= 1'b0;
      settling      <= 1'b0;
      count         <= '0;
      period_update <= 1'b0;
    end else begin
      period_update <= period_load;
      if (!capture_steady) begin
        counting <= 1'b0;
        settling <= 1'b1;
        count    <= '0;
      end else if (hsync_polarity != polarity_last) begin
        // The count runs on from the last edge, so that the period still
        // saturates 65,535 cycles after it. A saturation load that this
        // cycle skips is made in the next one.
        counting <= 1'b0;
        if (!count_end && count != 16'hFFFF) begin
          count <= count + 16'd1;
        end
      end else if (active_edge && settling) begin
        settling <= 1'b0;
      end else if (active_edge) begin
        counting <= 1'b1;
        count    <= 16'd1;
      end else if (count_end) begin
        count <= 16'hFFFF;
      end else if (count != 16'hFFFF) begin
        count <= count + 16'd1;
      end
    end
  end

  // measured period, loaded with each update
  clock_gate u_period_gate (
    .clock       (core_clk),
    .enable      (active_edge || count_end),
    .test_enable (scan_en),
    .gated_clock (period_clock)
  );

  always_ff @(posedge period_clock or negedge reset_n) begin
    if (!reset_n) begin
      period <= '0;
    end else if (period_load) begin
      period <= active_edge ? count : 16'hFFFF;
    end
  end

  // hsync width
  // The count restarted at the active edge is the width at the inactive
  // edge. Only a pulse that starts at an edge that loads a period is
  // measured, so the edges that the period skips start no width.
  logic inactive_edge;
  logic width_open;
  logic width_load;
  logic width_clock;

  assign inactive_edge = (hsync_sync != hsync_last) && (hsync_sync != hsync_polarity);
  assign width_load    = capture_steady && (hsync_polarity == polarity_last)
                         && inactive_edge && width_open;

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      width_open   <= 1'b0;
      width_update <= 1'b0;
    end else begin
      width_update <= width_load;
      if (!capture_steady || (hsync_polarity != polarity_last)) begin
        width_open <= 1'b0;
      end else if (active_edge) begin
        width_open <= counting && !settling;
      end else if (inactive_edge) begin
        width_open <= 1'b0;
      end
    end
  end

  clock_gate u_width_gate (
    .clock       (core_clk),
    .enable      (width_load),
    .test_enable (scan_en),
    .gated_clock (width_clock)
  );

  always_ff @(posedge width_clock or negedge reset_n) begin
    if (!reset_n) begin
      width <= '0;
    end else begin
      width <= (count > 16'd4095) ? 12'hFFF : count[11:0];
    end
  end

endmodule
