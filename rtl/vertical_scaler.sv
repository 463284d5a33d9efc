// ==========================================================================
// vertical_scaler.sv  Line buffers and 4-tap vertical filter
// ==========================================================================

module vertical_scaler
  import frc_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  // raster timing
  input  logic                  output_frame_start,
  input  logic                  output_line_start,
  input  logic [LINE_BITS-1:0]  output_line,

  // source frame, stable from the cycle after output_frame_start
  input  logic                  read_frame_valid,
  input  logic [PIXEL_BITS-1:0] read_width,
  input  logic [LINE_BITS-1:0]  read_height,
  input  logic [STEP_BITS-1:0]  read_vstep,
  input  logic [STEP_BITS-1:0]  v_offset,

  // line fetch
  output logic                  fetch_valid,
  input  logic                  fetch_ready,
  output logic [LINE_BITS-1:0]  fetch_line,
  output logic [5:0]            fetch_burst,
  input  logic                  beat_valid,
  input  logic [63:0]           beat_data,
  input  logic                  beat_error,

  // coefficient writes, accepted in vertical blanking
  input  logic                  coef_write_valid,
  output logic                  coef_write_ready,
  input  logic [5:0]            coef_write_phase,
  input  logic [63:0]           coef_write_data,

  // filtered samples, two pixels an entry
  output logic                  sample_valid,
  input  logic                  sample_ready,
  output logic [47:0]           sample_data,
  output logic                  sample_error
);

  localparam int POSITION_BITS = 13 + FRACTION_BITS;
  localparam int MACROS        = 12;

  // ------------------------------------------------------------------------
  // Frame setup
  // ------------------------------------------------------------------------

  // The descriptor is valid from the cycle after output_frame_start. V_OFFSET
  // is taken in that cycle too, so the tap window of a frame only moves down.
  logic                     frame_setup;
  logic                     frame_ready;
  logic [STEP_BITS-1:0]     frame_offset;
  logic [8:0]               groups_per_line;
  logic [5:0]               bursts_per_line;
  logic [LINE_BITS-1:0]     last_line;
  logic [8:0]               frame_groups;
  logic [10:0]              frame_beats;

  assign frame_groups = (read_width > PIXEL_BITS'(2048)) ? 9'd256 : 9'((read_width + 12'd7) >> 3);
  assign frame_beats  = 11'(frame_groups) * 11'd3;

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_setup <= 1'b0;
      frame_ready <= 1'b0;
    end else begin
      frame_setup <= output_frame_start;
      if (output_frame_start) begin
        frame_ready <= 1'b0;
      end else if (frame_setup) begin
        frame_ready <= read_frame_valid & (read_width != '0) & (read_height != '0);
      end
    end
  end

  // frame descriptor
  logic frame_clock;

  clock_gate u_frame_gate (
    .clock       (core_clk),
    .enable      (frame_setup),
    .test_enable (scan_en),
    .gated_clock (frame_clock)
  );

  always_ff @(posedge frame_clock or negedge reset_n) begin
    if (!reset_n) begin
      frame_offset    <= '0;
      groups_per_line <= '0;
      bursts_per_line <= '0;
      last_line       <= '0;
    end else begin
      frame_offset    <= v_offset;
      groups_per_line <= frame_groups;
      bursts_per_line <= 6'((frame_beats + 11'd15) >> 4);
      last_line       <= read_height - 1'b1;
    end
  end

  // ------------------------------------------------------------------------
  // Vertical position of the current and the next output line
  // ------------------------------------------------------------------------

  logic                     line_begin;
  logic                     line_stop;
  logic [POSITION_BITS-1:0] line_position;
  logic [POSITION_BITS-1:0] position_next;
  logic [12:0]              current_base;
  logic [5:0]               current_phase;
  logic [12:0]              next_base;

  assign line_stop     = output_line_start | output_frame_start;
  assign line_begin    = output_line_start & frame_ready;
  assign line_position = (output_line == '0) ? POSITION_BITS'(frame_offset) : position_next;
  assign next_base     = position_next[POSITION_BITS-1:FRACTION_BITS];

  logic position_clock;

  clock_gate u_position_gate (
    .clock       (core_clk),
    .enable      (frame_setup | line_begin),
    .test_enable (scan_en),
    .gated_clock (position_clock)
  );

  always_ff @(posedge position_clock or negedge reset_n) begin
    if (!reset_n) begin
      current_base  <= '0;
      current_phase <= '0;
      position_next <= '0;
    end else begin
      if (frame_setup) begin
        position_next <= POSITION_BITS'(v_offset);
      end else begin
        current_base  <= line_position[POSITION_BITS-1:FRACTION_BITS];
        current_phase <= line_position[FRACTION_BITS-1:FRACTION_BITS-6];
        position_next <= line_position + POSITION_BITS'(read_vstep);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Coefficient memory
  // ------------------------------------------------------------------------

  // Writes are taken from the frame start to the next line start, and the
  // coefficients of a line are read once at its start. After reset the
  // window stays shut until the first frame start.
  logic                            coefficient_window;
  logic                            coefficient_write;
  logic                            coefficient_fetch;
  logic                            coefficient_fetch_delayed;
  logic                            coefficient_load;
  logic                            filter_load;
  logic                            coefficient_enable;
  logic                            coefficient_write_enable;
  logic [5:0]                      coefficient_address;
  logic [VTAPS*COEF_BITS-1:0]      coefficient_write_data;
  logic [63:0]                     coefficient_read_data;
  logic [VTAPS*COEF_BITS-1:0]      coefficient_word;
  logic [VTAPS-1:0][COEF_BITS-1:0] buffer_coefficient;

  assign coef_write_ready  = coefficient_window;
  assign coefficient_write = coef_write_valid & coefficient_window;

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      coefficient_window        <= 1'b0;
      coefficient_fetch         <= 1'b0;
      coefficient_fetch_delayed <= 1'b0;
      coefficient_load          <= 1'b0;
      filter_load               <= 1'b0;
      coefficient_enable        <= 1'b0;
      coefficient_write_enable  <= 1'b0;
    end else begin
      if (output_frame_start) begin
        coefficient_window <= 1'b1;
      end else if (output_line_start) begin
        coefficient_window <= 1'b0;
      end
      coefficient_fetch         <= line_begin;
      coefficient_fetch_delayed <= coefficient_fetch;
      coefficient_load          <= coefficient_fetch_delayed;
      filter_load               <= coefficient_load;
      coefficient_enable        <= coefficient_write | coefficient_fetch;
      coefficient_write_enable  <= coefficient_write;
    end
  end

  logic coefficient_address_clock;

  clock_gate u_coefficient_address_gate (
    .clock       (core_clk),
    .enable      (coefficient_write | coefficient_fetch),
    .test_enable (scan_en),
    .gated_clock (coefficient_address_clock)
  );

  always_ff @(posedge coefficient_address_clock or negedge reset_n) begin
    if (!reset_n) begin
      coefficient_address <= '0;
    end else if (coefficient_write) begin
      coefficient_address <= coef_write_phase;
    end else begin
      coefficient_address <= current_phase;
    end
  end

  logic coefficient_write_clock;

  clock_gate u_coefficient_write_gate (
    .clock       (core_clk),
    .enable      (coefficient_write),
    .test_enable (scan_en),
    .gated_clock (coefficient_write_clock)
  );

  always_ff @(posedge coefficient_write_clock or negedge reset_n) begin
    if (!reset_n) begin
      coefficient_write_data <= '0;
    end else begin
      coefficient_write_data <= coef_write_data[VTAPS*COEF_BITS-1:0];
    end
  end

  sram_1p_64x64 u_coefficients (
    .clock        (core_clk),
    .enable       (coefficient_enable),
    .write_enable (coefficient_write_enable),
    .address      (coefficient_address),
    .write_data   ({{(64-VTAPS*COEF_BITS){1'b0}}, coefficient_write_data}),
    .read_data    (coefficient_read_data)
  );

  // Bits 63:40 of a word hold no coefficient, so they are stored as zero and
  // not registered when read.
  logic coefficient_read_clock;

  clock_gate u_coefficient_read_gate (
    .clock       (core_clk),
    .enable      (coefficient_load),
    .test_enable (scan_en),
    .gated_clock (coefficient_read_clock)
  );

  always_ff @(posedge coefficient_read_clock or negedge reset_n) begin
    if (!reset_n) begin
      coefficient_word <= '0;
    end else begin
      coefficient_word <= coefficient_read_data[VTAPS*COEF_BITS-1:0];
    end
  end

  // tap j of the line sits in buffer (current_base + j) mod 4
  for (genvar buffer = 0; buffer < VTAPS; buffer++) begin : g_coefficient
    logic [1:0] tap;

    assign tap = 2'(buffer) - current_base[1:0];
    assign buffer_coefficient[buffer] = coefficient_word[COEF_BITS*tap +: COEF_BITS];
  end

  // ------------------------------------------------------------------------
  // Line fetch and line-buffer writes
  // ------------------------------------------------------------------------

  logic              line_active;
  logic [MACROS-1:0] write_strobe;
  logic [7:0]        write_address;
  logic              group_ready;
  logic              group_error;
  logic [8:0]        read_group;
  logic [9:0]        read_progress;
  logic              line_read_done;

  vertical_scaler_fetch u_fetch (
    .core_clk        (core_clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .frame_start     (output_frame_start),
    .frame_setup     (frame_setup),
    .first_line      (13'(v_offset[STEP_BITS-1:FRACTION_BITS])),
    .frame_ready     (frame_ready),
    .groups_per_line (groups_per_line),
    .bursts_per_line (bursts_per_line),
    .last_line       (last_line),
    .line_start      (output_line_start),
    .line_active     (line_active),
    .current_base    (current_base),
    .next_base       (next_base),
    .read_group      (read_group),
    .read_progress   (read_progress),
    .line_read_done  (line_read_done),
    .group_ready     (group_ready),
    .group_error     (group_error),
    .fetch_valid     (fetch_valid),
    .fetch_ready     (fetch_ready),
    .fetch_line      (fetch_line),
    .fetch_burst     (fetch_burst),
    .beat_valid      (beat_valid),
    .beat_error      (beat_error),
    .write_strobe    (write_strobe),
    .write_address   (write_address)
  );

  // ------------------------------------------------------------------------
  // Read sequence
  // ------------------------------------------------------------------------

  logic       read_strobe;
  logic [7:0] read_address;
  logic       read_data_load;
  logic [1:0] pair_select;
  logic       sample_pop;
  logic       sample_push;
  logic       sample_push_error;
  logic [3:0] filter_stage_load;

  vertical_scaler_read u_read (
    .core_clk           (core_clk),
    .reset_n            (reset_n),
    .line_stop          (line_stop),
    .line_begin         (line_begin),
    .groups_per_line    (groups_per_line),
    .line_active        (line_active),
    .group_ready        (group_ready),
    .group_error        (group_error),
    .read_group         (read_group),
    .read_progress      (read_progress),
    .line_read_done     (line_read_done),
    .read_strobe        (read_strobe),
    .read_address       (read_address),
    .read_data_load     (read_data_load),
    .pair_select        (pair_select),
    .sample_pop         (sample_pop),
    .sample_push        (sample_push),
    .sample_push_error  (sample_push_error),
    .coefficient_change (filter_load),
    .stage_load         (filter_stage_load)
  );

  // ------------------------------------------------------------------------
  // Line-buffer macros, 3 * line buffer + color
  // ------------------------------------------------------------------------

  // The last beat and a beat held over a read drive the write data of
  // every macro, each of which selects its own.
  logic              collision;
  logic [7:0]        write_address_register;
  logic [63:0]       write_data;
  logic [7:0]        held_address;
  logic [63:0]       held_data;
  logic              write_data_clock;
  logic              held_data_clock;

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      collision <= 1'b0;
    end else begin
      collision <= read_strobe & (write_strobe != '0);
    end
  end

  clock_gate u_write_data_gate (
    .clock       (core_clk),
    .enable      (write_strobe != '0),
    .test_enable (scan_en),
    .gated_clock (write_data_clock)
  );

  always_ff @(posedge write_data_clock or negedge reset_n) begin
    if (!reset_n) begin
      write_address_register <= '0;
      write_data             <= '0;
    end else begin
      write_address_register <= write_address;
      write_data             <= beat_data;
    end
  end

  clock_gate u_held_data_gate (
    .clock       (core_clk),
    .enable      (collision),
    .test_enable (scan_en),
    .gated_clock (held_data_clock)
  );

  always_ff @(posedge held_data_clock or negedge reset_n) begin
    if (!reset_n) begin
      held_address <= '0;
      held_data    <= '0;
    end else begin
      held_address <= write_address_register;
      held_data    <= write_data;
    end
  end

  logic [MACROS-1:0]        memory_enable;
  logic [MACROS-1:0]        memory_write_enable;
  logic [MACROS-1:0][7:0]   memory_address;
  logic [MACROS-1:0][63:0]  memory_write_data;
  logic [MACROS-1:0][63:0]  memory_read_data;
  logic [MACROS-1:0][15:0]  pair_samples;

  vertical_scaler_line_port u_line_port_0_red (
    .core_clk            (core_clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .read_strobe         (read_strobe),
    .read_address        (read_address),
    .write_strobe        (write_strobe[0]),
    .write_address       (write_address_register),
    .write_data          (write_data),
    .held_address        (held_address),
    .held_data           (held_data),
    .memory_enable       (memory_enable[0]),
    .memory_write_enable (memory_write_enable[0]),
    .memory_address      (memory_address[0]),
    .memory_write_data   (memory_write_data[0]),
    .memory_read_data    (memory_read_data[0]),
    .read_data_load      (read_data_load),
    .pair_select         (pair_select),
    .pair_samples        (pair_samples[0])
  );

  sram_1p_256x64 u_line_buffer_0_red (
    .clock        (core_clk),
    .enable       (memory_enable[0]),
    .write_enable (memory_write_enable[0]),
    .address      (memory_address[0]),
    .write_data   (memory_write_data[0]),
    .read_data    (memory_read_data[0])
  );

  vertical_scaler_line_port u_line_port_0_green (
    .core_clk            (core_clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .read_strobe         (read_strobe),
    .read_address        (read_address),
    .write_strobe        (write_strobe[1]),
    .write_address       (write_address_register),
    .write_data          (write_data),
    .held_address        (held_address),
    .held_data           (held_data),
    .memory_enable       (memory_enable[1]),
    .memory_write_enable (memory_write_enable[1]),
    .memory_address      (memory_address[1]),
    .memory_write_data   (memory_write_data[1]),
    .memory_read_data    (memory_read_data[1]),
    .read_data_load      (read_data_load),
    .pair_select         (pair_select),
    .pair_samples        (pair_samples[1])
  );

  sram_1p_256x64 u_line_buffer_0_green (
    .clock        (core_clk),
    .enable       (memory_enable[1]),
    .write_enable (memory_write_enable[1]),
    .address      (memory_address[1]),
    .write_data   (memory_write_data[1]),
    .read_data    (memory_read_data[1])
  );

  vertical_scaler_line_port u_line_port_0_blue (
    .core_clk            (core_clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .read_strobe         (read_strobe),
    .read_address        (read_address),
    .write_strobe        (write_strobe[2]),
    .write_address       (write_address_register),
    .write_data          (write_data),
    .held_address        (held_address),
    .held_data           (held_data),
    .memory_enable       (memory_enable[2]),
    .memory_write_enable (memory_write_enable[2]),
    .memory_address      (memory_address[2]),
    .memory_write_data   (memory_write_data[2]),
    .memory_read_data    (memory_read_data[2]),
    .read_data_load      (read_data_load),
    .pair_select         (pair_select),
    .pair_samples        (pair_samples[2])
  );

  sram_1p_256x64 u_line_buffer_0_blue (
    .clock        (core_clk),
    .enable       (memory_enable[2]),
    .write_enable (memory_write_enable[2]),
    .address      (memory_address[2]),
    .write_data   (memory_write_data[2]),
    .read_data    (memory_read_data[2])
  );

  vertical_scaler_line_port u_line_port_1_red (
    .core_clk            (core_clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .read_strobe         (read_strobe),
    .read_address        (read_address),
    .write_strobe        (write_strobe[3]),
    .write_address       (write_address_register),
    .write_data          (write_data),
    .held_address        (held_address),
    .held_data           (held_data),
    .memory_enable       (memory_enable[3]),
    .memory_write_enable (memory_write_enable[3]),
    .memory_address      (memory_address[3]),
    .memory_write_data   (memory_write_data[3]),
    .memory_read_data    (memory_read_data[3]),
    .read_data_load      (read_data_load),
    .pair_select         (pair_select),
    .pair_samples        (pair_samples[3])
  );

  sram_1p_256x64 u_line_buffer_1_red (
    .clock        (core_clk),
    .enable       (memory_enable[3]),
    .write_enable (memory_write_enable[3]),
    .address      (memory_address[3]),
    .write_data   (memory_write_data[3]),
    .read_data    (memory_read_data[3])
  );

  vertical_scaler_line_port u_line_port_1_green (
    .core_clk            (core_clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .read_strobe         (read_strobe),
    .read_address        (read_address),
    .write_strobe        (write_strobe[4]),
    .write_address       (write_address_register),
    .write_data          (write_data),
    .held_address        (held_address),
    .held_data           (held_data),
    .memory_enable       (memory_enable[4]),
    .memory_write_enable (memory_write_enable[4]),
    .memory_address      (memory_address[4]),
    .memory_write_data   (memory_write_data[4]),
    .memory_read_data    (memory_read_data[4]),
    .read_data_load      (read_data_load),
    .pair_select         (pair_select),
    .pair_samples        (pair_samples[4])
  );

  sram_1p_256x64 u_line_buffer_1_green (
    .clock        (core_clk),
    .enable       (memory_enable[4]),
    .write_enable (memory_write_enable[4]),
    .address      (memory_address[4]),
    .write_data   (memory_write_data[4]),
    .read_data    (memory_read_data[4])
  );

  vertical_scaler_line_port u_line_port_1_blue (
    .core_clk            (core_clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .read_strobe         (read_strobe),
    .read_address        (read_address),
    .write_strobe        (write_strobe[5]),
    .write_address       (write_address_register),
    .write_data          (write_data),
    .held_address        (held_address),
    .held_data           (held_data),
    .memory_enable       (memory_enable[5]),
    .memory_write_enable (memory_write_enable[5]),
    .memory_address      (memory_address[5]),
    .memory_write_data   (memory_write_data[5]),
    .memory_read_data    (memory_read_data[5]),
    .read_data_load      (read_data_load),
    .pair_select         (pair_select),
    .pair_samples        (pair_samples[5])
  );

  sram_1p_256x64 u_line_buffer_1_blue (
    .clock        (core_clk),
    .enable       (memory_enable[5]),
    .write_enable (memory_write_enable[5]),
    .address      (memory_address[5]),
    .write_data   (memory_write_data[5]),
    .read_data    (memory_read_data[5])
  );

  vertical_scaler_line_port u_line_port_2_red (
    .core_clk            (core_clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .read_strobe         (read_strobe),
    .read_address        (read_address),
    .write_strobe        (write_strobe[6]),
    .write_address       (write_address_register),
    .write_data          (write_data),
    .held_address        (held_address),
    .held_data           (held_data),
    .memory_enable       (memory_enable[6]),
    .memory_write_enable (memory_write_enable[6]),
    .memory_address      (memory_address[6]),
    .memory_write_data   (memory_write_data[6]),
    .memory_read_data    (memory_read_data[6]),
    .read_data_load      (read_data_load),
    .pair_select         (pair_select),
    .pair_samples        (pair_samples[6])
  );

  sram_1p_256x64 u_line_buffer_2_red (
    .clock        (core_clk),
    .enable       (memory_enable[6]),
    .write_enable (memory_write_enable[6]),
    .address      (memory_address[6]),
    .write_data   (memory_write_data[6]),
    .read_data    (memory_read_data[6])
  );

  vertical_scaler_line_port u_line_port_2_green (
    .core_clk            (core_clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .read_strobe         (read_strobe),
    .read_address        (read_address),
    .write_strobe        (write_strobe[7]),
    .write_address       (write_address_register),
    .write_data          (write_data),
    .held_address        (held_address),
    .held_data           (held_data),
    .memory_enable       (memory_enable[7]),
    .memory_write_enable (memory_write_enable[7]),
    .memory_address      (memory_address[7]),
    .memory_write_data   (memory_write_data[7]),
    .memory_read_data    (memory_read_data[7]),
    .read_data_load      (read_data_load),
    .pair_select         (pair_select),
    .pair_samples        (pair_samples[7])
  );

  sram_1p_256x64 u_line_buffer_2_green (
    .clock        (core_clk),
    .enable       (memory_enable[7]),
    .write_enable (memory_write_enable[7]),
    .address      (memory_address[7]),
    .write_data   (memory_write_data[7]),
    .read_data    (memory_read_data[7])
  );

  vertical_scaler_line_port u_line_port_2_blue (
    .core_clk            (core_clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .read_strobe         (read_strobe),
    .read_address        (read_address),
    .write_strobe        (write_strobe[8]),
    .write_address       (write_address_register),
    .write_data          (write_data),
    .held_address        (held_address),
    .held_data           (held_data),
    .memory_enable       (memory_enable[8]),
    .memory_write_enable (memory_write_enable[8]),
    .memory_address      (memory_address[8]),
    .memory_write_data   (memory_write_data[8]),
    .memory_read_data    (memory_read_data[8]),
    .read_data_load      (read_data_load),
    .pair_select         (pair_select),
    .pair_samples        (pair_samples[8])
  );

  sram_1p_256x64 u_line_buffer_2_blue (
    .clock        (core_clk),
    .enable       (memory_enable[8]),
    .write_enable (memory_write_enable[8]),
    .address      (memory_address[8]),
    .write_data   (memory_write_data[8]),
    .read_data    (memory_read_data[8])
  );

  vertical_scaler_line_port u_line_port_3_red (
    .core_clk            (core_clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .read_strobe         (read_strobe),
    .read_address        (read_address),
    .write_strobe        (write_strobe[9]),
    .write_address       (write_address_register),
    .write_data          (write_data),
    .held_address        (held_address),
    .held_data           (held_data),
    .memory_enable       (memory_enable[9]),
    .memory_write_enable (memory_write_enable[9]),
    .memory_address      (memory_address[9]),
    .memory_write_data   (memory_write_data[9]),
    .memory_read_data    (memory_read_data[9]),
    .read_data_load      (read_data_load),
    .pair_select         (pair_select),
    .pair_samples        (pair_samples[9])
  );

  sram_1p_256x64 u_line_buffer_3_red (
    .clock        (core_clk),
    .enable       (memory_enable[9]),
    .write_enable (memory_write_enable[9]),
    .address      (memory_address[9]),
    .write_data   (memory_write_data[9]),
    .read_data    (memory_read_data[9])
  );

  vertical_scaler_line_port u_line_port_3_green (
    .core_clk            (core_clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .read_strobe         (read_strobe),
    .read_address        (read_address),
    .write_strobe        (write_strobe[10]),
    .write_address       (write_address_register),
    .write_data          (write_data),
    .held_address        (held_address),
    .held_data           (held_data),
    .memory_enable       (memory_enable[10]),
    .memory_write_enable (memory_write_enable[10]),
    .memory_address      (memory_address[10]),
    .memory_write_data   (memory_write_data[10]),
    .memory_read_data    (memory_read_data[10]),
    .read_data_load      (read_data_load),
    .pair_select         (pair_select),
    .pair_samples        (pair_samples[10])
  );

  sram_1p_256x64 u_line_buffer_3_green (
    .clock        (core_clk),
    .enable       (memory_enable[10]),
    .write_enable (memory_write_enable[10]),
    .address      (memory_address[10]),
    .write_data   (memory_write_data[10]),
    .read_data    (memory_read_data[10])
  );

  vertical_scaler_line_port u_line_port_3_blue (
    .core_clk            (core_clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .read_strobe         (read_strobe),
    .read_address        (read_address),
    .write_strobe        (write_strobe[11]),
    .write_address       (write_address_register),
    .write_data          (write_data),
    .held_address        (held_address),
    .held_data           (held_data),
    .memory_enable       (memory_enable[11]),
    .memory_write_enable (memory_write_enable[11]),
    .memory_address      (memory_address[11]),
    .memory_write_data   (memory_write_data[11]),
    .memory_read_data    (memory_read_data[11]),
    .read_data_load      (read_data_load),
    .pair_select         (pair_select),
    .pair_samples        (pair_samples[11])
  );

  sram_1p_256x64 u_line_buffer_3_blue (
    .clock        (core_clk),
    .enable       (memory_enable[11]),
    .write_enable (memory_write_enable[11]),
    .address      (memory_address[11]),
    .write_data   (memory_write_data[11]),
    .read_data    (memory_read_data[11])
  );

  // ------------------------------------------------------------------------
  // Filters
  // ------------------------------------------------------------------------

  logic [15:0] red_result;
  logic [15:0] green_result;
  logic [15:0] blue_result;

  vertical_scaler_filter u_filter_red (
    .core_clk         (core_clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .samples          ({pair_samples[9], pair_samples[6], pair_samples[3], pair_samples[0]}),
    .stage_load       (filter_stage_load),
    .coefficient_load (filter_load),
    .coefficients     (buffer_coefficient),
    .result           (red_result)
  );

  vertical_scaler_filter u_filter_green (
    .core_clk         (core_clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .samples          ({pair_samples[10], pair_samples[7], pair_samples[4], pair_samples[1]}),
    .stage_load       (filter_stage_load),
    .coefficient_load (filter_load),
    .coefficients     (buffer_coefficient),
    .result           (green_result)
  );

  vertical_scaler_filter u_filter_blue (
    .core_clk         (core_clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .samples          ({pair_samples[11], pair_samples[8], pair_samples[5], pair_samples[2]}),
    .stage_load       (filter_stage_load),
    .coefficient_load (filter_load),
    .coefficients     (buffer_coefficient),
    .result           (blue_result)
  );

  // ------------------------------------------------------------------------
  // Sample FIFO
  // ------------------------------------------------------------------------

  // No entry moves in the cycle of a line or frame start, because both
  // scalers drop the old line in that cycle.
  logic        head_valid;
  logic [48:0] head_data;

  vertical_scaler_sample_fifo u_sample_fifo (
    .core_clk   (core_clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .flush      (line_stop),
    .push       (sample_push),
    .push_data  ({sample_push_error,
                  red_result[15:8], green_result[15:8], blue_result[15:8],
                  red_result[7:0], green_result[7:0], blue_result[7:0]}),
    .pop        (sample_pop),
    .head_valid (head_valid),
    .head_data  (head_data)
  );

  assign sample_valid = head_valid & ~line_stop;
  assign sample_pop   = sample_valid & sample_ready;
  assign sample_data  = head_data[47:0];
  assign sample_error = head_data[48];

endmodule
