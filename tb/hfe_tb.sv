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

  // name the monitor modes
  localparam int CHECK_IGNORE = 0;
  localparam int CHECK_IDLE = 1;
  localparam int CHECK_SEARCH = 2;
  localparam int CHECK_STREAM = 3;

  // name the stimulus sources
  localparam int SOURCE_STATELESS = 0;
  localparam int SOURCE_PHASED = 1;
  localparam int SOURCE_STREAM = 2;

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

  // keep the run settings
  string test;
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
  int    write_handshake_cycle = 0;
  int    response_cycle = 0;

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
      while (s_axi_bvalid === 1'b1 && !s_axi_bready) @(posedge clk_cfg);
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

  // access the tables through the indirect registers
  // find the lane that a read returns
  function automatic int lowest_lane(input logic [3:0] lanes);
    for (int lane = 0; lane < 4; lane++) begin
      if (lanes[lane]) return lane;
    end
    return -1;
  endfunction

  task automatic set_table(input logic [3:0] lanes, input int address);
    write_register(ADDR_TABLE_LANES, {28'h0, lanes});
    write_register(ADDR_TABLE_ADDR, address);
    table_lanes = lanes;
    table_address = address;
  endtask

  // write or check one entry, masking the output window in the phased stream
  task automatic table_write(input logic [31:0] data, input int gap = 0);
    logic [1:0] resp;
    int mask_start;
    if (gap > 0) cfg_cycles(gap);
    mask_start = core_cycle;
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
    fail($sformatf("tests/cases/%s is missing or short; run tests/gen_cases.py", name));
  endtask

  // load the vectors of a stream
  task automatic load_stream(input string name);
    foreach (stream_words[index]) begin
      stream_words[index] = '1;
      stream_expected[index] = '1;
      stream_open[index] = '1;
    end
    foreach (stream_config[index]) stream_config[index] = '1;
    $readmemh({"tests/cases/", name, "_config.hex"}, stream_config);
    if (stream_config[FIELD_LATENCY] === '1 || stream_config[FIELD_WORDS] > STREAM_WORDS ||
        stream_config[FIELD_COMPARE] > stream_config[FIELD_WORDS]) begin
      missing_vectors({name, "_config.hex"});
    end
    $readmemh({"tests/cases/", name, "_words.hex"}, stream_words);
    if (stream_words[stream_config[FIELD_WORDS] - 1] === '1) missing_vectors({name, "_words.hex"});
    $readmemh({"tests/cases/", name, "_expected.hex"}, stream_expected);
    if (stream_expected[stream_config[FIELD_COMPARE] - 1] === '1) missing_vectors({name, "_expected.hex"});
    if (stream_config[FIELD_LATENCY] != 0) begin
      $readmemh({"tests/cases/", name, "_open.hex"}, stream_open);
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
    search_mode(0);
    write_register(ADDR_CONTROL, RUN);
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
    search_mode(reset_index + FIRST_OUTPUT);
    write_register(ADDR_CONTROL, RUN);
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
    unmapped = '{12'h01C, 12'h02C, 12'h040, 12'h800, 12'hFFC, 12'h00A, 12'h005};
    foreach (unmapped[index]) begin
      logic [11:0] address;
      address = unmapped[index];
      axi_read_full(address, -1, value, resp);
      if (resp !== SLVERR || value !== 32'h0) fail($sformatf("read of unmapped %h answered %b %h", address, resp, value));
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
    if (value !== 32'h2AA || resp !== OKAY) fail($sformatf("a read beside a waiting write returned %b %h", resp, value));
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
      search_mode(0);
      write_register(ADDR_CONTROL, RUN);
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
    search_mode(0);
    write_register(ADDR_CONTROL, RUN);
    wait_aligned(32, 2000);
    note($sformatf("cfg reset: bb_valid low until RUN, then word %0d onwards matched", first_word));

    // keep a finished capture through cfg resets
    write_register(ADDR_SNAP_CONTROL, 32'h1);
    wait_full();
    table_reset_round(1'b0, 1'b1);
    expect_register(ADDR_SNAP_CONTROL, 32'h2);
    table_reset_round(1'b0, 1'b0);
    expect_register(ADDR_SNAP_CONTROL, 32'h2);
    expect_no_fault();
    wait_compared(100);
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
    $readmemh("tests/cases/table.hex", standard_table);
    $readmemh("tests/cases/stateless_words.hex", stateless_words);
    $readmemh("tests/cases/stateless_expected.hex", stateless_expected);
    $readmemh("tests/cases/phased_words.hex", phased_words);
    $readmemh("tests/cases/phased_expected.hex", phased_expected);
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
      default: fail($sformatf("unknown test %s", test));
    endcase

    note($sformatf("%0d outputs compared, %0d in access windows, %0d ignored", compared, masked, ignored));
    $display("BENCH PASS");
    $finish;
  end

endmodule
