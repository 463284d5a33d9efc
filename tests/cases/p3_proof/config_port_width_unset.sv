// ==========================================================================
// config_port_width_unset.sv  Configuration port with no mode widths written
// ==========================================================================

module config_port_width_unset
  import frc_pkg::*;
(
  // clocks and resets of the block, the capture pair unused
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        cap_clk,
  input  logic                        cap_rst_n,
  input  logic                        scan_en,
  input  logic                        scan_mode,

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

  typedef enum logic [2:0] {
    HEADER,
    DATA,
    READ,
    RESPONSE_HEADER,
    RESPONSE_DATA,
    COEF_WAIT
  } state_t;

  state_t           packet_state;
  logic             header_write;
  logic [7:0]       header_address;
  logic             coef_store;
  logic             coef_accepted;
  logic             hperiod_data;
  logic [31:0]      request_data;
  logic [7:0][11:0] mode_hsync_width;

  // packet sequence
  // The port's own sequence is copied state for state, so that the checker
  // can pair the copy with the port register by register.
  assign coef_store    = (packet_state == DATA) && cfg_req_valid && (header_address == 8'h3A);
  assign coef_accepted = (vcoef_write_valid && vcoef_write_ready)
                         || (hcoef_write_valid && hcoef_write_ready);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      packet_state   <= HEADER;
      header_write   <= 1'b0;
      header_address <= '0;
    end else begin
      case (packet_state)
        HEADER: begin
          if (cfg_req_ready && cfg_req_valid) begin
            packet_state   <= cfg_req_data[31] ? DATA : READ;
            header_write   <= cfg_req_data[31];
            header_address <= cfg_req_data[7:0];
          end
        end
        DATA: begin
          if (cfg_req_valid) begin
            packet_state <= coef_store ? COEF_WAIT : RESPONSE_HEADER;
          end
        end
        READ: begin
          packet_state <= RESPONSE_HEADER;
        end
        COEF_WAIT: begin
          if (coef_accepted) begin
            packet_state <= RESPONSE_HEADER;
          end
        end
        RESPONSE_HEADER: begin
          if (cfg_rsp_ready) begin
            packet_state <= header_write ? HEADER : RESPONSE_DATA;
          end
        end
        RESPONSE_DATA: begin
          if (cfg_rsp_ready) begin
            packet_state <= HEADER;
          end
        end
        default: begin
          packet_state <= HEADER;
        end
      endcase
    end
  end

  // width field of every MODE_HPERIOD write cleared
  assign hperiod_data = (packet_state == DATA) && (header_address[7:6] == 2'b01)
                        && (header_address[2:0] == 3'd1);
  assign request_data = hperiod_data ? {cfg_req_data[31:28], 12'd0, cfg_req_data[15:0]}
                                     : cfg_req_data;

  // The width output exists on the release 1.3 side alone and is left out
  // of the comparison.
  config_port u_config_port (
    .reset_n      (core_rst_n),
    .cfg_req_data (request_data),
    .*
  );

endmodule
