// ==========================================================================
// frc_width_unset.sv  Block whose mode table widths are never written
// ==========================================================================

module frc_width_unset (
  // clocks and resets
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cap_clk,
  input  logic        cap_rst_n,

  // ADC
  input  logic [23:0] adc_pixel0,
  input  logic [23:0] adc_pixel1,
  input  logic        adc_hsync,
  input  logic        adc_vsync,

  // pixel PLL
  output logic [11:0] pll_div,
  output logic [4:0]  pll_phase,
  input  logic        pll_lock,

  // AXI4 write
  output logic [31:0] axi_awaddr,
  output logic [7:0]  axi_awlen,
  output logic [2:0]  axi_awsize,
  output logic [1:0]  axi_awburst,
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [63:0] axi_wdata,
  output logic [7:0]  axi_wstrb,
  output logic        axi_wlast,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  input  logic [1:0]  axi_bresp,
  input  logic        axi_bvalid,
  output logic        axi_bready,

  // AXI4 read
  output logic [31:0] axi_araddr,
  output logic [7:0]  axi_arlen,
  output logic [2:0]  axi_arsize,
  output logic [1:0]  axi_arburst,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  input  logic [63:0] axi_rdata,
  input  logic [1:0]  axi_rresp,
  input  logic        axi_rlast,
  input  logic        axi_rvalid,
  output logic        axi_rready,

  // video out
  output logic [23:0] vid_data,
  output logic        vid_hsync,
  output logic        vid_vsync,
  output logic        vid_de,

  // configuration packets
  input  logic [31:0] cfg_req_data,
  input  logic        cfg_req_valid,
  output logic        cfg_req_ready,
  output logic [31:0] cfg_rsp_data,
  output logic        cfg_rsp_valid,
  input  logic        cfg_rsp_ready,

  // scan
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic        hperiod_data;
  logic [31:0] request_data;

  // width field of every MODE_HPERIOD write cleared
  // The port's own packet state and address tell its data words apart, so
  // that the filter needs no copy of the sequence, whose coefficient
  // handshake lies inside the block.
  assign hperiod_data = (u_frc.u_config_port.state == 3'd1)
                        && (u_frc.u_config_port.address[7:6] == 2'b01)
                        && (u_frc.u_config_port.address[2:0] == 3'd1);
  assign request_data = hperiod_data ? {cfg_req_data[31:28], 12'd0, cfg_req_data[15:0]}
                                     : cfg_req_data;

  frc u_frc (
    .cfg_req_data (request_data),
    .*
  );

endmodule
