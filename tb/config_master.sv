// ==========================================================================
// config_master.sv  Configuration packet master and port checker
// ==========================================================================

module config_master (
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic [31:0] cfg_req_data,
  output logic        cfg_req_valid,
  input  logic        cfg_req_ready,
  input  logic [31:0] cfg_rsp_data,
  input  logic        cfg_rsp_valid,
  output logic        cfg_rsp_ready
);

  import frc_tb_pkg::*;

  int       response_ready_percent = 75;
  int       request_gap_percent    = 20;
  bit [7:0] tag                    = '0;

  // last completed request, for the tests
  longint   header_cycle   = '0;
  longint   response_cycle = '0;
  int       response_h     = '0;
  int       response_v     = '0;

  initial begin
    cfg_req_data  = '0;
    cfg_req_valid = 1'b0;
    cfg_rsp_ready = 1'b0;
  end

  function automatic bit chance(int percent);
    return int'($urandom_range(99)) < percent;
  endfunction

  // ------------------------------------------------------------------------
  // Requests, served one at a time by one process
  // ------------------------------------------------------------------------

  // Tests only queue a request and wait for it, which keeps each call small
  typedef struct {
    bit        write;
    bit [7:0]  address;
    bit [31:0] data;
    bit        expect_error;
  } request_t;

  request_t  requests[$];
  int        issued    = 0;
  int        completed = 0;
  bit [31:0] read_data = '0;

  task automatic write_register(bit [7:0] address, bit [31:0] data, bit expect_error = 1'b0);
    requests.push_back('{1'b1, address, data, expect_error});
    issued++;
    while (completed < issued)
      @(posedge core_clk);
  endtask

  // a read left waiting at the port, for the first cycle after a reset
  task automatic queue_read(bit [7:0] address);
    requests.push_back('{1'b0, address, 32'd0, 1'b0});
    issued++;
  endtask

  task automatic wait_idle();
    while (completed < issued)
      @(posedge core_clk);
  endtask

  task automatic read_register(bit [7:0] address, output bit [31:0] data, input bit expect_error = 1'b0);
    requests.push_back('{1'b0, address, 32'd0, expect_error});
    issued++;
    while (completed < issued)
      @(posedge core_clk);
    data = read_data;
  endtask

  // Words are driven and the ports read at the falling edge, half a cycle
  // away from the block's registers, so each handshake falls on the next
  // rising edge
  task automatic send_word(bit [31:0] word, output longint taken_cycle);
    @(negedge core_clk);
    while (chance(request_gap_percent))
      @(negedge core_clk);
    cfg_req_data  = word;
    cfg_req_valid = 1'b1;
    while (!(cfg_req_ready && core_rst_n))
      @(negedge core_clk);
    @(posedge core_clk);
    taken_cycle = core_cycle;
    @(negedge core_clk);
    cfg_req_valid = 1'b0;
    cfg_req_data  = $urandom();
  endtask

  task automatic receive_word(output bit [31:0] word);
    forever begin
      @(negedge core_clk);
      cfg_rsp_ready = chance(response_ready_percent);
      if (cfg_rsp_valid && cfg_rsp_ready) begin
        word = cfg_rsp_data;
        @(posedge core_clk);
        @(negedge core_clk);
        cfg_rsp_ready = 1'b0;
        break;
      end
    end
  endtask

  initial begin
    request_t  request;
    bit [31:0] header;
    bit [31:0] expected;
    bit [31:0] response;
    bit [31:0] data;
    longint    cycle;
    forever begin
      while (requests.size() == 0)
        @(posedge core_clk);
      request = requests.pop_front();
      tag++;
      header   = {request.write, 7'd0, tag, 8'd0, request.address};
      expected = header | (32'(request.expect_error) << 30);
      send_word(header, cycle);
      header_cycle = cycle;
      if (request.write) begin
        send_word(request.data, cycle);
        receive_word(response);
        response_h = raster_h;
        response_v = raster_v;
        data = '0;
      end else begin
        receive_word(response);
        receive_word(data);
        if (request.expect_error && data != '0)
          fail($sformatf("read of 0x%02x with an error returns %08x, expected zero", request.address, data));
      end
      response_cycle = core_cycle;
      if (response != expected)
        fail($sformatf("%s of 0x%02x: response header %08x, expected %08x",
                       request.write ? "write" : "read", request.address, response, expected));
      read_data = data;
      completed++;
    end
  end

  // ------------------------------------------------------------------------
  // Port checks
  // ------------------------------------------------------------------------

  longint cycles_out_of_reset = '0;
  bit     expect_data         = '0;
  bit     request_open        = '0;
  int     response_words      = '0;
  bit     response_waiting    = '0;
  bit [31:0] response_held    = '0;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      cycles_out_of_reset <= 0;
    else
      cycles_out_of_reset <= cycles_out_of_reset + 1;
  end

  always @(posedge core_clk) begin
    if (!reset_done) begin
      // not judged before the first reset
    end else if (!core_rst_n || cycles_out_of_reset < 2) begin
      if (cfg_req_ready || cfg_rsp_valid)
        fail($sformatf("configuration port active in reset (req_ready %b rsp_valid %b)", cfg_req_ready, cfg_rsp_valid));
      expect_data      = 1'b0;
      request_open     = 1'b0;
      response_words   = 0;
      response_waiting = 1'b0;
    end else begin
      if (request_open && cfg_req_ready)
        fail("cfg_req_ready high while a request is served");
      if (cfg_rsp_valid && !request_open)
        fail("response word with no request open");
      if (response_waiting && (!cfg_rsp_valid || cfg_rsp_data != response_held))
        fail("response word changed before cfg_rsp_ready");

      // request words
      if (cfg_req_valid && cfg_req_ready && !request_open) begin
        if (expect_data) begin
          expect_data    = 1'b0;
          request_open   = 1'b1;
          response_words = 1;
        end else if (cfg_req_data[31]) begin
          expect_data = 1'b1;
        end else begin
          request_open   = 1'b1;
          response_words = 2;
        end
      end

      // response words
      if (cfg_rsp_valid && cfg_rsp_ready && request_open) begin
        response_words--;
        if (response_words == 0)
          request_open = 1'b0;
      end
      response_waiting = cfg_rsp_valid && !cfg_rsp_ready;
      response_held    = cfg_rsp_data;
    end
  end

endmodule
