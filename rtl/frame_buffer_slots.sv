// ==========================================================================
// frame_buffer_slots.sv  Triple-buffer slot manager and slot descriptors
// ==========================================================================

module frame_buffer_slots
  import frc_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  // events of this cycle
  input  logic                  take,
  input  logic                  publish,
  input  logic                  start,
  input  logic                  capture_enable,

  // descriptor of a captured frame
  input  logic [PIXEL_BITS-1:0] frame_width,
  input  logic [LINE_BITS-1:0]  frame_height,
  input  logic [STEP_BITS-1:0]  frame_hstep,
  input  logic [STEP_BITS-1:0]  frame_vstep,

  // slots
  output logic [1:0]            write_slot,
  output logic [1:0]            read_slot,

  // reader
  output logic                  read_frame_valid,
  output logic [PIXEL_BITS-1:0] read_width,
  output logic [LINE_BITS-1:0]  read_height,
  output logic [STEP_BITS-1:0]  read_hstep,
  output logic [STEP_BITS-1:0]  read_vstep,

  // events and status
  output logic                  event_skipped,
  output logic                  event_repeated,
  output logic [1:0]            status_newest_slot,
  output logic [1:0]            status_read_slot
);

  localparam int DESCRIPTOR_BITS = PIXEL_BITS + LINE_BITS + 2 * STEP_BITS;

  logic [1:0]                 newest_slot;
  logic                       newest_valid;
  logic                       fresh;
  logic                       stale;

  logic                       take_fresh;
  logic                       take_stale;
  logic                       taken_valid;
  logic [1:0]                 taken_slot;
  logic [1:0]                 free_slot;

  logic [DESCRIPTOR_BITS-1:0] frame_descriptor;
  logic [DESCRIPTOR_BITS-1:0] descriptor [3];
  logic [DESCRIPTOR_BITS-1:0] newest_descriptor;
  logic [DESCRIPTOR_BITS-1:0] read_descriptor;
  logic [2:0]                 descriptor_clock;
  logic                       read_clock;

  // ------------------------------------------------------------------------
  // Take, then publication on the state the take leaves
  // ------------------------------------------------------------------------

  assign take_fresh  = take && fresh;
  assign take_stale  = take && !fresh && stale;
  assign taken_valid = take_fresh || (read_frame_valid && !take_stale);
  assign taken_slot  = take_fresh ? newest_slot : read_slot;

  // W and R differ here, so W ^ R ^ 3 is the third slot
  always_comb begin
    if (taken_valid) begin
      free_slot = write_slot ^ taken_slot ^ 2'd3;
    end else if (write_slot == 2'd0) begin
      free_slot = 2'd1;
    end else begin
      free_slot = 2'd0;
    end
  end

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      write_slot       <= 2'd0;
      newest_slot      <= 2'd0;
      newest_valid     <= 1'b0;
      read_slot        <= 2'd0;
      read_frame_valid <= 1'b0;
      fresh            <= 1'b0;
      stale            <= 1'b0;
    end else begin
      // take
      if (take) begin
        read_slot        <= taken_slot;
        read_frame_valid <= taken_valid;
      end

      // publication
      if (publish) begin
        newest_slot <= write_slot;
        write_slot  <= free_slot;
      end

      // capture disabled drops N
      if (!capture_enable) begin
        newest_valid <= 1'b0;
        fresh        <= 1'b0;
        stale        <= 1'b1;
      end else begin
        if (publish) begin
          newest_valid <= 1'b1;
          fresh        <= 1'b1;
        end else if (take) begin
          fresh <= 1'b0;
        end
        if (take) begin
          stale <= 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Descriptors, written at the first word of a frame into W
  // ------------------------------------------------------------------------

  assign frame_descriptor = {frame_width, frame_height, frame_hstep, frame_vstep};

  for (genvar slot = 0; slot < 3; slot++) begin : g_descriptor
    clock_gate u_gate (
      .clock       (core_clk),
      .enable      (start && write_slot == 2'(slot)),
      .test_enable (scan_en),
      .gated_clock (descriptor_clock[slot])
    );

    logic [DESCRIPTOR_BITS-1:0] stored;

    always_ff @(posedge descriptor_clock[slot] or negedge reset_n) begin
      if (!reset_n) begin
        stored <= '0;
      end else begin
        stored <= frame_descriptor;
      end
    end

    assign descriptor[slot] = stored;
  end

  // slot N, never 3
  always_comb begin
    case (newest_slot)
      2'd1:    newest_descriptor = descriptor[1];
      2'd2:    newest_descriptor = descriptor[2];
      default: newest_descriptor = descriptor[0];
    endcase
  end

  clock_gate u_read_gate (
    .clock       (core_clk),
    .enable      (take_fresh),
    .test_enable (scan_en),
    .gated_clock (read_clock)
  );

  always_ff @(posedge read_clock or negedge reset_n) begin
    if (!reset_n) begin
      read_descriptor <= '0;
    end else begin
      read_descriptor <= newest_descriptor;
    end
  end

  assign {read_width, read_height, read_hstep, read_vstep} = read_descriptor;

  // ------------------------------------------------------------------------
  // Events and status
  // ------------------------------------------------------------------------

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      event_skipped  <= 1'b0;
      event_repeated <= 1'b0;
    end else begin
      event_skipped  <= publish && fresh && !take;
      event_repeated <= take && !fresh && !stale && read_frame_valid;
    end
  end

  assign status_newest_slot = newest_valid ? newest_slot : 2'd3;
  assign status_read_slot   = read_frame_valid ? read_slot : 2'd3;

endmodule
