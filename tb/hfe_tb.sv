// sanderling-hfe top-level testbench

module hfe_tb;

  // map the registers
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CONTROL     = 12'h004;
  localparam logic [11:0] ADDR_NCO_FREQ    = 12'h008;
  localparam logic [11:0] ADDR_LOOP_GAIN   = 12'h00C;
  localparam logic [11:0] ADDR_CANCEL_STEP = 12'h010;
  localparam logic [11:0] ADDR_STATUS      = 12'h014;
  localparam logic [11:0] ADDR_FREQ_CORR   = 12'h018;
  localparam logic [11:0] ADDR_TABLE_LANES = 12'h020;
  localparam logic [11:0] ADDR_TABLE_ADDR  = 12'h024;
  localparam logic [11:0] ADDR_TABLE_DATA  = 12'h028;
  localparam logic [11:0] ADDR_SNAP_CONTROL = 12'h030;
  localparam logic [11:0] ADDR_SNAP_ADDR   = 12'h034;
  localparam logic [11:0] ADDR_SNAP_DATA_LO = 12'h038;
  localparam logic [11:0] ADDR_SNAP_DATA_HI = 12'h03C;
  localparam logic [11:0] ADDR_CANCEL_TAP_X = 12'h040;
  localparam logic [11:0] ADDR_CANCEL_TAP_Y = 12'h044;

  // name the register values
  localparam logic [31:0] ID_VALUE = 32'h4846_4531;
  localparam logic [31:0] LOOP_GAIN_RESET = 32'h0000_1F1F;
  localparam logic [31:0] RUN = 32'h1;
  localparam logic [31:0] LOOP_ENABLE = 32'h2;
  localparam logic [31:0] OVERFLOW = 32'h1;
  localparam logic [31:0] UNDERFLOW = 32'h2;
  localparam logic [31:0] SNAP_BUSY = 32'h4;
  localparam logic [31:0] SNAP_FULL = 32'h8;
  localparam logic [31:0] CORE_RESET = 32'h10;
  localparam logic [31:0] STATELESS_FREQ = 32'h4000_0000;
  localparam logic [31:0] PHASED_FREQ = 32'h1800_0000;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // size the vectors
  localparam int STATELESS_WORDS = 2048;
  localparam int PHASED_WORDS = 512;
  localparam int PHASED_RESIDUES = 8;
  localparam int STREAM_WORDS = 16384;
  localparam int SNAP_WORDS = 1024;

  // index the stream settings, one line each in <case>_config.hex
  localparam int FIELD_WORDS = 0;
  localparam int FIELD_COMPARE = 1;
  localparam int FIELD_NCO_FREQ = 2;
  localparam int FIELD_LOOP_GAIN = 3;
  localparam int FIELD_CANCEL_STEP = 4;
  localparam int FIELD_CONTROL = 5;
  localparam int FIELD_TARGET = 6;
  localparam int FIELD_TOLERANCE = 7;
  localparam int FIELD_EVENT = 8;
  localparam int FIELD_LATENCY = 9;

  // expect the tenth word in the first valid output after a FIFO start
  localparam int FIRST_OUTPUT = 9;

  // set the timing
  localparam real LAUNCH_NS = 0.2;
  localparam real DRIVE_NS = 0.1;
  localparam int RESTART_HOLD = 200;
  localparam int DISTURBANCE = 16;
  localparam int WATCHDOG_CYCLES = 600000;
  localparam int AXI_TIMEOUT = 4000;

  // A plain read loads its data at the clk_cfg edge one clk_cfg cycle before RVALID rises. A tap
  // read returns the tap held in the core cycle that ends at that edge, and FREQ_CORR comes from a
  // clk_cfg copy taken one clk_cfg edge before it.
  localparam int TAP_LAG = 3;
  localparam int FREQ_CORR_LAG = 5;
  localparam int TAP_DISTINCT_READS = 40;

  // name the monitor modes
  localparam int CHECK_IGNORE = 0;
  localparam int CHECK_IDLE = 1;
  localparam int CHECK_SEARCH = 2;
  localparam int CHECK_STREAM = 3;

  // name the stimulus sources
  localparam int SOURCE_STATELESS = 0;
  localparam int SOURCE_PHASED = 1;
  localparam int SOURCE_STREAM = 2;
  localparam int SOURCE_IMAGE = 3;

  // shape the image stimulus: QPSK at +3 dB, a symbol every four words, an image in X
  localparam int IMAGE_WORDS = 4096;
  localparam int SYMBOL_WORDS = 4;
  localparam real IMAGE_AMPLITUDE = 142.0;
  localparam real IMAGE_RE = 0.3;
  localparam real IMAGE_IM = 0.2;
  localparam real HALF_ROOT = 0.7071067811865476;
  localparam int unsigned IMAGE_SEED = 32'h2F6B_91C5;

  // set the freeze cases
  localparam logic [31:0] FREEZE_STEP = 32'd24;
  localparam int FREEZE_ROUNDS = 16;
  localparam int ADAPT_POLL = 2000;
  localparam int ADAPT_LIMIT = 60000;
  localparam int FROZEN_WAIT = 64;

  // drive the clocks, resets and ports
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic clk_adc = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_adc_n = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic [31:0] adc_x_data = '0;
  logic [31:0] adc_y_data = '0;
  logic [39:0] bb_x_data;
  logic [39:0] bb_y_data;
  logic        bb_valid;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;

  hfe dut (
    .clk_adc       (clk_adc),
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .clk_scan      (clk_scan),
    .rst_adc_n     (rst_adc_n),
    .rst_core_n    (rst_core_n),
    .rst_cfg_n     (rst_cfg_n),
    .adc_x_data    (adc_x_data),
    .adc_y_data    (adc_y_data),
    .bb_x_data     (bb_x_data),
    .bb_y_data     (bb_y_data),
    .bb_valid      (bb_valid),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode)
  );

  // hold the vectors
  logic [63:0]  stateless_words [STATELESS_WORDS];
  logic [79:0]  stateless_expected [STATELESS_WORDS];
  logic [63:0]  phased_words [PHASED_WORDS];
  logic [79:0]  phased_expected [PHASED_RESIDUES * PHASED_WORDS];
  logic [31:0]  standard_table [256];
  logic [63:0]  stream_words [STREAM_WORDS];
  logic [111:0] stream_expected [STREAM_WORDS];
  logic [79:0]  stream_open [STREAM_WORDS];
  logic [31:0]  stream_config [10];
  logic [63:0]  stream_taps [STREAM_WORDS];
  logic [63:0]  image_words [IMAGE_WORDS];

  // keep the run settings
  string test;
  string cases;
  string level;
  real   period_ns;
  real   adc_phase;

  // track the ADC clock and stimulus
  real   core_high_ns;
  real   core_low_ns;
  real   adc_high_ns;
  real   adc_low_ns;
  bit    adc_pause = 1'b0;
  bit    adc_rephase = 1'b0;
  real   adc_phase_target = 0.0;
  int    adc_index = 0;
  int    source = SOURCE_STATELESS;
  int    stream_base = 0;
  int    stream_length = 0;

  // track the output search
  int    core_cycle = 0;
  int    check_mode = CHECK_IGNORE;
  int    residues = 1;
  bit    aligned = 1'b0;
  int    current_j = 0;
  int    current_residue = 0;
  int    last_j = -1;
  int    fresh_floor = 0;
  int    candidate_j [$];
  int    candidate_residue [$];
  int    matched = 0;
  int    compared = 0;
  int    masked = 0;
  int    ignored = 0;
  int    alignments = 0;
  int    alignment_mark = 0;
  int    first_word = 0;
  int    output_lag = 0;
  int    mask_until = -1;
  bit    mask_open = 1'b0;

  // track the stream
  int    stream_j = 0;
  bit    stream_started = 1'b0;
  bit    stream_done = 1'b0;
  int    stream_first_cycle = 0;
  int    stream_last_cycle = 0;
  int    stream_valid_cycles = 0;
  logic [39:0] previous_sample0 = '0;
  int    latency_t1 = -1;
  int    latency_t2 = -1;

  // track the AXI accesses
  bit    write_address_held = 1'b0;
  bit    write_data_held = 1'b0;
  bit    write_response_due = 1'b0;
  bit    read_response_due = 1'b0;
  bit    last_bvalid = 1'b0;
  bit    last_bready = 1'b0;
  logic [1:0] last_bresp = '0;
  bit    last_rvalid = 1'b0;
  bit    last_rready = 1'b0;
  logic [1:0] last_rresp = '0;
  logic [31:0] last_rdata = '0;
  bit    cfg_quiet_check = 1'b0;
  string idle_access = "";
  int    write_handshake_cycle = 0;
  int    response_cycle = 0;

  // time the read responses
  int    rvalid_rise_cycle = 0;
  int    rvalid_rises = 0;
  bit    rvalid_seen = 1'b0;

  // count the tap reads
  int    tap_reads = 0;
  int    tap_early_distinct = 0;
  int    tap_late_distinct = 0;
  int    freq_corr_reads = 0;

  // time the rises and falls of bb_valid
  int    bb_valid_rises = 0;
  int    bb_valid_falls = 0;
  bit    bb_valid_seen = 1'b0;
  bit    rise_on_cfg_edge = 1'b0;

  // shadow the table registers
  logic [31:0] table_shadow [4][256];
  int    table_address = 0;
  logic [3:0] table_lanes = 4'hF;
  int    table_accesses = 0;
  int    restart_latency = 0;

  // report and stop
  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s (core cycle %0d)", test, message, core_cycle);
    $finish;
    #1;
  endtask

  task automatic note(input string message);
    $display("[%s %0d] %s", test, core_cycle, message);
  endtask

  // generate clk_core and clk_cfg
  task automatic run_core_clock();
    forever begin
      #(core_high_ns) clk_core = 1'b0;
      #(core_low_ns);
      clk_core = 1'b1;
      clk_cfg = !clk_cfg;
    end
  endtask

  // pick the word at an index of the ADC bus
  function automatic logic [63:0] stimulus_word(input int index);
    if (source == SOURCE_PHASED) begin
      return phased_words[index % PHASED_WORDS];
    end
    if (source == SOURCE_STREAM && index >= stream_base && index < stream_base + stream_length) begin
      return stream_words[index - stream_base];
    end
    if (source == SOURCE_IMAGE) begin
      return image_words[index % IMAGE_WORDS];
    end
    return stateless_words[index % STATELESS_WORDS];
  endfunction

  // generate clk_adc and launch the ADC words
  task automatic run_adc_clock();
    #(period_ns + adc_phase * period_ns);
    forever begin
      clk_adc = 1'b1;
      #(LAUNCH_NS);
      adc_index = adc_index + 1;
      {adc_y_data, adc_x_data} = stimulus_word(adc_index);
      #(adc_high_ns - LAUNCH_NS) clk_adc = 1'b0;
      #(adc_low_ns);
      if (adc_pause) begin
        wait (!adc_pause);
      end
      if (adc_rephase) begin
        @(posedge clk_core);
        #(adc_phase_target * period_ns);
        adc_rephase = 1'b0;
      end
    end
  endtask

  // count core cycles
  always @(posedge clk_core) begin
    core_cycle = core_cycle + 1;
  end

  // look up a search candidate
  function automatic logic [79:0] search_expected(input int j, input int residue);
    if (residues > 1) begin
      return phased_expected[residue * PHASED_WORDS + j % PHASED_WORDS];
    end
    return stateless_expected[j % STATELESS_WORDS];
  endfunction

  // print a port value
  function automatic string port_text(input logic [79:0] value);
    return $sformatf("y %h x %h", value[79:40], value[39:0]);
  endfunction

  // search after every gap, then compare in order
  task automatic search_output(input logic [79:0] port);
    int j;
    int low;
    int high;
    int kept_j [$];
    int kept_residue [$];

    if (aligned) begin
      current_j = current_j + 1;
      if (mask_open || core_cycle <= mask_until) begin
        masked = masked + 1;
        return;
      end
      if (port !== search_expected(current_j, current_residue)) begin
        fail($sformatf("output of word %0d is %s, expected %s", current_j, port_text(port),
                       port_text(search_expected(current_j, current_residue))));
      end
      compared = compared + 1;
      last_j = current_j;
      output_lag = core_cycle - current_j;
      return;
    end

    if (matched == 0) begin
      low = last_j + 1;
      if (fresh_floor > low) low = fresh_floor;
      if (adc_index - 255 > low) low = adc_index - 255;
      if (low < FIRST_OUTPUT) low = FIRST_OUTPUT;
      high = adc_index;
      for (j = low; j <= high; j++) begin
        for (int residue = 0; residue < residues; residue++) begin
          if (port === search_expected(j, residue)) begin
            candidate_j.push_back(j);
            candidate_residue.push_back(residue);
          end
        end
      end
      if (candidate_j.size() == 0) begin
        fail($sformatf("output %s is not in the expected stream after word %0d (floor %0d)",
                       port_text(port), last_j, fresh_floor));
      end
      matched = 1;
    end else begin
      for (int index = 0; index < candidate_j.size(); index++) begin
        if (port === search_expected(candidate_j[index] + 1, candidate_residue[index])) begin
          kept_j.push_back(candidate_j[index] + 1);
          kept_residue.push_back(candidate_residue[index]);
        end
      end
      if (kept_j.size() == 0) begin
        fail($sformatf("output %s breaks the stream after word %0d", port_text(port), candidate_j[0]));
      end
      candidate_j = kept_j;
      candidate_residue = kept_residue;
      matched = matched + 1;
    end
    compared = compared + 1;

    if (candidate_j.size() == 1 && matched >= 3) begin
      aligned = 1'b1;
      current_j = candidate_j[0];
      current_residue = candidate_residue[0];
      first_word = current_j - matched + 1 - FIRST_OUTPUT;
      last_j = current_j;
      output_lag = core_cycle - current_j;
      alignments = alignments + 1;
      candidate_j.delete();
      candidate_residue.delete();
      note($sformatf("aligned: first output from word %0d, residue %0d, output lag %0d cycles",
                     current_j - matched + 1, current_residue, output_lag));
    end
  endtask

  // end an alignment at a gap
  task automatic search_gap();
    if (!aligned && matched > 0) begin
      if (candidate_j.size() != 1) begin
        fail($sformatf("a burst of %0d outputs matches %0d places", matched, candidate_j.size()));
      end
      last_j = candidate_j[0];
    end
    aligned = 1'b0;
    matched = 0;
    candidate_j.delete();
    candidate_residue.delete();
  endtask

  // compare every output of a stream in order
  task automatic stream_output(input logic [79:0] port);
    logic [111:0] expected;
    if (stream_done) begin
      ignored = ignored + 1;
      return;
    end
    expected = stream_expected[stream_j];
    if (!stream_started) begin
      stream_started = 1'b1;
      stream_first_cycle = core_cycle;
      if (port !== expected[79:0]) begin
        fail($sformatf("first stream output is %s, expected %s for word %0d at word %0d of the ADC bus",
                       port_text(port), port_text(expected[79:0]), FIRST_OUTPUT, stream_base + FIRST_OUTPUT));
      end
    end else if (port !== expected[79:0]) begin
      fail($sformatf("stream output of word %0d is %s, expected %s", stream_j, port_text(port),
                     port_text(expected[79:0])));
    end

    // mark the latency on sample 0 and against the open loop
    if (stream_config[FIELD_LATENCY] != 0) begin
      if (stream_j > FIRST_OUTPUT && latency_t1 < 0 && {port[59:40], port[19:0]} !== previous_sample0) begin
        latency_t1 = core_cycle;
      end
      if (latency_t2 < 0 && port !== stream_open[stream_j]) begin
        latency_t2 = core_cycle;
      end
    end
    previous_sample0 = {port[59:40], port[19:0]};

    compared = compared + 1;
    stream_valid_cycles = stream_valid_cycles + 1;
    stream_last_cycle = core_cycle;
    stream_j = stream_j + 1;
    if (stream_j >= stream_config[FIELD_COMPARE]) begin
      stream_done = 1'b1;
    end
  endtask

  // sample the baseband port mid-cycle
  always @(negedge clk_core) begin
    if (check_mode == CHECK_SEARCH) begin
      if (bb_valid === 1'b1) begin
        search_output({bb_y_data, bb_x_data});
      end else if (bb_valid === 1'b0) begin
        search_gap();
      end else begin
        fail("bb_valid is unknown");
      end
    end else if (check_mode == CHECK_STREAM) begin
      if (bb_valid === 1'b1) begin
        stream_output({bb_y_data, bb_x_data});
      end else if (bb_valid !== 1'b0) begin
        fail("bb_valid is unknown");
      end else if (stream_started && !stream_done) begin
        fail($sformatf("bb_valid fell during the stream at word %0d", stream_j));
      end
    end else if (check_mode == CHECK_IDLE) begin
      if (bb_valid !== 1'b0) begin
        fail("bb_valid is not low while no output may be valid");
      end
      search_gap();
    end else if (bb_valid === 1'b1) begin
      ignored = ignored + 1;
    end else begin
      search_gap();
    end
  end

  // check the AXI protocol and ordering
  always @(posedge clk_cfg) begin
    bit aw_handshake;
    bit w_handshake;
    bit b_handshake;
    bit ar_handshake;
    bit r_handshake;
    bit response_open;

    aw_handshake = s_axi_awvalid && s_axi_awready === 1'b1;
    w_handshake = s_axi_wvalid && s_axi_wready === 1'b1;
    b_handshake = s_axi_bvalid === 1'b1 && s_axi_bready;
    ar_handshake = s_axi_arvalid && s_axi_arready === 1'b1;
    r_handshake = s_axi_rvalid === 1'b1 && s_axi_rready;

    // accept and answer nothing while clk_cfg logic is in reset, and judge nothing before the reset ends
    if (!rst_cfg_n) begin
      if (cfg_quiet_check && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 ||
                              s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)) begin
        fail("AXI ready or valid is not low while clk_cfg logic is in reset");
      end
      write_address_held = 1'b0;
      write_data_held = 1'b0;
      write_response_due = 1'b0;
      read_response_due = 1'b0;
    end else begin
      // hold responses until accepted
      if (last_bvalid && !last_bready && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== last_bresp)) begin
        fail("BVALID or BRESP changed before BREADY");
      end
      if (last_rvalid && !last_rready && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== last_rresp ||
                                           s_axi_rdata !== last_rdata)) begin
        fail("RVALID, RRESP or RDATA changed before RREADY");
      end

      // serve one access at a time
      if (b_handshake) begin
        if (!write_response_due) fail("write response without a write");
        write_response_due = 1'b0;
      end
      if (r_handshake) begin
        if (!read_response_due) fail("read response without a read");
        read_response_due = 1'b0;
      end
      // A read may be accepted beside a write that is incomplete or completes in the same cycle.
      response_open = write_response_due || read_response_due;
      if (aw_handshake && (write_address_held || response_open)) fail("AW accepted before the previous response");
      if (w_handshake && (write_data_held || response_open)) fail("W accepted before the previous response");
      if (ar_handshake && response_open) fail("AR accepted before the previous response");
      if (aw_handshake) write_address_held = 1'b1;
      if (w_handshake) write_data_held = 1'b1;
      if (ar_handshake) read_response_due = 1'b1;
      if (write_address_held && write_data_held) begin
        write_address_held = 1'b0;
        write_data_held = 1'b0;
        write_response_due = 1'b1;
      end
      if (s_axi_bvalid === 1'b1 && !write_response_due && !b_handshake) begin
        fail("BVALID without a write");
      end
      if (s_axi_rvalid === 1'b1 && !read_response_due && !r_handshake) begin
        fail("RVALID without a read");
      end
    end

    last_bvalid = s_axi_bvalid === 1'b1;
    last_bready = s_axi_bready;
    last_bresp = s_axi_bresp;
    last_rvalid = s_axi_rvalid === 1'b1;
    last_rready = s_axi_rready;
    last_rresp = s_axi_rresp;
    last_rdata = s_axi_rdata;
  end

  // Sample mid-cycle, so that a response with no access outstanding is named here before the
  // monitor above sees it at the next edge.
  always @(negedge clk_cfg) begin
    if (idle_access != "" && (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)) begin
      fail($sformatf("BVALID %b RVALID %b with no access outstanding, after a cfg reset caught a %s",
                     s_axi_bvalid, s_axi_rvalid, idle_access));
    end
  end

  // drive the AXI port
  // wait for clock cycles
  task automatic cfg_cycles(input int count);
    repeat (count) @(posedge clk_cfg);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // send one address or data beat
  task automatic send_address(input logic [11:0] addr, input int delay);
    int waited;
    cfg_cycles(delay);
    #(DRIVE_NS);
    s_axi_awaddr = addr;
    s_axi_awvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_cfg);
      waited++;
      if (waited > AXI_TIMEOUT) fail($sformatf("AWREADY never rose for address %h", addr));
    end while (s_axi_awready !== 1'b1);
    #(DRIVE_NS);
    s_axi_awvalid = 1'b0;
  endtask

  task automatic send_data(input logic [31:0] data, input logic [3:0] strb, input int delay);
    int waited;
    cfg_cycles(delay);
    #(DRIVE_NS);
    s_axi_wdata = data;
    s_axi_wstrb = strb;
    s_axi_wvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_cfg);
      waited++;
      if (waited > AXI_TIMEOUT) fail("WREADY never rose");
    end while (s_axi_wready !== 1'b1);
    write_handshake_cycle = core_cycle;
    #(DRIVE_NS);
    s_axi_wvalid = 1'b0;
  endtask

  // A negative b_wait holds BREADY high from the start. Otherwise BREADY rises b_wait cycles after BVALID.
  task automatic axi_write_full(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                input int aw_delay, input int w_delay, input int b_wait,
                                output logic [1:0] resp);
    int waited;
    if (b_wait < 0) s_axi_bready = 1'b1;
    fork
      send_address(addr, aw_delay);
      send_data(data, strb, w_delay);
    join
    waited = 0;
    if (b_wait < 0) begin
      while (!(s_axi_bvalid === 1'b1)) begin
        @(posedge clk_cfg);
        waited++;
        if (waited > AXI_TIMEOUT) fail($sformatf("no write response for address %h", addr));
      end
    end else begin
      do begin
        @(posedge clk_cfg);
        waited++;
        if (waited > AXI_TIMEOUT) fail($sformatf("no write response for address %h", addr));
      end while (s_axi_bvalid !== 1'b1);
      cfg_cycles(b_wait);
      #(DRIVE_NS);
      s_axi_bready = 1'b1;
      @(posedge clk_cfg);
    end
    if (s_axi_bvalid !== 1'b1) fail("BVALID fell before BREADY");
    resp = s_axi_bresp;
    response_cycle = core_cycle;
    #(DRIVE_NS);
    s_axi_bready = 1'b0;
  endtask

  // read with R held back r_wait cycles, or with RREADY high from the start if r_wait is negative
  task automatic axi_read_full(input logic [11:0] addr, input int r_wait, output logic [31:0] data,
                               output logic [1:0] resp);
    int waited;
    #(DRIVE_NS);
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    if (r_wait < 0) s_axi_rready = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_cfg);
      waited++;
      if (waited > AXI_TIMEOUT) fail($sformatf("ARREADY never rose for address %h", addr));
    end while (s_axi_arready !== 1'b1);
    #(DRIVE_NS);
    s_axi_arvalid = 1'b0;
    waited = 0;
    if (r_wait < 0) begin
      while (!(s_axi_rvalid === 1'b1)) begin
        @(posedge clk_cfg);
        waited++;
        if (waited > AXI_TIMEOUT) fail($sformatf("no read response for address %h", addr));
      end
    end else begin
      do begin
        @(posedge clk_cfg);
        waited++;
        if (waited > AXI_TIMEOUT) fail($sformatf("no read response for address %h", addr));
      end while (s_axi_rvalid !== 1'b1);
      cfg_cycles(r_wait);
      #(DRIVE_NS);
      s_axi_rready = 1'b1;
      @(posedge clk_cfg);
    end
    if (s_axi_rvalid !== 1'b1) fail("RVALID fell before RREADY");
    data = s_axi_rdata;
    resp = s_axi_rresp;
    response_cycle = core_cycle;
    #(DRIVE_NS);
    s_axi_rready = 1'b0;
  endtask

  // access a register and check the response
  task automatic write_register(input logic [11:0] addr, input logic [31:0] data,
                                input logic [1:0] expected_resp = OKAY);
    logic [1:0] resp;
    axi_write_full(addr, data, 4'hF, 0, 0, -1, resp);
    if (resp !== expected_resp) fail($sformatf("write of %h to %h answered %b, expected %b",
                                               data, addr, resp, expected_resp));
  endtask

  task automatic read_register(input logic [11:0] addr, output logic [31:0] data,
                               input logic [1:0] expected_resp = OKAY);
    logic [1:0] resp;
    axi_read_full(addr, -1, data, resp);
    if (resp !== expected_resp) fail($sformatf("read of %h answered %b, expected %b", addr, resp, expected_resp));
  endtask

  task automatic expect_register(input logic [11:0] addr, input logic [31:0] expected,
                                 input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    read_register(addr, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h (mask %h)", addr, data, expected, mask));
    end
  endtask

  // find the lane that a table read returns
  function automatic int lowest_lane(input logic [3:0] lanes);
    for (int lane = 0; lane < 4; lane++) begin
      if (lanes[lane]) return lane;
    end
    return -1;
  endfunction

  // point the table registers at an entry
  task automatic set_table(input logic [3:0] lanes, input int address);
    write_register(ADDR_TABLE_LANES, {28'h0, lanes});
    write_register(ADDR_TABLE_ADDR, address);
    table_lanes = lanes;
    table_address = address;
  endtask

  // write or check one entry, masking the output window in the phased stream
  task automatic table_write(input logic [31:0] data, input int gap = 0);
    logic [1:0] resp;
    if (gap > 0) cfg_cycles(gap);
    if (residues > 1) mask_open = 1'b1;
    axi_write_full(ADDR_TABLE_DATA, data, 4'hF, 0, 0, -1, resp);
    if (residues > 1) begin
      mask_until = response_cycle + DISTURBANCE;
      mask_open = 1'b0;
    end
    if (resp !== OKAY) fail($sformatf("table write of %h at entry %0d answered %b", data, table_address, resp));
    for (int lane = 0; lane < 4; lane++) begin
      if (table_lanes[lane]) table_shadow[lane][table_address] = data;
    end
    table_address = (table_address + 1) % 256;
    table_accesses = table_accesses + 1;
  endtask

  task automatic table_check(input int gap = 0);
    logic [31:0] data;
    logic [1:0] resp;
    int lane;
    if (gap > 0) cfg_cycles(gap);
    lane = lowest_lane(table_lanes);
    if (residues > 1) mask_open = 1'b1;
    axi_read_full(ADDR_TABLE_DATA, -1, data, resp);
    if (residues > 1) begin
      mask_until = response_cycle + DISTURBANCE;
      mask_open = 1'b0;
    end
    if (resp !== OKAY) fail($sformatf("table read of entry %0d answered %b", table_address, resp));
    if (data !== table_shadow[lane][table_address]) begin
      fail($sformatf("table lane %0d entry %0d reads %h, expected %h", lane, table_address, data,
                     table_shadow[lane][table_address]));
    end
    table_address = (table_address + 1) % 256;
    table_accesses = table_accesses + 1;
  endtask

  // load the standard table into every lane
  task automatic load_table(input int entries);
    set_table(4'hF, 0);
    for (int entry = 0; entry < entries; entry++) begin
      table_write(standard_table[entry]);
    end
    note($sformatf("loaded %0d table entries into every lane", entries));
  endtask

  task automatic check_table_range(input logic [3:0] lanes, input int first, input int count);
    set_table(lanes, first);
    for (int entry = 0; entry < count; entry++) begin
      table_check();
    end
  endtask

  task automatic check_table_all_lanes(input int first, input int count);
    for (int lane = 0; lane < 4; lane++) begin
      check_table_range(4'b0001 << lane, first, count);
    end
  endtask

  // check the status
  task automatic expect_no_fault();
    expect_register(ADDR_STATUS, 32'h0, OVERFLOW | UNDERFLOW | CORE_RESET);
  endtask

  task automatic clear_faults(input logic [31:0] expected);
    expect_register(ADDR_STATUS, expected, OVERFLOW | UNDERFLOW);
    write_register(ADDR_STATUS, OVERFLOW | UNDERFLOW);
    expect_register(ADDR_STATUS, 32'h0, OVERFLOW | UNDERFLOW);
  endtask

  // wait for the first alignment after the last call of search_mode
  task automatic wait_aligned(input int outputs, input int timeout);
    int start;
    start = core_cycle;
    while (alignments == alignment_mark) begin
      @(posedge clk_core);
      if (core_cycle - start > timeout) fail("the output did not align with the expected stream");
    end
    wait_compared(outputs);
  endtask

  // wait for more compared outputs
  task automatic wait_compared(input int outputs);
    int target;
    int start;
    target = compared + outputs;
    start = core_cycle;
    while (compared < target) begin
      @(posedge clk_core);
      if (core_cycle - start > 4 * outputs + 2000) fail("outputs stopped");
    end
  endtask

  // The floor applies from the next gap on, so outputs still in flight are compared as before.
  task automatic search_mode(input int floor);
    fresh_floor = floor;
    alignment_mark = alignments;
    check_mode = CHECK_SEARCH;
  endtask

  // set RUN, keeping bb_valid low until the write's data is accepted
  task automatic set_run(input int floor);
    fork
      write_register(ADDR_CONTROL, RUN);
      begin
        do @(posedge clk_cfg); while (!(s_axi_wvalid && s_axi_wready === 1'b1));
        search_mode(floor);
      end
    join
  endtask

  // bring cfg and core out of reset and load the table
  task automatic power_on(input int table_entries);
    check_mode = CHECK_IGNORE;
    core_cycles(16);
    check_mode = CHECK_IDLE;
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    cfg_cycles(8);
    note("cfg and core out of reset");
    if (table_entries > 0) load_table(table_entries);
  endtask

  // start the stateless stream
  task automatic start_stateless();
    write_register(ADDR_NCO_FREQ, STATELESS_FREQ);
    write_register(ADDR_CONTROL, RUN);
    source = SOURCE_STATELESS;
    residues = 1;
    search_mode(0);
    @(negedge clk_adc);
    rst_adc_n = 1'b1;
    note("ADC out of reset");
    wait_aligned(64, 2000);
  endtask

  // Core resets have a fixed length, so that the FIFO restarts alike.
  int reset_started = 0;

  always @(negedge rst_core_n) begin
    reset_started = core_cycle;
  end

  task automatic wait_core_reset_hold();
    while (core_cycle - reset_started < RESTART_HOLD) @(posedge clk_core);
  endtask

  // learn the delay from a core reset release to the first FIFO word
  task automatic learn_restart();
    int release_index;
    @(negedge clk_core);
    rst_core_n = 1'b0;
    core_cycles(8);
    check_mode = CHECK_IDLE;
    wait_core_reset_hold();
    @(negedge clk_core);
    release_index = adc_index;
    rst_core_n = 1'b1;
    search_mode(release_index + FIRST_OUTPUT);
    wait_aligned(16, 2000);
    restart_latency = first_word - release_index;
    note($sformatf("first FIFO word after a core reset: word %0d, %0d words after the release",
                   first_word, restart_latency));
  endtask

  // Vector files are loaded over all-ones words, which tests/gen_cases.py never writes last.
  task automatic missing_vectors(input string name);
    fail($sformatf("%s/%s is missing or short; run tests/gen_cases.py", cases, name));
  endtask

  // load the vectors of a stream
  task automatic load_stream(input string name);
    foreach (stream_words[index]) begin
      stream_words[index] = '1;
      stream_expected[index] = '1;
      stream_open[index] = '1;
    end
    foreach (stream_config[index]) stream_config[index] = '1;
    $readmemh({cases, "/", name, "_config.hex"}, stream_config);
    if (stream_config[FIELD_LATENCY] === '1 || stream_config[FIELD_WORDS] > STREAM_WORDS ||
        stream_config[FIELD_COMPARE] > stream_config[FIELD_WORDS]) begin
      missing_vectors({name, "_config.hex"});
    end
    $readmemh({cases, "/", name, "_words.hex"}, stream_words);
    if (stream_words[stream_config[FIELD_WORDS] - 1] === '1) missing_vectors({name, "_words.hex"});
    $readmemh({cases, "/", name, "_expected.hex"}, stream_expected);
    if (stream_expected[stream_config[FIELD_COMPARE] - 1] === '1) missing_vectors({name, "_expected.hex"});
    if (stream_config[FIELD_LATENCY] != 0) begin
      $readmemh({cases, "/", name, "_open.hex"}, stream_open);
      if (stream_open[stream_config[FIELD_COMPARE] - 1] === '1) missing_vectors({name, "_open.hex"});
    end
  endtask

  // start a stream from a core reset, with its settings written during the reset
  task automatic start_stream(input string name);
    int release_index;
    load_stream(name);
    check_mode = CHECK_IGNORE;
    @(negedge clk_core);
    rst_core_n = 1'b0;
    core_cycles(8);
    check_mode = CHECK_IDLE;
    write_register(ADDR_CONTROL, 32'h0);
    write_register(ADDR_NCO_FREQ, stream_config[FIELD_NCO_FREQ]);
    write_register(ADDR_LOOP_GAIN, stream_config[FIELD_LOOP_GAIN]);
    write_register(ADDR_CANCEL_STEP, stream_config[FIELD_CANCEL_STEP]);
    write_register(ADDR_CONTROL, stream_config[FIELD_CONTROL]);
    wait_core_reset_hold();
    @(negedge clk_core);
    release_index = adc_index;
    stream_base = release_index + restart_latency;
    stream_length = stream_config[FIELD_WORDS];
    source = SOURCE_STREAM;
    stream_j = FIRST_OUTPUT;
    stream_started = 1'b0;
    stream_done = 1'b0;
    stream_valid_cycles = 0;
    latency_t1 = -1;
    latency_t2 = -1;
    rst_core_n = 1'b1;
    check_mode = CHECK_STREAM;
    note($sformatf("stream %s starts at word %0d of the ADC bus", name, stream_base));
  endtask

  // wait for the end of a stream
  task automatic wait_stream_done(input int timeout);
    int start;
    start = core_cycle;
    while (!stream_done) begin
      @(posedge clk_core);
      if (core_cycle - start > timeout) fail($sformatf("the stream stopped at word %0d", stream_j));
    end
  endtask

  // FREQ_CORR must be a value that the model's c takes while the read is served.
  task automatic check_freq_corr(output logic [31:0] value);
    int first_j;
    int last_j_read;
    int start_j;
    bit found;
    logic [111:0] expected;
    start_j = stream_j;
    read_register(ADDR_FREQ_CORR, value);
    first_j = start_j - 8;
    last_j_read = stream_j + 2;
    if (first_j < FIRST_OUTPUT) first_j = FIRST_OUTPUT;
    if (last_j_read >= stream_config[FIELD_COMPARE]) last_j_read = stream_config[FIELD_COMPARE] - 1;
    found = 1'b0;
    for (int j = first_j; j <= last_j_read; j++) begin
      expected = stream_expected[j];
      if (expected[111:80] == value) found = 1'b1;
    end
    if (!found) begin
      expected = stream_expected[start_j];
      fail($sformatf("FREQ_CORR reads %h, model c is %h near word %0d", value, expected[111:80], start_j));
    end
  endtask

  // follow a stream, returning the last FREQ_CORR read inside its compared part
  task automatic follow_stream(input int interval, output logic [31:0] value);
    int reads;
    reads = 0;
    while (!stream_done) begin
      core_cycles(interval);
      if (stream_started && !stream_done && stream_j + 40 < stream_config[FIELD_COMPARE]) begin
        check_freq_corr(value);
        reads++;
      end
    end
    note($sformatf("stream done: %0d outputs compared, %0d FREQ_CORR reads matched the model", compared, reads));
  endtask

  // check the lock against the offset
  task automatic report_lock(input logic [31:0] value);
    int error;
    error = $signed(value) - $signed(stream_config[FIELD_TARGET]);
    if (error < 0) error = -error;
    note($sformatf("FREQ_CORR %0d for an offset of %0d (error %0d, tolerance %0d)", $signed(value),
                   $signed(stream_config[FIELD_TARGET]), error, stream_config[FIELD_TOLERANCE]));
    if (error > stream_config[FIELD_TOLERANCE]) fail("the loop is not locked");
  endtask

  // run the workload
  task automatic run_workload();
    logic [31:0] value;
    real samples;
    int window;
    power_on(256);
    start_stateless();
    learn_restart();
    start_stream("workload");
    follow_stream(600, value);
    report_lock(value);
    window = stream_last_cycle - stream_first_cycle - 100 + 1;
    samples = 4.0 * (stream_valid_cycles - 100) / window;
    note($sformatf("%0d valid cycles in a window of %0d after the first 100", stream_valid_cycles - 100, window));
    $display("FIGURE output_samples_per_cycle %0.3f", samples);
    if (samples < 4.0) fail("the port does not deliver 4 samples per cycle");
    expect_no_fault();

    // clear RUN and the correction with a cfg reset
    check_mode = CHECK_IGNORE;
    @(negedge clk_cfg);
    rst_cfg_n = 1'b0;
    cfg_cycles(10);
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    core_cycles(20);
    check_mode = CHECK_IDLE;
    expect_register(ADDR_FREQ_CORR, 32'h0);
    expect_register(ADDR_CONTROL, 32'h0);
    core_cycles(100);
    note("a cfg reset cleared RUN and the correction");
  endtask

  // measure the loop latency at the ports
  task automatic measure_latency(input string name);
    int latency;
    start_stream(name);
    wait_stream_done(2000);
    if (latency_t1 < 0 || latency_t2 < 0) fail("the phase step or the loop reaction did not show");
    latency = latency_t2 - latency_t1 - 2;
    note($sformatf("phase step shows at cycle %0d, loop reaction at cycle %0d", latency_t1, latency_t2));
    $display("FIGURE loop_latency_cycles %0d", latency);
    if (latency != stream_config[FIELD_LATENCY]) begin
      fail($sformatf("loop latency is %0d cycles, the model's stage count is %0d", latency,
                     stream_config[FIELD_LATENCY]));
    end
  endtask

  // hold the ADC in reset for longer than the time constant of the power average
  task automatic long_adc_reset();
    logic [31:0] locked_value;
    logic [31:0] value;
    int error;
    int worst;
    int start;
    check_mode = CHECK_IGNORE;
    read_register(ADDR_FREQ_CORR, locked_value);
    @(negedge clk_adc);
    rst_adc_n = 1'b0;
    core_cycles(100);
    check_mode = CHECK_IDLE;
    core_cycles(4000);
    check_mode = CHECK_IGNORE;
    @(negedge clk_adc);
    rst_adc_n = 1'b1;
    note($sformatf("ADC reset held for 4100 cycles, FREQ_CORR before %0d", $signed(locked_value)));
    start = core_cycle;
    while (bb_valid !== 1'b1) begin
      @(posedge clk_core);
      if (core_cycle - start > 200) fail("bb_valid did not return after the ADC reset");
    end
    note($sformatf("bb_valid returned %0d cycles after the ADC reset", core_cycle - start));
    worst = 0;
    repeat (20) begin
      core_cycles(80);
      read_register(ADDR_FREQ_CORR, value);
      error = $signed(value) - $signed(locked_value);
      if (error < 0) error = -error;
      if (error > worst) worst = error;
      if (error > stream_config[FIELD_TOLERANCE]) begin
        fail($sformatf("the loop lost lock after the ADC reset: FREQ_CORR %0d, before %0d", $signed(value),
                       $signed(locked_value)));
      end
    end
    note($sformatf("loop held lock after the ADC reset, largest change of FREQ_CORR %0d", worst));
    expect_no_fault();
  endtask

  // run a stepped IF stream and a latency tone
  task automatic run_step(input string name, input string latency_name, input bit long_reset);
    logic [31:0] value;
    power_on(256);
    start_stateless();
    learn_restart();
    start_stream(name);
    follow_stream(500, value);
    report_lock(value);
    if (long_reset) long_adc_reset();
    measure_latency(latency_name);
    expect_no_fault();
  endtask

  // run a stream that has no lock to reach
  task automatic run_plain_stream(input string name);
    int start;
    start = compared;
    start_stream(name);
    wait_stream_done(stream_config[FIELD_WORDS] + 2000);
    note($sformatf("stream %s done: %0d outputs compared", name, compared - start));
  endtask

  // run the directed streams, the weak signal and the tap freezes
  task automatic run_directed();
    logic [31:0] value;
    power_on(256);
    start_stateless();
    check_cancel_taps();
    learn_restart();
    run_plain_stream("full_scale");
    run_plain_stream("tap_digits");
    start_stream("weak_signal");
    follow_stream(500, value);
    report_lock(value);
    expect_no_fault();

    // freeze the taps from a fresh power-on
    reset_all_domains();
    power_on(256);
    check_freeze();
  endtask

  // run the table accesses
  task automatic run_tables();
    logic [31:0] pattern;
    power_on(256);
    start_stateless();

    // read back every entry
    check_table_range(4'b0001, 0, 256);
    for (int lane = 1; lane < 4; lane++) begin
      check_table_range(4'b0001 << lane, 0, 256);
    end
    note($sformatf("read back 256 entries of 4 lanes, %0d outputs compared", compared));

    // load one lane twice
    set_table(4'b0100, 77);
    table_write(32'h1234_5678);
    set_table(4'b0100, 77);
    table_check();
    check_table_range(4'b0010, 77, 1);
    check_table_range(4'b1000, 77, 1);
    set_table(4'b0100, 77);
    table_write(32'h9ABC_DEF0);
    expect_register(ADDR_TABLE_ADDR, 78, 32'hFF);
    check_table_range(4'b0100, 77, 1);
    check_table_range(4'b0001, 77, 1);
    set_table(4'b0100, 77);
    table_write(standard_table[77]);
    check_table_range(4'b0100, 76, 3);
    note("lane 2 entry 77 loaded twice and read back");

    // write unused entries back to back while the datapath runs
    set_table(4'hF, 1);
    for (int entry = 1; entry <= 64; entry++) begin
      pattern = {standard_table[entry][15:0], standard_table[entry][31:16]} ^ entry;
      table_write(pattern, entry % 4);
    end
    expect_register(ADDR_TABLE_ADDR, 65, 32'hFF);
    check_table_all_lanes(0, 66);
    set_table(4'hF, 1);
    for (int entry = 1; entry <= 64; entry++) begin
      table_write(standard_table[entry]);
    end
    set_table(4'hF, 0);
    table_write(standard_table[0]);
    check_table_all_lanes(0, 66);
    note($sformatf("back-to-back writes while running, %0d outputs compared", compared));

    // wrap the table address
    set_table(4'b0001, 254);
    table_check();
    table_check();
    table_check();
    expect_register(ADDR_TABLE_ADDR, 1, 32'hFF);

    // turn the NCO by 3/32 of a cycle per sample, using eight entries and every quadrant
    write_register(ADDR_CONTROL, 32'h0);
    core_cycles(20);
    check_mode = CHECK_IDLE;
    write_register(ADDR_NCO_FREQ, PHASED_FREQ);
    source = SOURCE_PHASED;
    core_cycles(80);
    residues = PHASED_RESIDUES;
    set_run(0);
    wait_aligned(64, 2000);

    // take the lane ports of used entries
    set_table(4'hF, 0);
    for (int entry = 0; entry < 256; entry += 32) begin
      set_table(4'hF, entry);
      table_write(standard_table[entry], entry % 3);
      table_write(standard_table[entry + 1]);
    end
    for (int entry = 0; entry < 256; entry += 32) begin
      check_table_range(4'b0001 << ((entry / 32) % 4), entry, 2);
    end
    wait_compared(200);
    note($sformatf("accesses while the NCO turns: %0d outputs compared, %0d inside access windows",
                   compared, masked));

    // return to the stateless stream
    restart_stateless();
    for (int entry = 0; entry < 256; entry += 32) begin
      check_table_all_lanes(entry, 2);
    end
    wait_compared(100);
  endtask

  // read out the snapshot in the word order of the FIFO
  // find the FIFO word of a core cycle
  function automatic int fifo_word_at(input int cycle);
    return cycle + 10 - output_lag;
  endfunction

  task automatic snapshot_readout(input int first_allowed, input int last_allowed, input int count,
                                  output int start_word);
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] word;
    int hits;
    write_register(ADDR_SNAP_ADDR, 0);
    for (int index = 0; index < count; index++) begin
      read_register(ADDR_SNAP_DATA_LO, low);
      read_register(ADDR_SNAP_DATA_HI, high);
      word = {high, low};
      if (index == 0) begin
        hits = 0;
        for (int j = first_allowed; j <= last_allowed; j++) begin
          if (stimulus_word(j) === word) begin
            start_word = j;
            hits++;
          end
        end
        if (hits != 1) begin
          fail($sformatf("snapshot word 0 %h matches %0d ADC words between %0d and %0d", word, hits,
                         first_allowed, last_allowed));
        end
      end else if (word !== stimulus_word(start_word + index)) begin
        fail($sformatf("snapshot word %0d is %h, expected ADC word %0d %h", index, word, start_word + index,
                       stimulus_word(start_word + index)));
      end
    end
    expect_register(ADDR_SNAP_ADDR, count % SNAP_WORDS, 32'h3FF);
  endtask

  // start a capture and bound its first word
  task automatic start_capture(output int first_allowed, output int last_allowed);
    write_register(ADDR_SNAP_CONTROL, 32'h1);
    first_allowed = fifo_word_at(write_handshake_cycle) - 2;
    last_allowed = fifo_word_at(response_cycle) + 16;
  endtask

  // wait for a capture to finish
  task automatic wait_full();
    logic [31:0] value;
    int start;
    start = core_cycle;
    do begin
      read_register(ADDR_SNAP_CONTROL, value);
      if (core_cycle - start > 4000) fail("the capture did not finish");
    end while (value[0] !== 1'b0);
    if (value !== 32'h2) fail($sformatf("SNAP_CONTROL reads %h after a capture", value));
    expect_register(ADDR_STATUS, SNAP_FULL, SNAP_BUSY | SNAP_FULL);
  endtask

  // run the snapshot captures and readouts
  task automatic run_snapshot();
    logic [31:0] value;
    logic [31:0] low;
    logic [31:0] high;
    logic [1:0] resp;
    int first_allowed;
    int last_allowed;
    int first_start;
    int second_start;
    int third_start;
    int reset_index;
    power_on(1);
    start_stateless();
    expect_register(ADDR_SNAP_CONTROL, 32'h0);

    // write SNAP_CONTROL without bit 0
    write_register(ADDR_SNAP_CONTROL, 32'hFFFF_FFFE);
    cfg_cycles(4);
    expect_register(ADDR_SNAP_CONTROL, 32'h0);

    // capture once, with a readout attempt while it runs
    write_register(ADDR_SNAP_ADDR, 5);
    start_capture(first_allowed, last_allowed);
    expect_register(ADDR_SNAP_CONTROL, 32'h1);
    expect_register(ADDR_STATUS, SNAP_BUSY, SNAP_BUSY | SNAP_FULL);
    axi_read_full(ADDR_SNAP_DATA_LO, -1, value, resp);
    if (resp !== SLVERR || value !== 32'h0) fail($sformatf("readout while capturing answered %b %h", resp, value));
    expect_register(ADDR_SNAP_ADDR, 5, 32'h3FF);
    wait_full();
    snapshot_readout(first_allowed, last_allowed, SNAP_WORDS, first_start);
    note($sformatf("capture 1 holds ADC words %0d to %0d", first_start, first_start + SNAP_WORDS - 1));

    // capture again, restarted while busy
    start_capture(first_allowed, last_allowed);
    core_cycles(300);
    expect_register(ADDR_SNAP_CONTROL, 32'h1);
    start_capture(first_allowed, last_allowed);
    wait_full();
    snapshot_readout(first_allowed, last_allowed, SNAP_WORDS, second_start);
    if (second_start <= first_start + SNAP_WORDS) fail("the second capture repeats old words");
    note($sformatf("capture 2, restarted while busy, holds ADC words %0d to %0d", second_start,
                   second_start + SNAP_WORDS - 1));

    // restart the FIFO while capturing
    start_capture(first_allowed, last_allowed);
    core_cycles(300);
    @(negedge clk_adc);
    rst_adc_n = 1'b0;
    reset_index = adc_index;
    repeat (12) @(posedge clk_adc);
    search_mode(reset_index + FIRST_OUTPUT);
    @(negedge clk_adc);
    rst_adc_n = 1'b1;
    wait_aligned(16, 2000);
    wait_full();
    snapshot_readout(first_word, first_word + 4, 128, third_start);
    note($sformatf("capture 3, restarted by an ADC reset, starts at ADC word %0d of the run from word %0d",
                   third_start, first_word));
    second_start = third_start;

    // read out across the wrap of SNAP_ADDR
    write_register(ADDR_SNAP_ADDR, 1022);
    for (int index = 0; index < 4; index++) begin
      read_register(ADDR_SNAP_DATA_LO, low);
      read_register(ADDR_SNAP_DATA_HI, high);
      if ({high, low} !== stimulus_word(second_start + (1022 + index) % SNAP_WORDS)) begin
        fail($sformatf("snapshot word %0d read across the wrap is %h", (1022 + index) % SNAP_WORDS, {high, low}));
      end
    end
    expect_register(ADDR_SNAP_ADDR, 2, 32'h3FF);
    expect_register(ADDR_SNAP_CONTROL, 32'h2);
    wait_compared(100);
    note($sformatf("%0d outputs compared during the snapshot accesses", compared));
  endtask

  // NCO_FREQ 2**30 keeps phi at its value, so return to it through a FIFO restart that clears phi.
  task automatic restart_stateless();
    int reset_index;
    write_register(ADDR_CONTROL, 32'h0);
    core_cycles(20);
    check_mode = CHECK_IDLE;
    write_register(ADDR_NCO_FREQ, STATELESS_FREQ);
    source = SOURCE_STATELESS;
    residues = 1;
    @(negedge clk_adc);
    rst_adc_n = 1'b0;
    reset_index = adc_index;
    core_cycles(80);
    @(negedge clk_adc);
    rst_adc_n = 1'b1;
    core_cycles(60);
    last_j = -1;
    set_run(reset_index + FIRST_OUTPUT);
    wait_aligned(64, 2000);
  endtask

  // check the reset values of the read-write registers
  task automatic expect_reset_values();
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_CONTROL, 32'h0);
    expect_register(ADDR_NCO_FREQ, 32'h0);
    expect_register(ADDR_LOOP_GAIN, LOOP_GAIN_RESET);
    expect_register(ADDR_CANCEL_STEP, 32'h0);
    expect_register(ADDR_TABLE_LANES, 32'hF);
    expect_register(ADDR_TABLE_ADDR, 32'h0);
    expect_register(ADDR_SNAP_ADDR, 32'h0);
  endtask

  // stop clk_adc for a number of core cycles
  task automatic pause_adc(input int cycles);
    int pause_index;
    @(negedge clk_adc);
    adc_pause = 1'b1;
    pause_index = adc_index;
    core_cycles(cycles);
    search_mode(pause_index + FIRST_OUTPUT);
    adc_pause = 1'b0;
  endtask

  // run the AXI cases
  task automatic run_axi();
    logic [31:0] value;
    logic [1:0] resp;
    logic [1:0] write_resp;
    logic [11:0] unmapped [7];
    int read_done_cycle;
    power_on(0);
    expect_reset_values();
    expect_register(ADDR_STATUS, 32'h0);
    expect_register(ADDR_FREQ_CORR, 32'h0);
    expect_register(ADDR_SNAP_CONTROL, 32'h0);
    load_table(1);
    start_stateless();

    // access unmapped addresses
    unmapped = '{12'h01C, 12'h02C, 12'h048, 12'h800, 12'hFFC, 12'h00A, 12'h005};
    foreach (unmapped[index]) begin
      logic [11:0] address;
      address = unmapped[index];
      axi_read_full(address, -1, value, resp);
      if (resp !== SLVERR || value !== 32'h0) begin
        fail($sformatf("read of unmapped %h answered %b %h", address, resp, value));
      end
      axi_write_full(address, 32'hFFFF_FFFF, 4'hF, 0, 0, -1, resp);
      if (resp !== SLVERR) fail($sformatf("write of unmapped %h answered %b", address, resp));
    end
    expect_register(ADDR_LOOP_GAIN, LOOP_GAIN_RESET);
    expect_register(ADDR_TABLE_ADDR, 32'h1);
    expect_register(ADDR_NCO_FREQ, STATELESS_FREQ);
    expect_register(ADDR_CONTROL, RUN);
    note("unmapped and unaligned addresses answer SLVERR");

    // send address and data in every order
    axi_write_full(ADDR_LOOP_GAIN, 32'h0000_0102, 4'hF, 0, 3, -1, resp);
    if (resp !== OKAY) fail("AW before W");
    expect_register(ADDR_LOOP_GAIN, 32'h0000_0102);
    axi_write_full(ADDR_LOOP_GAIN, 32'h0000_0304, 4'hF, 0, 0, 2, resp);
    if (resp !== OKAY) fail("AW with W");
    expect_register(ADDR_LOOP_GAIN, 32'h0000_0304);
    axi_write_full(ADDR_LOOP_GAIN, 32'h0000_0506, 4'hF, 4, 0, 0, resp);
    if (resp !== OKAY) fail("AW after W");
    expect_register(ADDR_LOOP_GAIN, 32'h0000_0506);
    note("AW before, with and after W");

    // present a read while a write response is held back
    fork
      axi_write_full(ADDR_SNAP_ADDR, 32'h0000_0155, 4'hF, 0, 0, 8, write_resp);
      begin
        cfg_cycles(3);
        axi_read_full(ADDR_SNAP_ADDR, 5, value, resp);
      end
    join
    if (write_resp !== OKAY || resp !== OKAY || value !== 32'h155) begin
      fail($sformatf("read after a held write response: %b %b %h", write_resp, resp, value));
    end

    // present a write while a read response is held back
    fork
      axi_read_full(ADDR_SNAP_ADDR, 8, value, resp);
      begin
        cfg_cycles(3);
        axi_write_full(ADDR_SNAP_ADDR, 32'h0000_02AA, 4'hF, 0, 0, 3, write_resp);
      end
    join
    if (value !== 32'h155 || resp !== OKAY || write_resp !== OKAY) fail("write after a held read response");
    expect_register(ADDR_SNAP_ADDR, 32'h2AA);

    // serve a read while a write waits for its data
    fork
      axi_write_full(ADDR_SNAP_ADDR, 32'h0000_0123, 4'hF, 0, 24, -1, write_resp);
      begin
        cfg_cycles(2);
        axi_read_full(ADDR_SNAP_ADDR, -1, value, resp);
        read_done_cycle = response_cycle;
      end
    join
    if (value !== 32'h2AA || resp !== OKAY) begin
      fail($sformatf("a read beside a waiting write returned %b %h", resp, value));
    end
    if (read_done_cycle >= write_handshake_cycle) fail("a read waited for the data of an earlier write address");
    expect_register(ADDR_SNAP_ADDR, 32'h123);

    // present a write and a read together, the write going first
    fork
      axi_write_full(ADDR_TABLE_ADDR, 32'h0000_0033, 4'hF, 0, 0, -1, write_resp);
      axi_read_full(ADDR_TABLE_ADDR, -1, value, resp);
    join
    if (value !== 32'h33) fail($sformatf("a read waiting with a write returned %h", value));
    note("back-pressure on B and R, ordering of waiting accesses");

    // check the field widths
    write_register(ADDR_LOOP_GAIN, 32'hFFFF_FFFF);
    expect_register(ADDR_LOOP_GAIN, 32'h0000_1F1F);
    write_register(ADDR_TABLE_LANES, 32'hFFFF_FFF0);
    expect_register(ADDR_TABLE_LANES, 32'h0);
    write_register(ADDR_TABLE_ADDR, 32'hFFFF_FF01);
    expect_register(ADDR_TABLE_ADDR, 32'h1);
    write_register(ADDR_SNAP_ADDR, 32'hFFFF_FFFF);
    expect_register(ADDR_SNAP_ADDR, 32'h3FF);

    // check the byte strobes
    axi_write_full(ADDR_LOOP_GAIN, 32'h0000_0A0B, 4'b0001, 0, 0, -1, resp);
    expect_register(ADDR_LOOP_GAIN, 32'h0000_1F0B);
    axi_write_full(ADDR_LOOP_GAIN, 32'h0000_0C0D, 4'b0010, 0, 0, -1, resp);
    expect_register(ADDR_LOOP_GAIN, 32'h0000_0C0B);
    axi_write_full(ADDR_LOOP_GAIN, 32'h0000_0000, 4'b1100, 0, 0, -1, resp);
    expect_register(ADDR_LOOP_GAIN, 32'h0000_0C0B);
    axi_write_full(ADDR_SNAP_ADDR, 32'h0000_0000, 4'b0010, 0, 0, -1, resp);
    expect_register(ADDR_SNAP_ADDR, 32'h0FF);
    axi_write_full(ADDR_SNAP_ADDR, 32'h0000_0000, 4'b0001, 0, 0, -1, resp);
    expect_register(ADDR_SNAP_ADDR, 32'h000);
    axi_write_full(ADDR_TABLE_LANES, 32'h0000_0005, 4'b0000, 0, 0, -1, resp);
    expect_register(ADDR_TABLE_LANES, 32'h0);
    axi_write_full(ADDR_TABLE_LANES, 32'h0000_0005, 4'b0001, 0, 0, -1, resp);
    expect_register(ADDR_TABLE_LANES, 32'h5);

    // check the strobes of the datapath registers while RUN is low
    write_register(ADDR_CONTROL, 32'h0);
    core_cycles(20);
    check_mode = CHECK_IDLE;
    axi_write_full(ADDR_CONTROL, 32'h0000_0003, 4'b1110, 0, 0, -1, resp);
    expect_register(ADDR_CONTROL, 32'h0);
    write_register(ADDR_CONTROL, 32'hFFFF_FFFC);
    expect_register(ADDR_CONTROL, 32'h0);
    write_register(ADDR_NCO_FREQ, 32'h0);
    axi_write_full(ADDR_NCO_FREQ, 32'h1122_3344, 4'b0001, 0, 0, -1, resp);
    expect_register(ADDR_NCO_FREQ, 32'h0000_0044);
    axi_write_full(ADDR_NCO_FREQ, 32'h1122_3344, 4'b0010, 0, 0, -1, resp);
    expect_register(ADDR_NCO_FREQ, 32'h0000_3344);
    axi_write_full(ADDR_NCO_FREQ, 32'h1122_3344, 4'b0100, 0, 0, -1, resp);
    expect_register(ADDR_NCO_FREQ, 32'h0022_3344);
    axi_write_full(ADDR_NCO_FREQ, 32'h1122_3344, 4'b1000, 0, 0, -1, resp);
    expect_register(ADDR_NCO_FREQ, 32'h1122_3344);
    axi_write_full(ADDR_NCO_FREQ, 32'hA5A5_A5A5, 4'b0101, 0, 0, -1, resp);
    expect_register(ADDR_NCO_FREQ, 32'h11A5_33A5);
    axi_write_full(ADDR_CANCEL_STEP, 32'hFFFF_FFFF, 4'b1110, 0, 0, -1, resp);
    expect_register(ADDR_CANCEL_STEP, 32'h0);
    axi_write_full(ADDR_CANCEL_STEP, 32'hFFFF_FFFF, 4'b0001, 0, 0, -1, resp);
    expect_register(ADDR_CANCEL_STEP, 32'h1F);
    write_register(ADDR_CANCEL_STEP, 32'h0);
    note("field widths and byte strobes");

    // write the read-only registers
    write_register(ADDR_SNAP_ADDR, 32'h0000_0010);
    write_register(ADDR_ID, 32'h0);
    write_register(ADDR_FREQ_CORR, 32'hFFFF_FFFF);
    write_register(ADDR_SNAP_DATA_LO, 32'hFFFF_FFFF);
    write_register(ADDR_SNAP_DATA_HI, 32'hFFFF_FFFF);
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_FREQ_CORR, 32'h0);
    expect_register(ADDR_SNAP_ADDR, 32'h10);
    expect_register(ADDR_SNAP_CONTROL, 32'h0);
    note("writes to read-only registers are ignored");

    // access the table with an empty lane mask
    set_table(4'h0, 9);
    axi_read_full(ADDR_TABLE_DATA, -1, value, resp);
    if (resp !== SLVERR) fail("a table read with an empty lane mask did not answer SLVERR");
    axi_write_full(ADDR_TABLE_DATA, 32'h0, 4'hF, 0, 0, -1, resp);
    if (resp !== SLVERR) fail("a table write with an empty lane mask did not answer SLVERR");
    expect_register(ADDR_TABLE_ADDR, 9, 32'hFF);
    check_table_range(4'hF, 0, 1);
    note("empty lane mask answers SLVERR");

    // restart the datapath
    restart_stateless();

    // set UNDERFLOW and clear it
    pause_adc(60);
    wait_aligned(16, 2000);
    expect_register(ADDR_STATUS, UNDERFLOW, OVERFLOW | UNDERFLOW);
    write_register(ADDR_STATUS, 32'h0);
    expect_register(ADDR_STATUS, UNDERFLOW, OVERFLOW | UNDERFLOW);
    write_register(ADDR_STATUS, OVERFLOW);
    expect_register(ADDR_STATUS, UNDERFLOW, OVERFLOW | UNDERFLOW);
    axi_write_full(ADDR_STATUS, UNDERFLOW, 4'b0000, 0, 0, -1, resp);
    expect_register(ADDR_STATUS, UNDERFLOW, OVERFLOW | UNDERFLOW);
    axi_write_full(ADDR_STATUS, UNDERFLOW, 4'b0001, 0, 0, -1, resp);
    expect_register(ADDR_STATUS, 32'h0, OVERFLOW | UNDERFLOW);
    note("UNDERFLOW is sticky and clears on a write of 1");

    // access the registers while the core is in reset
    set_table(4'hF, 3);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    core_cycles(8);
    check_mode = CHECK_IDLE;
    expect_register(ADDR_STATUS, CORE_RESET, CORE_RESET);
    axi_read_full(ADDR_TABLE_DATA, -1, value, resp);
    if (resp !== SLVERR) fail("a table read during a core reset did not answer SLVERR");
    axi_write_full(ADDR_TABLE_DATA, 32'h0, 4'hF, 0, 0, -1, resp);
    if (resp !== SLVERR) fail("a table write during a core reset did not answer SLVERR");
    axi_write_full(ADDR_SNAP_CONTROL, 32'h1, 4'hF, 0, 0, -1, resp);
    if (resp !== SLVERR) fail("a snapshot start during a core reset did not answer SLVERR");
    axi_read_full(ADDR_SNAP_DATA_LO, -1, value, resp);
    if (resp !== SLVERR) fail("a snapshot readout during a core reset did not answer SLVERR");
    expect_register(ADDR_NCO_FREQ, STATELESS_FREQ);
    write_register(ADDR_LOOP_GAIN, 32'h0000_0E0E);
    expect_register(ADDR_LOOP_GAIN, 32'h0000_0E0E);
    expect_register(ADDR_TABLE_ADDR, 3, 32'hFF);
    core_cycles(8);
    search_mode(adc_index + FIRST_OUTPUT);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    cfg_cycles(8);
    expect_register(ADDR_STATUS, 32'h0, CORE_RESET);
    expect_register(ADDR_SNAP_CONTROL, 32'h0);
    check_table_range(4'hF, 0, 1);
    wait_aligned(32, 2000);
    note("core-side accesses answer SLVERR during a core reset, plain registers are served");
    expect_no_fault();
  endtask

  // start the FIFO at four clk_adc phases
  task automatic run_fifo_start();
    real phases [4];
    phases = '{0.0, 0.25, 0.5, 0.75};
    power_on(1);
    adc_rephase = 1'b1;
    adc_phase_target = phases[0];
    wait (!adc_rephase);
    start_stateless();
    for (int index = 0; index < 4; index++) begin
      int valid_cycles;
      if (index > 0) begin
        @(negedge clk_adc);
        rst_adc_n = 1'b0;
        adc_phase_target = phases[index];
        adc_rephase = 1'b1;
        core_cycles(40);
        search_mode(adc_index + FIRST_OUTPUT);
        @(negedge clk_adc);
        rst_adc_n = 1'b1;
        wait_aligned(16, 2000);
      end
      valid_cycles = 0;
      repeat (300) begin
        @(negedge clk_core);
        if (bb_valid === 1'b1) valid_cycles++;
      end
      note($sformatf("clk_adc phase %0.2f: %0d of 300 cycles valid", phases[index], valid_cycles));
      if (valid_cycles != 300) fail("the port does not run at full rate after the FIFO start");
      expect_no_fault();
    end
  endtask

  // run the FIFO faults
  task automatic run_fifo_fault();
    int targets [6];
    int words_written;
    targets = '{3, 7, 9, 12, 14, 5};
    power_on(1);
    start_stateless();

    // pause clk_adc with the write pointer stopped at several places
    foreach (targets[index]) begin
      do begin
        @(negedge clk_adc);
        words_written = adc_index - first_word;
      end while (words_written % 16 != targets[index]);
      pause_adc(80);
      wait_aligned(32, 2000);
      note($sformatf("clk_adc paused after %0d words (%0d modulo 16), restart at word %0d",
                     words_written, targets[index], first_word));
      clear_faults(UNDERFLOW);
    end

    // overflow the FIFO with a fast clk_adc
    search_mode(0);
    adc_high_ns = 0.36;
    adc_low_ns = 0.36;
    core_cycles(80);
    adc_high_ns = core_high_ns;
    adc_low_ns = core_low_ns;
    wait_aligned(32, 2000);
    note($sformatf("fast clk_adc: restart at word %0d", first_word));
    clear_faults(OVERFLOW);

    // underflow the FIFO with a slow clk_adc
    search_mode(0);
    adc_high_ns = 0.62;
    adc_low_ns = 0.62;
    core_cycles(80);
    adc_high_ns = core_high_ns;
    adc_low_ns = core_low_ns;
    wait_aligned(32, 2000);
    note($sformatf("slow clk_adc: restart at word %0d", first_word));
    clear_faults(UNDERFLOW);
    wait_compared(200);
  endtask

  // reset the ADC in mid-traffic
  task automatic run_reset_adc();
    logic [31:0] value;
    logic [1:0] resp;
    int reset_index;
    power_on(1);
    start_stateless();
    for (int round = 0; round < 2; round++) begin
      @(negedge clk_adc);
      rst_adc_n = 1'b0;
      reset_index = adc_index;
      repeat (12) @(posedge clk_adc);
      search_mode(reset_index + FIRST_OUTPUT);
      @(negedge clk_adc);
      rst_adc_n = 1'b1;
      @(posedge clk_cfg);
      if (round == 0) begin
        axi_read_full(ADDR_STATUS, -1, value, resp);
        if (resp !== OKAY || (value & (OVERFLOW | UNDERFLOW)) !== 0) begin
          fail($sformatf("STATUS read after the ADC reset answered %b %h", resp, value));
        end
      end else begin
        write_register(ADDR_LOOP_GAIN, 32'h0000_0909);
        expect_register(ADDR_LOOP_GAIN, 32'h0000_0909);
      end
      wait_aligned(32, 2000);
      note($sformatf("ADC reset %0d: restart at word %0d, %0d outputs compared", round, first_word, compared));
      expect_no_fault();
    end
  endtask

  // reset one side after an odd or even number of table accesses
  task automatic table_reset_round(input bit core_side, input bit odd);
    logic [31:0] value;
    int last_entry;

    // make the count of table accesses odd or even
    set_table(4'hF, 20);
    table_write(32'h0BAD_0001);
    if (table_accesses % 2 != (odd ? 1 : 0)) begin
      table_write(32'h0BAD_0002);
    end
    last_entry = table_address - 1;
    note($sformatf("%0d table accesses before the %s reset", table_accesses, core_side ? "core" : "cfg"));

    if (core_side) begin
      @(negedge clk_core);
      rst_core_n = 1'b0;
      core_cycles(8);
      check_mode = CHECK_IDLE;
      core_cycles(8);
      search_mode(adc_index + FIRST_OUTPUT);
      @(negedge clk_core);
      rst_core_n = 1'b1;
    end else begin
      @(negedge clk_cfg);
      rst_cfg_n = 1'b0;
      core_cycles(16);
      check_mode = CHECK_IDLE;
      cfg_cycles(4);
      @(negedge clk_cfg);
      rst_cfg_n = 1'b1;
      table_accesses = 0;
      table_lanes = 4'hF;
      table_address = 0;
      cfg_cycles(4);
      write_register(ADDR_NCO_FREQ, STATELESS_FREQ);
      core_cycles(100);
      set_run(0);
    end
    wait_aligned(32, 2000);

    // check that no entry was written again
    check_table_all_lanes(0, 2);
    check_table_all_lanes(last_entry - 1, 4);
    set_table(4'hF, 20);
    table_write(standard_table[20]);
    table_write(standard_table[21]);
  endtask

  // run the core resets
  task automatic run_reset_core();
    logic [31:0] value;
    logic [1:0] resp;
    int reset_index;
    power_on(32);
    start_stateless();

    // reset the core in mid-traffic, with a core-side read in the first cycle after it
    set_table(4'b0010, 17);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    reset_index = adc_index;
    core_cycles(8);
    check_mode = CHECK_IDLE;
    core_cycles(8);
    search_mode(reset_index + FIRST_OUTPUT);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    @(posedge clk_cfg);
    axi_read_full(ADDR_TABLE_DATA, -1, value, resp);
    if (resp !== OKAY || value !== standard_table[17]) begin
      fail($sformatf("table read in the first cycle after the core reset answered %b %h", resp, value));
    end
    table_address = 18;
    table_accesses++;
    expect_register(ADDR_TABLE_ADDR, 18, 32'hFF);
    wait_aligned(32, 2000);
    expect_no_fault();
    note($sformatf("core reset: restart at word %0d, table read right after it served", first_word));

    // A table read caught by a core reset either completes or answers SLVERR without effect.
    set_table(4'b0001, 5);
    search_mode(adc_index + FIRST_OUTPUT);
    fork
      axi_read_full(ADDR_TABLE_DATA, -1, value, resp);
      begin
        @(posedge clk_cfg);
        while (!(s_axi_arvalid && s_axi_arready === 1'b1)) @(posedge clk_cfg);
        #(DRIVE_NS);
        rst_core_n = 1'b0;
      end
    join
    core_cycles(16);
    check_mode = CHECK_IDLE;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    search_mode(adc_index + FIRST_OUTPUT);
    if (resp === OKAY) begin
      if (value !== standard_table[5]) fail($sformatf("table read beside a core reset returned %h", value));
      table_address = 6;
      table_accesses++;
    end else if (resp !== SLVERR) begin
      fail($sformatf("table read beside a core reset answered %b", resp));
    end
    expect_register(ADDR_TABLE_ADDR, table_address, 32'hFF);
    wait_aligned(32, 2000);
    note($sformatf("table read caught by a core reset answered %s", resp === OKAY ? "OKAY" : "SLVERR"));

    // reset the core during a capture, which must not start again
    write_register(ADDR_SNAP_CONTROL, 32'h1);
    table_reset_round(1'b1, 1'b1);
    expect_register(ADDR_SNAP_CONTROL, 32'h0);
    table_reset_round(1'b1, 1'b0);
    expect_register(ADDR_SNAP_CONTROL, 32'h0);
    expect_no_fault();
    wait_compared(100);
  endtask

  // drive one access and return at its handshake, without waiting for the response
  task automatic send_access(input logic [11:0] addr, input bit write, input logic [31:0] data);
    int waited;
    #(DRIVE_NS);
    if (write) begin
      s_axi_awaddr = addr;
      s_axi_wdata = data;
      s_axi_wstrb = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
    end else begin
      s_axi_araddr = addr;
      s_axi_arvalid = 1'b1;
    end
    waited = 0;
    do begin
      @(posedge clk_cfg);
      waited++;
      if (waited > AXI_TIMEOUT) fail($sformatf("access to %h was never accepted", addr));
    end while (write ? !(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) : s_axi_arready !== 1'b1);
    #(DRIVE_NS);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
  endtask

  // catch an access to the core with a cfg reset, then reset the core with the AXI port idle
  task automatic caught_access_round(input string name, input logic [11:0] addr, input bit write);
    int release_index;

    // Drop rst_cfg_n right after the handshake. The register file launches the access at the
    // next clk_cfg edge and enters reset two edges later, ahead of the answer at five cycles.
    send_access(addr, write, 32'h1);
    rst_cfg_n = 1'b0;
    note($sformatf("cfg reset caught a %s waiting for the core", name));
    cfg_cycles(4);
    cfg_quiet_check = 1'b1;
    core_cycles(16);
    check_mode = CHECK_IDLE;
    cfg_cycles(4);
    @(negedge clk_cfg);
    cfg_quiet_check = 1'b0;
    rst_cfg_n = 1'b1;
    idle_access = name;
    table_accesses = 0;
    table_lanes = 4'hF;
    table_address = 0;

    // reset the core with nothing outstanding
    cfg_cycles(8);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    core_cycles(16);
    @(negedge clk_core);
    release_index = adc_index;
    rst_core_n = 1'b1;
    cfg_cycles(8);
    idle_access = "";
    note("core reset with the AXI port idle: no response");

    // check the registers
    expect_reset_values();
    expect_register(ADDR_SNAP_CONTROL, 32'h0);
    expect_no_fault();

    // restore the stream
    write_register(ADDR_NCO_FREQ, STATELESS_FREQ);
    core_cycles(100);
    set_run(release_index + FIRST_OUTPUT);
    wait_aligned(32, 2000);
    note($sformatf("registers at reset values after the %s, then word %0d onwards matched", name, first_word));
  endtask

  // run the cfg resets
  task automatic run_reset_cfg();
    logic [31:0] value;
    logic [1:0] resp;
    power_on(32);
    start_stateless();

    // reset clk_cfg logic in mid-traffic, with the AXI port quiet
    @(negedge clk_cfg);
    rst_cfg_n = 1'b0;
    cfg_cycles(4);
    cfg_quiet_check = 1'b1;
    core_cycles(16);
    check_mode = CHECK_IDLE;
    cfg_cycles(4);
    @(negedge clk_cfg);
    cfg_quiet_check = 1'b0;
    rst_cfg_n = 1'b1;
    @(posedge clk_cfg);
    axi_read_full(ADDR_NCO_FREQ, -1, value, resp);
    if (resp !== OKAY || value !== 32'h0) begin
      fail($sformatf("NCO_FREQ read in the first cycle after the cfg reset answered %b %h", resp, value));
    end
    table_accesses = 0;
    table_lanes = 4'hF;
    table_address = 0;
    expect_reset_values();
    expect_no_fault();

    // keep bb_valid low until RUN
    core_cycles(200);
    write_register(ADDR_NCO_FREQ, STATELESS_FREQ);
    core_cycles(100);
    set_run(0);
    wait_aligned(32, 2000);
    note($sformatf("cfg reset: bb_valid low until RUN, then word %0d onwards matched", first_word));

    // keep a finished capture through cfg resets
    write_register(ADDR_SNAP_CONTROL, 32'h1);
    wait_full();
    table_reset_round(1'b0, 1'b1);
    expect_register(ADDR_SNAP_CONTROL, 32'h2);
    table_reset_round(1'b0, 1'b0);
    expect_register(ADDR_SNAP_CONTROL, 32'h2);

    // catch core accesses with cfg resets, the readout while the capture is still full
    caught_access_round("SNAP_DATA_LO read", ADDR_SNAP_DATA_LO, 1'b0);
    caught_access_round("TABLE_DATA read", ADDR_TABLE_DATA, 1'b0);
    caught_access_round("SNAP_CONTROL start", ADDR_SNAP_CONTROL, 1'b1);
    expect_no_fault();
    wait_compared(100);
  endtask

  // record the core cycle in which each read response rises
  always @(negedge clk_core) begin
    if (s_axi_rvalid === 1'b1 && !rvalid_seen) begin
      rvalid_rise_cycle = core_cycle;
      rvalid_rises = rvalid_rises + 1;
    end
    rvalid_seen = s_axi_rvalid === 1'b1;
  end

  // load the taps of a stream, one {CANCEL_TAP_Y, CANCEL_TAP_X} pair per word
  task automatic load_taps(input string name);
    foreach (stream_taps[index]) stream_taps[index] = '1;
    $readmemh({cases, "/", name, "_cancel.hex"}, stream_taps);
    if (stream_taps[stream_config[FIELD_WORDS] - 1] === '1) missing_vectors({name, "_cancel.hex"});
  endtask

  // find the stream word whose output the port shows in a core cycle
  function automatic int stream_word_at(input int cycle);
    return cycle - stream_first_cycle + FIRST_OUTPUT;
  endfunction

  function automatic logic [31:0] model_tap(input logic [11:0] addr, input int j);
    logic [63:0] pair;
    pair = stream_taps[j];
    return (addr == ADDR_CANCEL_TAP_Y) ? pair[63:32] : pair[31:0];
  endfunction

  function automatic string tap_name(input logic [11:0] addr);
    return (addr == ADDR_CANCEL_TAP_Y) ? "CANCEL_TAP_Y" : "CANCEL_TAP_X";
  endfunction

  // read a register and give the core cycle in which its RVALID rose
  task automatic timed_read(input logic [11:0] addr, input int r_wait, output logic [31:0] value,
                            output logic [1:0] resp, output int rise_cycle);
    int rises;
    rises = rvalid_rises;
    axi_read_full(addr, r_wait, value, resp);
    wait (rvalid_rises != rises);
    rise_cycle = rvalid_rise_cycle;
  endtask

  // compare a tap read with the model's tap at the edge that loads the read data
  task automatic check_tap(input logic [11:0] addr, input int r_wait);
    logic [31:0] value;
    logic [1:0] resp;
    int rise_cycle;
    int j;
    timed_read(addr, r_wait, value, resp, rise_cycle);
    j = stream_word_at(rise_cycle - TAP_LAG);
    if (resp !== OKAY) fail($sformatf("%s read answered %b", tap_name(addr), resp));
    if (j < 1 || j + 1 >= stream_config[FIELD_WORDS]) fail($sformatf("%s read at word %0d", tap_name(addr), j));
    if (value !== model_tap(addr, j)) begin
      fail($sformatf("%s reads %h, the model's tap at word %0d is %h (one core cycle earlier %h, later %h)",
                     tap_name(addr), value, j, model_tap(addr, j), model_tap(addr, j - 1), model_tap(addr, j + 1)));
    end

    // count the reads that tell the edge from its neighbours
    tap_reads++;
    if (model_tap(addr, j - 1) !== model_tap(addr, j)) tap_early_distinct++;
    if (model_tap(addr, j + 1) !== model_tap(addr, j)) tap_late_distinct++;
  endtask

  // compare a FREQ_CORR read with the model's c at the edge of its clk_cfg copy
  task automatic check_freq_corr_edge();
    logic [31:0] value;
    logic [1:0] resp;
    logic [111:0] expected;
    int rise_cycle;
    int j;
    timed_read(ADDR_FREQ_CORR, -1, value, resp, rise_cycle);
    j = stream_word_at(rise_cycle - FREQ_CORR_LAG);
    expected = stream_expected[j];
    if (resp !== OKAY || value !== expected[111:80]) begin
      fail($sformatf("FREQ_CORR answered %b %h, the model's c at word %0d is %h", resp, value, j, expected[111:80]));
    end
    freq_corr_reads++;
  endtask

  // check that a write to a tap register answers OKAY
  task automatic write_tap(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    logic [1:0] resp;
    axi_write_full(addr, data, strb, 0, 0, -1, resp);
    if (resp !== OKAY) fail($sformatf("write of %h to %s answered %b", data, tap_name(addr), resp));
  endtask

  // start a stream with its core reset taken a number of core cycles after a clk_cfg edge
  task automatic start_stream_at(input string name, input int phase);
    @(posedge clk_cfg);
    core_cycles(phase);
    start_stream(name);
    load_taps(name);
  endtask

  // wait for the first output of a stream
  task automatic wait_stream_started();
    int start;
    start = core_cycle;
    while (!stream_started) begin
      @(posedge clk_core);
      if (core_cycle - start > 2000) fail("the stream did not start");
    end
  endtask

  // serve one access of the mid-traffic mix
  task automatic mixed_access(input int round);
    logic [31:0] value;
    logic [1:0] resp;
    logic [1:0] write_resp;
    case (round % 8)
      0: check_tap(ADDR_CANCEL_TAP_X, round % 3);
      1: check_freq_corr_edge();
      2: check_tap(ADDR_CANCEL_TAP_Y, -1);
      3: expect_register(ADDR_STATUS, 32'h0, OVERFLOW | UNDERFLOW | CORE_RESET);
      4: begin
        write_tap(ADDR_CANCEL_TAP_X, 32'hFFFF_FFFF, 4'hF);
        check_tap(ADDR_CANCEL_TAP_X, -1);
      end
      5: begin
        fork
          axi_write_full(ADDR_SNAP_ADDR, round, 4'hF, 0, 10, -1, write_resp);
          begin
            cfg_cycles(2);
            check_tap(ADDR_CANCEL_TAP_Y, 1);
          end
        join
        if (write_resp !== OKAY) fail("SNAP_ADDR write beside a tap read");
        expect_register(ADDR_SNAP_ADDR, round, 32'h3FF);
      end
      6: begin
        fork
          write_tap(ADDR_CANCEL_TAP_Y, 32'h0, 4'hF);
          check_tap(ADDR_CANCEL_TAP_Y, -1);
        join
      end
      7: begin
        expect_register(ADDR_LOOP_GAIN, stream_config[FIELD_LOOP_GAIN]);
        check_tap(ADDR_CANCEL_TAP_X, -1);
      end
    endcase
  endtask

  // read the taps until the compared part of the stream ends
  task automatic follow_taps(input bit mixed);
    int round;
    wait_stream_started();
    round = 0;
    while (stream_j + 24 < stream_config[FIELD_COMPARE]) begin
      if (mixed) begin
        mixed_access(round);
      end else begin
        check_tap(ADDR_CANCEL_TAP_X, -1);
        check_tap(ADDR_CANCEL_TAP_Y, -1);
      end
      round++;
    end
    wait_stream_done(2000);
    note($sformatf("stream done: %0d outputs compared, %0d tap reads and %0d FREQ_CORR reads matched the model",
                   compared, tap_reads, freq_corr_reads));
  endtask

  // freeze the taps with CANCEL_STEP 0 and find the frozen pair among the model's taps
  task automatic freeze_taps(output logic [31:0] frozen_x, output logic [31:0] frozen_y);
    logic [31:0] value_x;
    logic [31:0] value_y;
    int first_j;
    int last_j;
    bit found;
    write_register(ADDR_CANCEL_STEP, 32'h0);
    first_j = stream_word_at(write_handshake_cycle) - 4;
    last_j = stream_word_at(response_cycle) + 8;
    core_cycles(8);
    read_register(ADDR_CANCEL_TAP_X, frozen_x);
    read_register(ADDR_CANCEL_TAP_Y, frozen_y);
    found = 1'b0;
    for (int j = first_j; j <= last_j; j++) begin
      if (model_tap(ADDR_CANCEL_TAP_X, j) === frozen_x && model_tap(ADDR_CANCEL_TAP_Y, j) === frozen_y) begin
        found = 1'b1;
      end
    end
    if (!found) begin
      fail($sformatf("taps froze at X %h Y %h, not a model pair of words %0d to %0d", frozen_x, frozen_y,
                     first_j, last_j));
    end

    // The model keeps adapting, so a tap that did not freeze would leave the frozen pair.
    if (model_tap(ADDR_CANCEL_TAP_X, last_j + 16) === frozen_x) fail("the model's X tap does not move after the freeze");
    repeat (24) begin
      core_cycles(30);
      read_register(ADDR_CANCEL_TAP_X, value_x);
      read_register(ADDR_CANCEL_TAP_Y, value_y);
      if (value_x !== frozen_x || value_y !== frozen_y) begin
        fail($sformatf("frozen taps X %h Y %h read as X %h Y %h", frozen_x, frozen_y, value_x, value_y));
      end
    end
    note($sformatf("CANCEL_STEP 0 froze the taps at X %h Y %h between words %0d and %0d", frozen_x, frozen_y,
                   first_j, last_j));
  endtask

  // reset clk_core logic alone, then read a tap in the first clk_cfg cycle after the reset
  task automatic reset_core_taps(input logic [11:0] first);
    logic [11:0] other;
    logic [31:0] value;
    logic [1:0] resp;
    other = (first == ADDR_CANCEL_TAP_X) ? ADDR_CANCEL_TAP_Y : ADDR_CANCEL_TAP_X;
    @(negedge clk_core);
    rst_core_n = 1'b0;
    core_cycles(8);
    check_mode = CHECK_IDLE;
    expect_register(ADDR_STATUS, CORE_RESET, CORE_RESET);

    // refuse tap reads and accept tap writes during the reset
    for (int index = 0; index < 2; index++) begin
      logic [11:0] address;
      address = index ? other : first;
      axi_read_full(address, -1, value, resp);
      if (resp !== SLVERR || value !== 32'h0) begin
        fail($sformatf("%s read during a core reset answered %b %h", tap_name(address), resp, value));
      end
      write_tap(address, 32'hA5A5_5A5A, 4'hF);
    end
    expect_register(ADDR_CANCEL_STEP, 32'h0);
    expect_register(ADDR_NCO_FREQ, stream_config[FIELD_NCO_FREQ]);
    core_cycles(8);

    // release the core and read at once
    @(negedge clk_core);
    rst_core_n = 1'b1;
    check_mode = CHECK_IGNORE;
    @(posedge clk_cfg);
    axi_read_full(first, -1, value, resp);
    if (resp !== OKAY || value !== 32'h0) begin
      fail($sformatf("%s read in the first clk_cfg cycle after a core reset answered %b %h", tap_name(first),
                     resp, value));
    end
    axi_read_full(other, -1, value, resp);
    if (resp !== OKAY || value !== 32'h0) fail($sformatf("%s read after a core reset answered %b %h",
                                                         tap_name(other), resp, value));
    note($sformatf("core reset: tap reads refused with SLVERR and data 0, %s served in the first clk_cfg cycle after it",
                   tap_name(first)));
  endtask

  // Start from the stateless stream with all 256 table entries loaded, because the tap stream runs the loop.
  // The checks end on the stateless stream again, so they can open any run that starts that way.
  task automatic check_cancel_taps();
    logic [31:0] frozen_x;
    logic [31:0] frozen_y;

    // read the reset taps with CANCEL_STEP 0 while data flows
    repeat (4) begin
      expect_register(ADDR_CANCEL_TAP_X, 32'h0);
      core_cycles(37);
      expect_register(ADDR_CANCEL_TAP_Y, 32'h0);
    end
    note("taps read 0 with CANCEL_STEP 0 while data flows");
    learn_restart();

    // read the adapting taps, then again with the reset released one core cycle later
    start_stream_at("taps", 0);
    follow_taps(1'b0);
    start_stream_at("taps", 1);
    follow_taps(1'b1);
    note($sformatf("%0d tap reads: %0d differ from the tap one core cycle earlier, %0d from the one after",
                   tap_reads, tap_early_distinct, tap_late_distinct));
    if (tap_early_distinct < TAP_DISTINCT_READS || tap_late_distinct < TAP_DISTINCT_READS) begin
      fail("too few tap reads tell the sampling edge from its neighbours");
    end

    // freeze the taps and write both registers
    freeze_taps(frozen_x, frozen_y);
    write_tap(ADDR_CANCEL_TAP_X, ~frozen_x, 4'hF);
    write_tap(ADDR_CANCEL_TAP_Y, ~frozen_y, 4'hF);
    write_tap(ADDR_CANCEL_TAP_X, 32'h0000_0001, 4'b0001);
    expect_register(ADDR_CANCEL_TAP_X, frozen_x);
    expect_register(ADDR_CANCEL_TAP_Y, frozen_y);
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_CONTROL, stream_config[FIELD_CONTROL]);
    expect_register(ADDR_NCO_FREQ, stream_config[FIELD_NCO_FREQ]);
    expect_register(ADDR_LOOP_GAIN, stream_config[FIELD_LOOP_GAIN]);
    expect_register(ADDR_CANCEL_STEP, 32'h0);
    expect_register(ADDR_TABLE_LANES, 32'hF);
    note("writes to the tap registers answer OKAY and change nothing");

    // reset clk_core logic alone twice, reading each tap first after one of the resets
    reset_core_taps(ADDR_CANCEL_TAP_X);
    reset_core_taps(ADDR_CANCEL_TAP_Y);
    core_cycles(200);
    expect_register(ADDR_CANCEL_TAP_X, 32'h0);
    expect_register(ADDR_CANCEL_TAP_Y, 32'h0);
    expect_no_fault();
    note("taps read 0 from the first clk_cfg cycle after a core reset, and stay 0 with CANCEL_STEP 0");

    // return to the stateless stream for whatever follows
    restart_stateless();
  endtask

  // run the canceller tap registers
  task automatic run_cancel_taps();
    power_on(256);
    start_stateless();
    check_cancel_taps();
  endtask

  // step a 32-bit xorshift sequence
  function automatic int unsigned next_random(input int unsigned value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // quantize an IF value to an ADC code
  function automatic logic [7:0] adc_code(input real value);
    int code;
    code = $rtoi($floor(IMAGE_AMPLITUDE * value + 0.5));
    if (code > 127) code = 127;
    if (code < -128) code = -128;
    return 8'(code);
  endfunction

  // The IF is a quarter of the sample rate, so the four samples of a word carry Re, -Im, -Re and Im
  // of the envelope.
  task automatic make_image_words();
    int unsigned state;
    real symbol_re [2];
    real symbol_im [2];
    real envelope_re;
    real envelope_im;
    logic [31:0] half [2];
    state = IMAGE_SEED;
    for (int word = 0; word < IMAGE_WORDS; word++) begin
      // draw a QPSK symbol for each polarization
      if (word % SYMBOL_WORDS == 0) begin
        for (int pol = 0; pol < 2; pol++) begin
          state = next_random(state);
          symbol_re[pol] = state[7] ? HALF_ROOT : -HALF_ROOT;
          symbol_im[pol] = state[19] ? HALF_ROOT : -HALF_ROOT;
        end
      end

      // add the conjugate image to X only
      for (int pol = 0; pol < 2; pol++) begin
        envelope_re = symbol_re[pol];
        envelope_im = symbol_im[pol];
        if (pol == 0) begin
          envelope_re += IMAGE_RE * symbol_re[0] + IMAGE_IM * symbol_im[0];
          envelope_im += IMAGE_IM * symbol_re[0] - IMAGE_RE * symbol_im[0];
        end
        half[pol] = {adc_code(envelope_im), adc_code(-envelope_re), adc_code(-envelope_im), adc_code(envelope_re)};
      end
      image_words[word] = {half[1], half[0]};
    end
  endtask

  // bb_valid is the canceller's output flag itself, so the update cycles are the odd core cycles
  // counted from the one in which bb_valid rises. clk_cfg is high mid-cycle exactly in the core
  // cycles that begin at a clk_cfg edge.
  always @(negedge clk_core) begin
    if (bb_valid === 1'b1 && !bb_valid_seen) begin
      bb_valid_rises++;
      rise_on_cfg_edge = clk_cfg;
    end
    if (bb_valid_seen && bb_valid !== 1'b1) bb_valid_falls++;
    bb_valid_seen = bb_valid === 1'b1;
  end

  // name the parity of the update cycles
  function automatic string parity_text(input bit updates_on_edge);
    return updates_on_edge ? "updates on clk_cfg edges" : "updates between clk_cfg edges";
  endfunction

  // print a tap as its two parts
  function automatic string tap_text(input logic [31:0] value);
    return $sformatf("(%0d, %0d)", $signed(value[31:16]), $signed(value[15:0]));
  endfunction

  // read tap 0 of both cancellers
  task automatic read_taps(output logic [31:0] tap_x, output logic [31:0] tap_y);
    read_register(ADDR_CANCEL_TAP_X, tap_x);
    read_register(ADDR_CANCEL_TAP_Y, tap_y);
  endtask

  // At STEP 24 an update subtracts e_k >> 24, which is 0 or -1 because e_k has 21 bits, so an
  // accumulator rises by 0 or 1 per update. Fewer than 4,096 updates fit between two reads here, so
  // bits 27:12 rise by 0 or 1 and never fall, whether or not a freeze falls between the reads.
  task automatic expect_step_rise(input string label, input logic [11:0] addr, input logic [31:0] earlier,
                                  input logic [31:0] later);
    int rise_re;
    int rise_im;
    rise_re = int'($signed(later[31:16])) - int'($signed(earlier[31:16]));
    rise_im = int'($signed(later[15:0])) - int'($signed(earlier[15:0]));
    if (rise_re < 0 || rise_re > 1 || rise_im < 0 || rise_im > 1) begin
      fail($sformatf("%s: %s moved from %s to %s, each part may only rise by 0 or 1", label, tap_name(addr),
                     tap_text(earlier), tap_text(later)));
    end
  endtask

  // restart the FIFO with RUN at 1, wait for bb_valid to fall and rise once, and give the parity
  task automatic pulse_adc_reset(input int hold, output bit updates_on_edge);
    int rises;
    int falls;
    int start;
    rises = bb_valid_rises;
    falls = bb_valid_falls;
    @(negedge clk_adc);
    rst_adc_n = 1'b0;
    repeat (hold) @(posedge clk_adc);
    @(negedge clk_adc);
    rst_adc_n = 1'b1;
    start = core_cycle;
    while (bb_valid_rises == rises) begin
      @(negedge clk_core);
      if (core_cycle - start > 400) begin
        fail($sformatf("bb_valid did not return after an ADC reset of %0d cycles", hold));
      end
    end
    if (bb_valid_falls != falls + 1 || bb_valid_rises != rises + 1) begin
      fail($sformatf("bb_valid fell %0d and rose %0d times over an ADC reset, expected once each",
                     bb_valid_falls - falls, bb_valid_rises - rises));
    end
    updates_on_edge = !rise_on_cfg_edge;
  endtask

  // check that bb_valid has stayed high since the FIFO restart, so the parity still holds
  task automatic expect_unbroken(input string label, input int rises, input int falls);
    if (bb_valid_rises != rises || bb_valid_falls != falls || bb_valid !== 1'b1) begin
      fail($sformatf("%s: bb_valid fell %0d times after the FIFO restart", label, bb_valid_falls - falls));
    end
  endtask

  // let tap 0 adapt at STEP 24 until both taps have moved
  task automatic wait_adapted();
    logic [31:0] first_x;
    logic [31:0] first_y;
    logic [31:0] last_x;
    logic [31:0] last_y;
    logic [31:0] tap_x;
    logic [31:0] tap_y;
    int start;
    read_taps(first_x, first_y);
    last_x = first_x;
    last_y = first_y;
    start = core_cycle;
    while (last_x === first_x || last_y === first_y) begin
      if (core_cycle - start > ADAPT_LIMIT) begin
        fail($sformatf("tap 0 did not move in %0d cycles at STEP 24: X %s, Y %s", ADAPT_LIMIT, tap_text(last_x),
                       tap_text(last_y)));
      end
      core_cycles(ADAPT_POLL);
      read_taps(tap_x, tap_y);
      expect_step_rise("adapting", ADDR_CANCEL_TAP_X, last_x, tap_x);
      expect_step_rise("adapting", ADDR_CANCEL_TAP_Y, last_y, tap_y);
      if (tap_x !== last_x || tap_y !== last_y) begin
        note($sformatf("adapting at STEP 24: X %s, Y %s", tap_text(tap_x), tap_text(tap_y)));
      end
      last_x = tap_x;
      last_y = tap_y;
    end
    note($sformatf("tap 0 moved in %0d cycles at STEP 24: X %s to %s, Y %s to %s", core_cycle - start,
                   tap_text(first_x), tap_text(last_x), tap_text(first_y), tap_text(last_y)));
  endtask

  // freeze the taps with a CANCEL_STEP write
  task automatic freeze_by_write(input int round, output bit updates_on_edge);
    logic [31:0] before_x;
    logic [31:0] before_y;
    logic [31:0] after_x;
    logic [31:0] after_y;
    logic [31:0] held_x;
    logic [31:0] held_y;
    int hold;
    int rises;
    int falls;
    string label;
    hold = 8 + round % 13;
    label = $sformatf("STEP write %0d", round);
    pulse_adc_reset(hold, updates_on_edge);
    rises = bb_valid_rises;
    falls = bb_valid_falls;
    core_cycles(30 + (round * 13) % 31);

    // read, write CANCEL_STEP 0 and read again
    read_taps(before_x, before_y);
    write_register(ADDR_CANCEL_STEP, 32'h0);
    core_cycles(10);
    read_taps(after_x, after_y);
    expect_unbroken(label, rises, falls);
    expect_step_rise(label, ADDR_CANCEL_TAP_X, before_x, after_x);
    expect_step_rise(label, ADDR_CANCEL_TAP_Y, before_y, after_y);

    // hold exactly while STEP is 0
    core_cycles(FROZEN_WAIT);
    read_taps(held_x, held_y);
    if (held_x !== after_x || held_y !== after_y) begin
      fail($sformatf("%s: taps at STEP 0 moved from X %s Y %s to X %s Y %s", label, tap_text(after_x),
                     tap_text(after_y), tap_text(held_x), tap_text(held_y)));
    end
    note($sformatf("%s, ADC reset %0d cycles, %s: X %s to %s, Y %s to %s", label, hold,
                   parity_text(updates_on_edge), tap_text(before_x), tap_text(after_x), tap_text(before_y),
                   tap_text(after_y)));
    write_register(ADDR_CANCEL_STEP, FREEZE_STEP);
  endtask

  // freeze the taps with a cfg reset, which drops STEP and RUN in the same core cycle
  task automatic freeze_by_cfg_reset(input int round, output bit updates_on_edge);
    logic [31:0] before_x;
    logic [31:0] before_y;
    logic [31:0] after_x;
    logic [31:0] after_y;
    int hold;
    int reset_cycles;
    int rises;
    int falls;
    string label;
    hold = 20 - round % 13;
    reset_cycles = 8 + (round * 5) % 13;
    label = $sformatf("cfg reset %0d", round);
    pulse_adc_reset(hold, updates_on_edge);
    rises = bb_valid_rises;
    falls = bb_valid_falls;
    core_cycles(30 + (round * 17) % 31);

    // read, pulse rst_cfg_n and read again
    read_taps(before_x, before_y);
    @(negedge clk_cfg);
    expect_unbroken(label, rises, falls);
    rst_cfg_n = 1'b0;
    cfg_cycles(reset_cycles);
    check_mode = CHECK_IDLE;
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    @(posedge clk_cfg);
    read_taps(after_x, after_y);
    if (bb_valid_falls != falls + 1 || bb_valid_rises != rises) begin
      fail($sformatf("%s: bb_valid fell %0d and rose %0d times over the reset, expected one fall", label,
                     bb_valid_falls - falls, bb_valid_rises - rises));
    end
    expect_step_rise(label, ADDR_CANCEL_TAP_X, before_x, after_x);
    expect_step_rise(label, ADDR_CANCEL_TAP_Y, before_y, after_y);
    expect_register(ADDR_CONTROL, 32'h0);
    expect_register(ADDR_CANCEL_STEP, 32'h0);
    note($sformatf("%s, ADC reset %0d cycles, cfg reset %0d cycles, %s: X %s to %s, Y %s to %s", label, hold,
                   reset_cycles, parity_text(updates_on_edge), tap_text(before_x), tap_text(after_x),
                   tap_text(before_y), tap_text(after_y)));

    // restore the configuration, RUN last
    write_register(ADDR_NCO_FREQ, STATELESS_FREQ);
    write_register(ADDR_LOOP_GAIN, LOOP_GAIN_RESET);
    write_register(ADDR_CANCEL_STEP, FREEZE_STEP);
    check_mode = CHECK_IGNORE;
    write_register(ADDR_CONTROL, RUN);
  endtask

  // check that the rounds put the update cycles on both parities
  task automatic report_parities(input string name, input int on_edge);
    note($sformatf("%s: %0d rounds with the updates on clk_cfg edges, %0d between them", name, on_edge,
                   FREEZE_ROUNDS - on_edge));
    if (on_edge == 0 || on_edge == FREEZE_ROUNDS) begin
      fail($sformatf("%s did not put the update cycles on both parities of clk_cfg", name));
    end
  endtask

  // return every domain to its power-up reset
  task automatic reset_all_domains();
    check_mode = CHECK_IGNORE;
    @(negedge clk_cfg);
    rst_adc_n = 1'b0;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    cfg_cycles(8);
    note("all domains in reset");
  endtask

  // Run the tap freezes by CANCEL_STEP writes and by cfg resets. Call it straight after power_on,
  // because it starts the ADC.
  task automatic check_freeze();
    int on_edge;
    bit updates_on_edge;
    int start;
    make_image_words();

    // start QPSK with an image in X, the loop off and STEP 24
    write_register(ADDR_NCO_FREQ, STATELESS_FREQ);
    write_register(ADDR_LOOP_GAIN, LOOP_GAIN_RESET);
    write_register(ADDR_CANCEL_STEP, FREEZE_STEP);
    check_mode = CHECK_IGNORE;
    write_register(ADDR_CONTROL, RUN);
    source = SOURCE_IMAGE;
    @(negedge clk_adc);
    rst_adc_n = 1'b1;
    note("ADC out of reset, QPSK with an image in X");
    start = core_cycle;
    while (bb_valid !== 1'b1) begin
      @(negedge clk_core);
      if (core_cycle - start > 2000) fail("bb_valid did not rise after the ADC reset");
    end
    wait_adapted();

    // freeze by CANCEL_STEP writes
    on_edge = 0;
    for (int round = 0; round < FREEZE_ROUNDS; round++) begin
      freeze_by_write(round, updates_on_edge);
      on_edge += updates_on_edge;
    end
    report_parities("STEP writes", on_edge);

    // freeze by cfg resets
    on_edge = 0;
    for (int round = 0; round < FREEZE_ROUNDS; round++) begin
      freeze_by_cfg_reset(round, updates_on_edge);
      on_edge += updates_on_edge;
    end
    report_parities("cfg resets", on_edge);
    expect_no_fault();
  endtask

  // run the tap freezes alone
  task automatic run_freeze();
    power_on(256);
    check_freeze();
  endtask

  // stop a run that hangs
  initial begin
    wait (period_ns > 0.0);
    #(WATCHDOG_CYCLES * period_ns);
    fail("watchdog");
  end

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("level=%s", level)) level = "low";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    if (!$value$plusargs("adc_phase=%f", adc_phase)) adc_phase = 0.37;
    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases";
    core_high_ns = $floor(period_ns * 500.0) / 1000.0;
    core_low_ns = period_ns - core_high_ns;
    adc_high_ns = core_high_ns;
    adc_low_ns = core_low_ns;
    $display("[%s] clk_core %0.3f ns, clk_cfg %0.3f ns, clk_adc phase %0.2f", test, period_ns, 2.0 * period_ns,
             adc_phase);

    foreach (standard_table[index]) standard_table[index] = '1;
    foreach (stateless_words[index]) begin
      stateless_words[index] = '1;
      stateless_expected[index] = '1;
    end
    foreach (phased_words[index]) phased_words[index] = '1;
    foreach (phased_expected[index]) phased_expected[index] = '1;
    $readmemh({cases, "/table.hex"}, standard_table);
    $readmemh({cases, "/stateless_words.hex"}, stateless_words);
    $readmemh({cases, "/stateless_expected.hex"}, stateless_expected);
    $readmemh({cases, "/phased_words.hex"}, phased_words);
    $readmemh({cases, "/phased_expected.hex"}, phased_expected);
    if (standard_table[255] === '1) missing_vectors("table.hex");
    if (stateless_words[STATELESS_WORDS - 1] === '1) missing_vectors("stateless_words.hex");
    if (stateless_expected[STATELESS_WORDS - 1] === '1) missing_vectors("stateless_expected.hex");
    if (phased_words[PHASED_WORDS - 1] === '1) missing_vectors("phased_words.hex");
    if (phased_expected[PHASED_RESIDUES * PHASED_WORDS - 1] === '1) missing_vectors("phased_expected.hex");
    for (int lane = 0; lane < 4; lane++) begin
      for (int entry = 0; entry < 256; entry++) begin
        table_shadow[lane][entry] = 'x;
      end
    end

    fork
      run_core_clock();
      run_adc_clock();
    join_none

    case (test)
      "workload": run_workload();
      "stepped_if": begin
        if (level == "low") run_step("stepped_if_low", "latency0", 1'b1);
        else if (level == "high") run_step("stepped_if_high", "latency1", 1'b0);
        else fail($sformatf("unknown level %s", level));
      end
      "tables": run_tables();
      "snapshot": run_snapshot();
      "axi": run_axi();
      "fifo_start": run_fifo_start();
      "fifo_fault": run_fifo_fault();
      "reset_adc": run_reset_adc();
      "reset_core": run_reset_core();
      "reset_cfg": run_reset_cfg();
      "cancel_taps": run_cancel_taps();
      "directed": run_directed();
      "freeze": run_freeze();
      default: fail($sformatf("unknown test %s", test));
    endcase

    note($sformatf("%0d outputs compared, %0d in access windows, %0d ignored", compared, masked, ignored));
    $display("BENCH PASS");
    $finish;
  end

endmodule
