// ==========================================================================
// config_port.sv  Configuration packets and register file
// ==========================================================================

module config_port
  import frc_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        reset_n,
  input  logic                        scan_en,

  // packet port
  input  logic [31:0]                 cfg_req_data,
  input  logic                        cfg_req_valid,
  output logic                        cfg_req_ready,
  output logic [31:0]                 cfg_rsp_data,
  output logic                        cfg_rsp_valid,
  input  logic                        cfg_rsp_ready,

  // control
  output logic                        control_capture_enable,
  output logic                        control_phase_search,
  output logic [4:0]                  manual_phase,
  output logic [11:0]                 safe_divider,
  output logic [2:0][19:0]            slot_base,
  output logic [23:0]                 background,
  output logic [STEP_BITS-1:0]        h_offset,
  output logic [STEP_BITS-1:0]        v_offset,

  // output raster
  output logic [PIXEL_BITS-1:0]       out_h_total,
  output logic [PIXEL_BITS-1:0]       out_h_active,
  output logic [PIXEL_BITS-1:0]       out_h_sync_start,
  output logic [PIXEL_BITS-1:0]       out_h_sync_end,
  output logic [LINE_BITS-1:0]        out_v_total,
  output logic [LINE_BITS-1:0]        out_v_active,
  output logic [LINE_BITS-1:0]        out_v_sync_start,
  output logic [LINE_BITS-1:0]        out_v_sync_end,
  output logic                        out_hsync_polarity,
  output logic                        out_vsync_polarity,

  // mode table
  output logic [7:0]                  mode_entry_valid,
  output logic [7:0][LINE_BITS-1:0]   mode_lines,
  output logic [7:0]                  mode_hsync_polarity,
  output logic [7:0]                  mode_vsync_polarity,
  output logic [7:0][15:0]            mode_hsync_period,
  output logic [7:0][11:0]            mode_hsync_width,
  output logic [7:0][11:0]            mode_divider,
  output logic [7:0][PIXEL_BITS-1:0]  mode_h_start,
  output logic [7:0][PIXEL_BITS-1:0]  mode_h_width,
  output logic [7:0][LINE_BITS-1:0]   mode_v_start,
  output logic [7:0][LINE_BITS-1:0]   mode_v_height,

  // coefficient writes
  output logic                        vcoef_write_valid,
  input  logic                        vcoef_write_ready,
  output logic                        hcoef_write_valid,
  input  logic                        hcoef_write_ready,
  output logic [5:0]                  coef_write_phase,
  output logic [63:0]                 coef_write_data,

  // status
  input  logic                        status_pll_locked,
  input  logic                        status_mode_matched,
  input  logic [2:0]                  status_matched_entry,
  input  logic [4:0]                  status_pll_phase,
  input  logic [4:0]                  status_best_phase,
  input  logic                        status_phase_search_done,
  input  logic                        status_capture_enable,
  input  logic                        status_read_frame_valid,
  input  logic [1:0]                  status_write_slot,
  input  logic [1:0]                  status_newest_slot,
  input  logic [1:0]                  status_read_slot,
  input  logic [LINE_BITS-1:0]        status_lines,
  input  logic [15:0]                 status_hsync_period,
  input  logic [11:0]                 status_hsync_width,
  input  logic [LINE_BITS-1:0]        status_vsync_width,
  input  logic                        status_hsync_polarity,
  input  logic                        status_vsync_polarity,
  input  logic [PIXEL_BITS-1:0]       status_active_first,
  input  logic [PIXEL_BITS-1:0]       status_active_last,
  input  logic [LINE_BITS-1:0]        status_active_top,
  input  logic [LINE_BITS-1:0]        status_active_bottom,
  input  logic [31:0]                 status_sum_red,
  input  logic [31:0]                 status_sum_green,
  input  logic [31:0]                 status_sum_blue,
  input  logic [STEP_BITS-1:0]        status_hstep,
  input  logic [STEP_BITS-1:0]        status_vstep,

  // event counters
  input  logic                        event_published,
  input  logic                        event_aborted,
  input  logic                        event_skipped,
  input  logic                        event_repeated,
  input  logic                        event_overflow,
  input  logic                        event_write_error,
  input  logic                        event_read_error,
  input  logic                        event_underrun
);

  // ------------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------------

  localparam logic [7:0] ADDRESS_ID               = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL          = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS           = 8'h02;
  localparam logic [7:0] ADDRESS_SLOT_BASE0       = 8'h03;
  localparam logic [7:0] ADDRESS_SLOT_BASE1       = 8'h04;
  localparam logic [7:0] ADDRESS_SLOT_BASE2       = 8'h05;
  localparam logic [7:0] ADDRESS_BACKGROUND       = 8'h06;
  localparam logic [7:0] ADDRESS_SAFE_DIVIDER     = 8'h07;
  localparam logic [7:0] ADDRESS_PHASE            = 8'h08;
  localparam logic [7:0] ADDRESS_V_OFFSET         = 8'h09;
  localparam logic [7:0] ADDRESS_H_OFFSET         = 8'h0A;
  localparam logic [7:0] ADDRESS_OUT_H_TOTAL      = 8'h10;
  localparam logic [7:0] ADDRESS_OUT_H_ACTIVE     = 8'h11;
  localparam logic [7:0] ADDRESS_OUT_H_SYNC_START = 8'h12;
  localparam logic [7:0] ADDRESS_OUT_H_SYNC_END   = 8'h13;
  localparam logic [7:0] ADDRESS_OUT_V_TOTAL      = 8'h14;
  localparam logic [7:0] ADDRESS_OUT_V_ACTIVE     = 8'h15;
  localparam logic [7:0] ADDRESS_OUT_V_SYNC_START = 8'h16;
  localparam logic [7:0] ADDRESS_OUT_V_SYNC_END   = 8'h17;
  localparam logic [7:0] ADDRESS_OUT_POLARITY     = 8'h18;
  localparam logic [7:0] ADDRESS_MEAS_LINES       = 8'h20;
  localparam logic [7:0] ADDRESS_MEAS_HSYNC       = 8'h21;
  localparam logic [7:0] ADDRESS_MEAS_SYNC_WIDTH  = 8'h22;
  localparam logic [7:0] ADDRESS_MEAS_POLARITY    = 8'h23;
  localparam logic [7:0] ADDRESS_MEAS_ACTIVE_H    = 8'h24;
  localparam logic [7:0] ADDRESS_MEAS_ACTIVE_V    = 8'h25;
  localparam logic [7:0] ADDRESS_MEAS_SUM_RED     = 8'h26;
  localparam logic [7:0] ADDRESS_MEAS_SUM_GREEN   = 8'h27;
  localparam logic [7:0] ADDRESS_MEAS_SUM_BLUE    = 8'h28;
  localparam logic [7:0] ADDRESS_HSTEP            = 8'h29;
  localparam logic [7:0] ADDRESS_VSTEP            = 8'h2A;
  localparam logic [7:0] ADDRESS_COEF_SELECT      = 8'h38;
  localparam logic [7:0] ADDRESS_COEF_DATA_LOW    = 8'h39;
  localparam logic [7:0] ADDRESS_COEF_DATA_HIGH   = 8'h3A;

  localparam logic [31:0] BLOCK_ID = 32'h4652_4301;

  // mode table word in bits 2:0 of its address
  localparam logic [2:0] MODE_LINES    = 3'd0;
  localparam logic [2:0] MODE_HPERIOD  = 3'd1;
  localparam logic [2:0] MODE_DIVIDER  = 3'd2;
  localparam logic [2:0] MODE_H_WINDOW = 3'd3;
  localparam logic [2:0] MODE_V_WINDOW = 3'd4;

  typedef enum logic [2:0] {
    HEADER,
    DATA,
    READ,
    RESPONSE_HEADER,
    RESPONSE_DATA,
    COEF_WAIT
  } state_t;

  state_t      state;

  logic        request_write;
  logic [29:0] request_fields;
  logic [7:0]  address;
  logic [31:0] response_header;

  logic        counter_address;
  logic        mode_address;
  logic [2:0]  mode_entry;
  logic [2:0]  mode_word;

  logic [31:0] read_value;
  logic        read_ok;
  logic        write_ok;
  logic        request_error;

  logic        write_strobe;
  logic        coef_store;
  logic        coef_accepted;
  logic        load_data_word;
  logic [31:0] data_word_in;
  logic [31:0] data_word;
  logic [31:0] coef_data_low;
  logic [6:0]  coef_select;

  logic [7:0]        counter_increment;
  logic [7:0]        counter_clear;
  logic [7:0][15:0]  counter_value;

  logic [7:0][13:0]  mode_lines_word;
  logic [7:0][23:0]  mode_h_window_word;
  logic [7:0][21:0]  mode_v_window_word;

  // ------------------------------------------------------------------------
  // Request header
  // ------------------------------------------------------------------------

  // Bit 30 carries the error flag in the response, so it is not stored.
  config_port_register #(
    .WIDTH (31)
  ) u_request (
    .core_clk (core_clk),
    .reset_n  (reset_n),
    .scan_en  (scan_en),
    .write    ((state == HEADER) && cfg_req_ready && cfg_req_valid),
    .data_in  ({cfg_req_data[31], cfg_req_data[29:0]}),
    .value    ({request_write, request_fields})
  );

  assign address         = request_fields[7:0];
  assign counter_address = (address[7:3] == 5'b00110);
  assign mode_address    = (address[7:6] == 2'b01);
  assign mode_entry      = address[5:3];
  assign mode_word       = address[2:0];
  assign request_error   = request_write ? !write_ok : !read_ok;
  assign response_header = {request_write, request_error, request_fields};

  // ------------------------------------------------------------------------
  // Packet sequence
  // ------------------------------------------------------------------------

  assign write_strobe  = (state == DATA) && cfg_req_valid;
  assign coef_store    = write_strobe && (address == ADDRESS_COEF_DATA_HIGH);
  assign coef_accepted = (vcoef_write_valid && vcoef_write_ready)
                         || (hcoef_write_valid && hcoef_write_ready);

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      state             <= HEADER;
      cfg_req_ready     <= 1'b0;
      cfg_rsp_valid     <= 1'b0;
      vcoef_write_valid <= 1'b0;
      hcoef_write_valid <= 1'b0;
    end else begin
      case (state)
        HEADER: begin
          cfg_req_ready <= 1'b1;
          if (cfg_req_ready && cfg_req_valid) begin
            if (cfg_req_data[31]) begin
              state <= DATA;
            end else begin
              state         <= READ;
              cfg_req_ready <= 1'b0;
            end
          end
        end
        DATA: begin
          if (cfg_req_valid) begin
            cfg_req_ready <= 1'b0;
            if (coef_store) begin
              state             <= COEF_WAIT;
              vcoef_write_valid <= !coef_select[6];
              hcoef_write_valid <= coef_select[6];
            end else begin
              state         <= RESPONSE_HEADER;
              cfg_rsp_valid <= 1'b1;
            end
          end
        end
        READ: begin
          state         <= RESPONSE_HEADER;
          cfg_rsp_valid <= 1'b1;
        end
        COEF_WAIT: begin
          if (coef_accepted) begin
            state             <= RESPONSE_HEADER;
            vcoef_write_valid <= 1'b0;
            hcoef_write_valid <= 1'b0;
            cfg_rsp_valid     <= 1'b1;
          end
        end
        RESPONSE_HEADER: begin
          if (cfg_rsp_ready) begin
            if (request_write) begin
              state         <= HEADER;
              cfg_req_ready <= 1'b1;
              cfg_rsp_valid <= 1'b0;
            end else begin
              state <= RESPONSE_DATA;
            end
          end
        end
        RESPONSE_DATA: begin
          if (cfg_rsp_ready) begin
            state         <= HEADER;
            cfg_req_ready <= 1'b1;
            cfg_rsp_valid <= 1'b0;
          end
        end
        default: begin
          state <= HEADER;
        end
      endcase
    end
  end

  // response word
  // The port register is clocked in the states that can load it, and the
  // handshake that picks the word stays in its data path.
  logic response_state;
  logic response_clock;

  assign response_state = (state == DATA) || (state == READ)
                          || (state == COEF_WAIT) || (state == RESPONSE_HEADER);

  clock_gate u_response_gate (
    .clock       (core_clk),
    .enable      (response_state),
    .test_enable (scan_en),
    .gated_clock (response_clock)
  );

  always_ff @(posedge response_clock or negedge reset_n) begin
    if (!reset_n) begin
      cfg_rsp_data <= '0;
    end else if ((state == READ)
                 || ((state == DATA) && cfg_req_valid && !coef_store)
                 || ((state == COEF_WAIT) && coef_accepted)) begin
      cfg_rsp_data <= response_header;
    end else if ((state == RESPONSE_HEADER) && cfg_rsp_ready && !request_write) begin
      cfg_rsp_data <= data_word;
    end
  end

  // Read data and the high coefficient word never coexist, so they share
  // one holding register.
  assign load_data_word = (state == READ) || coef_store;
  assign data_word_in   = (state == READ) ? read_value : cfg_req_data;

  config_port_register #(
    .WIDTH (32)
  ) u_data_word (
    .core_clk (core_clk),
    .reset_n  (reset_n),
    .scan_en  (scan_en),
    .write    (load_data_word),
    .data_in  (data_word_in),
    .value    (data_word)
  );

  // ------------------------------------------------------------------------
  // Control registers
  // ------------------------------------------------------------------------

  // narrow fields
  logic narrow_clock;

  clock_gate u_narrow_gate (
    .clock       (core_clk),
    .enable      (write_strobe),
    .test_enable (scan_en),
    .gated_clock (narrow_clock)
  );

  always_ff @(posedge narrow_clock or negedge reset_n) begin
    if (!reset_n) begin
      control_capture_enable <= 1'b0;
      control_phase_search   <= 1'b1;
      manual_phase           <= '0;
      out_hsync_polarity     <= 1'b1;
      out_vsync_polarity     <= 1'b0;
      coef_select            <= '0;
    end else begin
      if (address == ADDRESS_CONTROL) begin
        control_capture_enable <= cfg_req_data[0];
        control_phase_search   <= cfg_req_data[1];
      end
      if (address == ADDRESS_PHASE) begin
        manual_phase <= cfg_req_data[4:0];
      end
      if (address == ADDRESS_OUT_POLARITY) begin
        out_hsync_polarity <= cfg_req_data[0];
        out_vsync_polarity <= cfg_req_data[1];
      end
      if (address == ADDRESS_COEF_SELECT) begin
        coef_select <= cfg_req_data[6:0];
      end
    end
  end

  // wide fields
  for (genvar slot = 0; slot < 3; slot++) begin : g_slot_base
    config_port_register #(
      .WIDTH (20)
    ) u_slot_base (
      .core_clk (core_clk),
      .reset_n  (reset_n),
      .scan_en  (scan_en),
      .write    (write_strobe && (address == ADDRESS_SLOT_BASE0 + 8'(slot))),
      .data_in  (cfg_req_data[31:12]),
      .value    (slot_base[slot])
    );
  end

  config_port_register #(
    .WIDTH (24)
  ) u_background (
    .core_clk (core_clk),
    .reset_n  (reset_n),
    .scan_en  (scan_en),
    .write    (write_strobe && (address == ADDRESS_BACKGROUND)),
    .data_in  (cfg_req_data[23:0]),
    .value    (background)
  );

  config_port_register #(
    .WIDTH       (12),
    .RESET_VALUE (12'h2A0)
  ) u_safe_divider (
    .core_clk (core_clk),
    .reset_n  (reset_n),
    .scan_en  (scan_en),
    .write    (write_strobe && (address == ADDRESS_SAFE_DIVIDER)),
    .data_in  (cfg_req_data[11:0]),
    .value    (safe_divider)
  );

  config_port_register #(
    .WIDTH (STEP_BITS)
  ) u_v_offset (
    .core_clk (core_clk),
    .reset_n  (reset_n),
    .scan_en  (scan_en),
    .write    (write_strobe && (address == ADDRESS_V_OFFSET)),
    .data_in  (cfg_req_data[STEP_BITS-1:0]),
    .value    (v_offset)
  );

  config_port_register #(
    .WIDTH (STEP_BITS)
  ) u_h_offset (
    .core_clk (core_clk),
    .reset_n  (reset_n),
    .scan_en  (scan_en),
    .write    (write_strobe && (address == ADDRESS_H_OFFSET)),
    .data_in  (cfg_req_data[STEP_BITS-1:0]),
    .value    (h_offset)
  );

  config_port_register #(
    .WIDTH (32)
  ) u_coef_data_low (
    .core_clk (core_clk),
    .reset_n  (reset_n),
    .scan_en  (scan_en),
    .write    (write_strobe && (address == ADDRESS_COEF_DATA_LOW)),
    .data_in  (cfg_req_data),
    .value    (coef_data_low)
  );

  assign coef_write_phase = coef_select[5:0];
  assign coef_write_data  = {data_word, coef_data_low};

  // ------------------------------------------------------------------------
  // Output raster registers
  // ------------------------------------------------------------------------

  config_port_register #(
    .WIDTH       (PIXEL_BITS),
    .RESET_VALUE (PIXEL_BITS'(2000))
  ) u_out_h_total (
    .core_clk (core_clk),
    .reset_n  (reset_n),
    .scan_en  (scan_en),
    .write    (write_strobe && (address == ADDRESS_OUT_H_TOTAL)),
    .data_in  (cfg_req_data[PIXEL_BITS-1:0]),
    .value    (out_h_total)
  );

  config_port_register #(
    .WIDTH       (PIXEL_BITS),
    .RESET_VALUE (PIXEL_BITS'(1920))
  ) u_out_h_active (
    .core_clk (core_clk),
    .reset_n  (reset_n),
    .scan_en  (scan_en),
    .write    (write_strobe && (address == ADDRESS_OUT_H_ACTIVE)),
    .data_in  (cfg_req_data[PIXEL_BITS-1:0]),
    .value    (out_h_active)
  );

  config_port_register #(
    .WIDTH       (PIXEL_BITS),
    .RESET_VALUE (PIXEL_BITS'(1928))
  ) u_out_h_sync_start (
    .core_clk (core_clk),
    .reset_n  (reset_n),
    .scan_en  (scan_en),
    .write    (write_strobe && (address == ADDRESS_OUT_H_SYNC_START)),
    .data_in  (cfg_req_data[PIXEL_BITS-1:0]),
    .value    (out_h_sync_start)
  );

  config_port_register #(
    .WIDTH       (PIXEL_BITS),
    .RESET_VALUE (PIXEL_BITS'(1960))
  ) u_out_h_sync_end (
    .core_clk (core_clk),
    .reset_n  (reset_n),
    .scan_en  (scan_en),
    .write    (write_strobe && (address == ADDRESS_OUT_H_SYNC_END)),
    .data_in  (cfg_req_data[PIXEL_BITS-1:0]),
    .value    (out_h_sync_end)
  );

  config_port_register #(
    .WIDTH       (LINE_BITS),
    .RESET_VALUE (LINE_BITS'(1111))
  ) u_out_v_total (
    .core_clk (core_clk),
    .reset_n  (reset_n),
    .scan_en  (scan_en),
    .write    (write_strobe && (address == ADDRESS_OUT_V_TOTAL)),
    .data_in  (cfg_req_data[LINE_BITS-1:0]),
    .value    (out_v_total)
  );

  config_port_register #(
    .WIDTH       (LINE_BITS),
    .RESET_VALUE (LINE_BITS'(1080))
  ) u_out_v_active (
    .core_clk (core_clk),
    .reset_n  (reset_n),
    .scan_en  (scan_en),
    .write    (write_strobe && (address == ADDRESS_OUT_V_ACTIVE)),
    .data_in  (cfg_req_data[LINE_BITS-1:0]),
    .value    (out_v_active)
  );

  config_port_register #(
    .WIDTH       (LINE_BITS),
    .RESET_VALUE (LINE_BITS'(1098))
  ) u_out_v_sync_start (
    .core_clk (core_clk),
    .reset_n  (reset_n),
    .scan_en  (scan_en),
    .write    (write_strobe && (address == ADDRESS_OUT_V_SYNC_START)),
    .data_in  (cfg_req_data[LINE_BITS-1:0]),
    .value    (out_v_sync_start)
  );

  config_port_register #(
    .WIDTH       (LINE_BITS),
    .RESET_VALUE (LINE_BITS'(1106))
  ) u_out_v_sync_end (
    .core_clk (core_clk),
    .reset_n  (reset_n),
    .scan_en  (scan_en),
    .write    (write_strobe && (address == ADDRESS_OUT_V_SYNC_END)),
    .data_in  (cfg_req_data[LINE_BITS-1:0]),
    .value    (out_v_sync_end)
  );

  // ------------------------------------------------------------------------
  // Mode table
  // ------------------------------------------------------------------------

  for (genvar entry = 0; entry < 8; entry++) begin : g_mode
    logic entry_write;

    assign entry_write = write_strobe && mode_address && (mode_entry == 3'(entry));

    config_port_register #(
      .WIDTH (14)
    ) u_lines (
      .core_clk (core_clk),
      .reset_n  (reset_n),
      .scan_en  (scan_en),
      .write    (entry_write && (mode_word == MODE_LINES)),
      .data_in  ({cfg_req_data[15], cfg_req_data[13:12], cfg_req_data[10:0]}),
      .value    (mode_lines_word[entry])
    );

    config_port_register #(
      .WIDTH (16)
    ) u_hperiod (
      .core_clk (core_clk),
      .reset_n  (reset_n),
      .scan_en  (scan_en),
      .write    (entry_write && (mode_word == MODE_HPERIOD)),
      .data_in  (cfg_req_data[15:0]),
      .value    (mode_hsync_period[entry])
    );

    config_port_register #(
      .WIDTH (12)
    ) u_hsync_width (
      .core_clk (core_clk),
      .reset_n  (reset_n),
      .scan_en  (scan_en),
      .write    (entry_write && (mode_word == MODE_HPERIOD)),
      .data_in  (cfg_req_data[27:16]),
      .value    (mode_hsync_width[entry])
    );

    config_port_register #(
      .WIDTH (12)
    ) u_divider (
      .core_clk (core_clk),
      .reset_n  (reset_n),
      .scan_en  (scan_en),
      .write    (entry_write && (mode_word == MODE_DIVIDER)),
      .data_in  (cfg_req_data[11:0]),
      .value    (mode_divider[entry])
    );

    config_port_register #(
      .WIDTH (24)
    ) u_h_window (
      .core_clk (core_clk),
      .reset_n  (reset_n),
      .scan_en  (scan_en),
      .write    (entry_write && (mode_word == MODE_H_WINDOW)),
      .data_in  ({cfg_req_data[27:16], cfg_req_data[11:0]}),
      .value    (mode_h_window_word[entry])
    );

    config_port_register #(
      .WIDTH (22)
    ) u_v_window (
      .core_clk (core_clk),
      .reset_n  (reset_n),
      .scan_en  (scan_en),
      .write    (entry_write && (mode_word == MODE_V_WINDOW)),
      .data_in  ({cfg_req_data[26:16], cfg_req_data[10:0]}),
      .value    (mode_v_window_word[entry])
    );

    assign mode_entry_valid[entry]    = mode_lines_word[entry][13];
    assign mode_vsync_polarity[entry] = mode_lines_word[entry][12];
    assign mode_hsync_polarity[entry] = mode_lines_word[entry][11];
    assign mode_lines[entry]          = mode_lines_word[entry][10:0];
    assign mode_h_width[entry]        = mode_h_window_word[entry][23:12];
    assign mode_h_start[entry]        = mode_h_window_word[entry][11:0];
    assign mode_v_height[entry]       = mode_v_window_word[entry][21:11];
    assign mode_v_start[entry]        = mode_v_window_word[entry][10:0];
  end

  // ------------------------------------------------------------------------
  // Event counters
  // ------------------------------------------------------------------------

  assign counter_increment = {event_read_error, event_write_error, event_overflow, event_underrun,
                              event_repeated, event_skipped, event_aborted, event_published};

  for (genvar counter = 0; counter < 8; counter++) begin : g_counter
    assign counter_clear[counter] = write_strobe && counter_address && (address[2:0] == 3'(counter));

    config_port_counter u_counter (
      .core_clk  (core_clk),
      .reset_n   (reset_n),
      .scan_en   (scan_en),
      .increment (counter_increment[counter]),
      .clear     (counter_clear[counter]),
      .count     (counter_value[counter])
    );
  end

  // ------------------------------------------------------------------------
  // Read and write decode
  // ------------------------------------------------------------------------

  always_comb begin
    read_value = '0;
    read_ok    = 1'b1;
    write_ok   = 1'b1;
    if (counter_address) begin
      read_value = {16'd0, counter_value[address[2:0]]};
    end else if (mode_address) begin
      case (mode_word)
        MODE_LINES:    read_value = {16'd0, mode_lines_word[mode_entry][13], 1'b0,
                                     mode_lines_word[mode_entry][12:11], 1'b0,
                                     mode_lines_word[mode_entry][10:0]};
        MODE_HPERIOD:  read_value = {4'd0, mode_hsync_width[mode_entry],
                                     mode_hsync_period[mode_entry]};
        MODE_DIVIDER:  read_value = {20'd0, mode_divider[mode_entry]};
        MODE_H_WINDOW: read_value = {4'd0, mode_h_window_word[mode_entry][23:12],
                                     4'd0, mode_h_window_word[mode_entry][11:0]};
        MODE_V_WINDOW: read_value = {5'd0, mode_v_window_word[mode_entry][21:11],
                                     5'd0, mode_v_window_word[mode_entry][10:0]};
        default: begin
          read_ok  = 1'b0;
          write_ok = 1'b0;
        end
      endcase
    end else begin
      case (address)
        ADDRESS_ID: begin
          read_value = BLOCK_ID;
          write_ok   = 1'b0;
        end
        ADDRESS_CONTROL:          read_value = {30'd0, control_phase_search, control_capture_enable};
        ADDRESS_STATUS: begin
          read_value = {8'd0, status_read_slot, status_newest_slot, status_write_slot,
                        status_read_frame_valid, status_phase_search_done, status_best_phase,
                        status_pll_phase, status_matched_entry, status_capture_enable,
                        status_mode_matched, status_pll_locked};
          write_ok   = 1'b0;
        end
        ADDRESS_SLOT_BASE0:       read_value = {slot_base[0], 12'd0};
        ADDRESS_SLOT_BASE1:       read_value = {slot_base[1], 12'd0};
        ADDRESS_SLOT_BASE2:       read_value = {slot_base[2], 12'd0};
        ADDRESS_BACKGROUND:       read_value = {8'd0, background};
        ADDRESS_SAFE_DIVIDER:     read_value = {20'd0, safe_divider};
        ADDRESS_PHASE:            read_value = {27'd0, manual_phase};
        ADDRESS_V_OFFSET:         read_value = {14'd0, v_offset};
        ADDRESS_H_OFFSET:         read_value = {14'd0, h_offset};
        ADDRESS_OUT_H_TOTAL:      read_value = {20'd0, out_h_total};
        ADDRESS_OUT_H_ACTIVE:     read_value = {20'd0, out_h_active};
        ADDRESS_OUT_H_SYNC_START: read_value = {20'd0, out_h_sync_start};
        ADDRESS_OUT_H_SYNC_END:   read_value = {20'd0, out_h_sync_end};
        ADDRESS_OUT_V_TOTAL:      read_value = {21'd0, out_v_total};
        ADDRESS_OUT_V_ACTIVE:     read_value = {21'd0, out_v_active};
        ADDRESS_OUT_V_SYNC_START: read_value = {21'd0, out_v_sync_start};
        ADDRESS_OUT_V_SYNC_END:   read_value = {21'd0, out_v_sync_end};
        ADDRESS_OUT_POLARITY:     read_value = {30'd0, out_vsync_polarity, out_hsync_polarity};
        ADDRESS_COEF_SELECT:      read_value = {25'd0, coef_select};
        ADDRESS_COEF_DATA_LOW:    read_value = coef_data_low;
        ADDRESS_COEF_DATA_HIGH:   read_ok    = 1'b0;
        default: begin
          write_ok = 1'b0;
          case (address)
            ADDRESS_MEAS_LINES:      read_value = {21'd0, status_lines};
            ADDRESS_MEAS_HSYNC:      read_value = {16'd0, status_hsync_period};
            ADDRESS_MEAS_SYNC_WIDTH: read_value = {5'd0, status_vsync_width, 4'd0, status_hsync_width};
            ADDRESS_MEAS_POLARITY:   read_value = {30'd0, status_vsync_polarity, status_hsync_polarity};
            ADDRESS_MEAS_ACTIVE_H:   read_value = {4'd0, status_active_last, 4'd0, status_active_first};
            ADDRESS_MEAS_ACTIVE_V:   read_value = {5'd0, status_active_bottom, 5'd0, status_active_top};
            ADDRESS_MEAS_SUM_RED:    read_value = status_sum_red;
            ADDRESS_MEAS_SUM_GREEN:  read_value = status_sum_green;
            ADDRESS_MEAS_SUM_BLUE:   read_value = status_sum_blue;
            ADDRESS_HSTEP:           read_value = {14'd0, status_hstep};
            ADDRESS_VSTEP:           read_value = {14'd0, status_vstep};
            default:                 read_ok    = 1'b0;
          endcase
        end
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // Interface rules
  // ------------------------------------------------------------------------

  response_stable : assert property (
    @(posedge core_clk) disable iff (!reset_n)
    cfg_rsp_valid && !cfg_rsp_ready |=> cfg_rsp_valid && $stable(cfg_rsp_data)
  );

  coefficient_held : assert property (
    @(posedge core_clk) disable iff (!reset_n)
    (vcoef_write_valid && !vcoef_write_ready) || (hcoef_write_valid && !hcoef_write_ready)
    |=> (vcoef_write_valid || hcoef_write_valid) && $stable(coef_write_data) && $stable(coef_write_phase)
  );

  one_request_open : assert property (
    @(posedge core_clk) disable iff (!reset_n)
    !(cfg_req_ready && cfg_rsp_valid)
  );

endmodule
