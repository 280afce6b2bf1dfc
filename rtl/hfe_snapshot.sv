// Raw ADC snapshot

module hfe_snapshot (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [63:0] adc_word,
  input  logic        adc_valid,
  input  logic        start,
  input  logic        read,
  input  logic [9:0]  read_addr,
  output logic        read_valid,
  output logic [63:0] read_data,
  output logic        busy,
  output logic        full
);

  localparam int BANKS = 4;
  localparam logic [9:0] LAST_WORD = 10'd1023;

  logic        capture_enable;
  logic        capture_clk;
  logic        capture;
  logic        stream_break;
  logic        last_pending;
  logic [63:0] word;
  logic        word_pending;
  logic [9:0]  word_count;
  logic [7:0]  bank_addr;
  logic [3:0]  bank_enable;
  logic [63:0] bank_rdata [BANKS];
  logic        read_pending;
  logic [1:0]  read_bank;

  // gate the capture path
  assign capture_enable = busy || start || reset;

  hfe_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // Stop capturing while word 1023 waits for its bank, so the count never
  // wraps into word 0.
  assign last_pending = word_pending && (word_count == LAST_WORD);
  assign capture = busy && adc_valid && !start && !last_pending;

  // The FIFO delivers a word in every cycle while it runs, so a cycle without
  // one is a FIFO restart. Begin again at word 0 to keep the stored words from
  // one unbroken run.
  assign stream_break = busy && !adc_valid && !last_pending;

  // register the word for the banks
  always_ff @(posedge capture_clk) begin
    word <= adc_word;
  end

  always_ff @(posedge capture_clk) begin
    if (reset) begin
      word_pending <= 1'b0;
    end else begin
      word_pending <= capture;
    end
  end

  // count the words written
  always_ff @(posedge capture_clk) begin
    if (start || stream_break) begin
      word_count <= '0;
    end else if (word_pending) begin
      word_count <= word_count + 10'd1;
    end
  end

  // track the capture
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      full <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      full <= 1'b0;
    end else if (last_pending) begin
      busy <= 1'b0;
      full <= 1'b1;
    end
  end

  // A read is not given while busy, so a cycle writes the pending word or
  // reads, not both.
  assign bank_addr = word_pending ? word_count[7:0] : read_addr[7:0];

  for (genvar b = 0; b < BANKS; b++) begin : g_enable
    assign bank_enable[b] = (word_pending && (word_count[9:8] == b))
                         || (read && (read_addr[9:8] == b));
  end

  hfe_snapshot_ram u_bank_0 (
    .clk    (clk),
    .enable (bank_enable[0]),
    .write  (word_pending),
    .addr   (bank_addr),
    .wdata  (word),
    .rdata  (bank_rdata[0])
  );

  hfe_snapshot_ram u_bank_1 (
    .clk    (clk),
    .enable (bank_enable[1]),
    .write  (word_pending),
    .addr   (bank_addr),
    .wdata  (word),
    .rdata  (bank_rdata[1])
  );

  hfe_snapshot_ram u_bank_2 (
    .clk    (clk),
    .enable (bank_enable[2]),
    .write  (word_pending),
    .addr   (bank_addr),
    .wdata  (word),
    .rdata  (bank_rdata[2])
  );

  hfe_snapshot_ram u_bank_3 (
    .clk    (clk),
    .enable (bank_enable[3]),
    .write  (word_pending),
    .addr   (bank_addr),
    .wdata  (word),
    .rdata  (bank_rdata[3])
  );

  // remember which bank was read
  always_ff @(posedge clk) begin
    if (read) begin
      read_bank <= read_addr[9:8];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_pending <= read;
      read_valid <= read_pending;
    end
  end

  // The banks that were not read give unknown data, so only the bank read in
  // the previous cycle is loaded.
  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= bank_rdata[read_bank];
    end
  end

endmodule
