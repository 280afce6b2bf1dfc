// ADC capture FIFO

module hfe_adc_fifo (
  input  logic        clk_adc,
  input  logic        adc_reset,
  input  logic [31:0] adc_x_data,
  input  logic [31:0] adc_y_data,
  output logic        overflow_toggle,
  input  logic        clk_core,
  input  logic        core_reset,
  output logic [63:0] rd_data,
  output logic        rd_valid,
  output logic        stream_valid,
  output logic        underflow_toggle
);

  localparam int DEPTH = 16;
  localparam logic [4:0] FULL_LEVEL = 5'd16;
  localparam logic [4:0] START_LEVEL = 5'd6;
  localparam logic [3:0] STREAM_RUN = 4'd9;

  // write side, clk_adc
  logic [63:0] capture;
  logic [63:0] storage [DEPTH];
  logic [4:0]  write_pointer;
  logic [4:0]  write_pointer_next;
  logic [4:0]  write_gray;
  logic [4:0]  read_gray_seen;
  logic [4:0]  read_pointer_seen;
  logic [4:0]  write_level;
  logic        write_hold;
  logic        write_enable;
  logic        overflow;
  logic        restart_needed;
  logic        clear_seen;
  logic        clear_ack;

  // read side, clk_core
  logic [4:0]  read_pointer;
  logic [4:0]  read_pointer_next;
  logic [4:0]  read_gray;
  logic [4:0]  write_gray_seen;
  logic [4:0]  write_pointer_seen;
  logic [4:0]  read_level;
  logic        clear_request;
  logic        draining;
  logic        running;
  logic        filling;
  logic        ack_seen;
  logic        restart_seen;
  logic        start;
  logic        read;
  logic        underflow;
  logic [3:0]  run_length;

  // capture the ADC bus at the pins
  always_ff @(posedge clk_adc) begin
    capture <= {adc_y_data, adc_x_data};
  end

  // bring the read side into clk_adc
  hfe_sync #(
    .WIDTH (5)
  ) u_read_gray_sync (
    .clk (clk_adc),
    .d   (read_gray),
    .q   (read_gray_seen)
  );

  hfe_sync u_clear_sync (
    .clk (clk_adc),
    .d   (clear_request),
    .q   (clear_seen)
  );

  assign read_pointer_seen = gray_to_binary(read_gray_seen);
  assign write_level = write_pointer - read_pointer_seen;

  // detect an overflow
  assign write_hold = restart_needed || clear_seen;
  assign write_enable = !write_hold && !adc_reset;
  assign overflow = write_enable && (write_level == FULL_LEVEL);

  // write one word per cycle
  always_ff @(posedge clk_adc) begin
    if (write_enable) begin
      storage[write_pointer[3:0]] <= capture;
    end
  end

  always_comb begin
    if (write_hold) begin
      write_pointer_next = '0;
    end else if (write_enable) begin
      write_pointer_next = write_pointer + 5'd1;
    end else begin
      write_pointer_next = write_pointer;
    end
  end

  // The Gray register feeds only the synchronizer, to keep its 0.3 ns
  // crossing path short.
  always_ff @(posedge clk_adc) begin
    write_pointer <= write_pointer_next;
    write_gray <= binary_to_gray(write_pointer_next);
  end

  // Hold the restart level from a reset or an overflow until the clear
  // request arrives, so that a short event still reaches the read side. The
  // pointer clears one cycle after the level rises, so the read side never
  // sees the pointer jump before the level.
  always_ff @(posedge clk_adc) begin
    if (adc_reset) begin
      restart_needed <= 1'b1;
      clear_ack <= 1'b0;
    end else begin
      clear_ack <= clear_seen;
      if (clear_seen) begin
        restart_needed <= 1'b0;
      end else if (overflow) begin
        restart_needed <= 1'b1;
      end
    end
  end

  // The overflow toggle keeps its value through resets, because the register
  // file cannot tell a write-side reset from a fault.
  always_ff @(posedge clk_adc) begin
    if (overflow) begin
      overflow_toggle <= !overflow_toggle;
    end
  end

  // bring the write side into clk_core
  hfe_sync #(
    .WIDTH (5)
  ) u_write_gray_sync (
    .clk (clk_core),
    .d   (write_gray),
    .q   (write_gray_seen)
  );

  hfe_sync u_ack_sync (
    .clk (clk_core),
    .d   (clear_ack),
    .q   (ack_seen)
  );

  hfe_sync u_restart_sync (
    .clk (clk_core),
    .d   (restart_needed),
    .q   (restart_seen)
  );

  assign write_pointer_seen = gray_to_binary(write_gray_seen);
  assign read_level = write_pointer_seen - read_pointer;

  // decide the read of this cycle
  assign filling = !clear_request && !draining && !running;
  assign start = filling && (read_level >= START_LEVEL);
  assign underflow = running && !restart_seen && (read_level == '0);
  assign read = !core_reset && !restart_seen && (start || (running && (read_level != '0)));

  // sequence the restart
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      clear_request <= 1'b1;
      draining <= 1'b0;
      running <= 1'b0;
    end else if (clear_request) begin
      if (ack_seen) begin
        clear_request <= 1'b0;
        draining <= 1'b1;
      end
    end else if (draining) begin
      if (!ack_seen) begin
        draining <= 1'b0;
      end
    end else if (restart_seen || underflow) begin
      clear_request <= 1'b1;
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end
  end

  // Clear the read pointer one cycle after the request rises, so the write
  // side sees the request no later than the pointer jump and never counts
  // the jump as an overflow.
  always_comb begin
    if (clear_request) begin
      read_pointer_next = '0;
    end else if (read) begin
      read_pointer_next = read_pointer + 5'd1;
    end else begin
      read_pointer_next = read_pointer;
    end
  end

  always_ff @(posedge clk_core) begin
    read_pointer <= read_pointer_next;
    read_gray <= binary_to_gray(read_pointer_next);
  end

  // The register file ignores the underflow toggle while the core is in
  // reset, so this toggle may return to zero.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      underflow_toggle <= 1'b0;
    end else if (underflow) begin
      underflow_toggle <= !underflow_toggle;
    end
  end

  // deliver the word
  always_ff @(posedge clk_core) begin
    if (read) begin
      rd_data <= storage[read_pointer[3:0]];
    end else begin
      rd_data <= '0;
    end
  end

  // flag the word and the stream
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      rd_valid <= 1'b0;
      stream_valid <= 1'b0;
      run_length <= '0;
    end else begin
      rd_valid <= read;
      stream_valid <= read && (run_length == STREAM_RUN);
      if (!read) begin
        run_length <= '0;
      end else if (run_length != STREAM_RUN) begin
        run_length <= run_length + 4'd1;
      end
    end
  end

  function automatic logic [4:0] binary_to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] gray_to_binary(input logic [4:0] value);
    logic [4:0] result;
    result[4] = value[4];
    for (int b = 3; b >= 0; b--) begin
      result[b] = result[b+1] ^ value[b];
    end
    return result;
  endfunction

endmodule
