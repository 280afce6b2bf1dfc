// Host register file

module hfe_regs (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // request from the AXI slave
  input  logic        req_valid,
  input  logic        req_write,
  input  logic [11:0] req_addr,
  input  logic [31:0] req_wdata,
  input  logic [3:0]  req_wstrb,
  output logic        rsp_valid,
  output logic [31:0] rsp_rdata,
  output logic        rsp_error,

  // configuration
  output logic        run,
  output logic        loop_enable,
  output logic [31:0] nco_freq,
  output logic [4:0]  kp_shift,
  output logic [4:0]  ki_shift,
  output logic [4:0]  step_shift,

  // table access
  output logic        table_toggle,
  output logic        table_write,
  output logic [3:0]  table_lane_mask,
  output logic [7:0]  table_addr,
  output logic [31:0] table_wdata,
  input  logic        table_done_toggle,
  input  logic [31:0] table_rdata,

  // snapshot access
  output logic        snap_start_toggle,
  output logic        snap_read_toggle,
  output logic [9:0]  snap_addr,
  input  logic        snap_done_toggle,
  input  logic [63:0] snap_rdata,
  input  logic        snap_busy,
  input  logic        snap_full,

  // core status
  input  logic        core_in_reset,
  input  logic        core_ready,
  input  logic [31:0] freq_corr,
  input  logic [31:0] cancel_tap_x,
  input  logic [31:0] cancel_tap_y,
  input  logic        overflow_toggle,
  input  logic        underflow_toggle
);

  // name the register offsets
  localparam logic [11:0] ID_OFFSET = 12'h000;
  localparam logic [11:0] CONTROL_OFFSET = 12'h004;
  localparam logic [11:0] NCO_FREQ_OFFSET = 12'h008;
  localparam logic [11:0] LOOP_GAIN_OFFSET = 12'h00C;
  localparam logic [11:0] CANCEL_STEP_OFFSET = 12'h010;
  localparam logic [11:0] STATUS_OFFSET = 12'h014;
  localparam logic [11:0] FREQ_CORR_OFFSET = 12'h018;
  localparam logic [11:0] TABLE_LANES_OFFSET = 12'h020;
  localparam logic [11:0] TABLE_ADDR_OFFSET = 12'h024;
  localparam logic [11:0] TABLE_DATA_OFFSET = 12'h028;
  localparam logic [11:0] SNAP_CONTROL_OFFSET = 12'h030;
  localparam logic [11:0] SNAP_ADDR_OFFSET = 12'h034;
  localparam logic [11:0] SNAP_DATA_LO_OFFSET = 12'h038;
  localparam logic [11:0] SNAP_DATA_HI_OFFSET = 12'h03C;
  localparam logic [11:0] CANCEL_TAP_X_OFFSET = 12'h040;
  localparam logic [11:0] CANCEL_TAP_Y_OFFSET = 12'h044;

  localparam logic [31:0] ID_VALUE = 32'h4846_4531;

  // decode the address
  logic is_id;
  logic is_control;
  logic is_nco_freq;
  logic is_loop_gain;
  logic is_cancel_step;
  logic is_status;
  logic is_freq_corr;
  logic is_table_lanes;
  logic is_table_addr;
  logic is_table_data;
  logic is_snap_control;
  logic is_snap_addr;
  logic is_snap_data_lo;
  logic is_snap_data_hi;
  logic is_cancel_tap_x;
  logic is_cancel_tap_y;
  logic is_mapped;

  assign is_id = req_addr == ID_OFFSET;
  assign is_control = req_addr == CONTROL_OFFSET;
  assign is_nco_freq = req_addr == NCO_FREQ_OFFSET;
  assign is_loop_gain = req_addr == LOOP_GAIN_OFFSET;
  assign is_cancel_step = req_addr == CANCEL_STEP_OFFSET;
  assign is_status = req_addr == STATUS_OFFSET;
  assign is_freq_corr = req_addr == FREQ_CORR_OFFSET;
  assign is_table_lanes = req_addr == TABLE_LANES_OFFSET;
  assign is_table_addr = req_addr == TABLE_ADDR_OFFSET;
  assign is_table_data = req_addr == TABLE_DATA_OFFSET;
  assign is_snap_control = req_addr == SNAP_CONTROL_OFFSET;
  assign is_snap_addr = req_addr == SNAP_ADDR_OFFSET;
  assign is_snap_data_lo = req_addr == SNAP_DATA_LO_OFFSET;
  assign is_snap_data_hi = req_addr == SNAP_DATA_HI_OFFSET;
  assign is_cancel_tap_x = req_addr == CANCEL_TAP_X_OFFSET;
  assign is_cancel_tap_y = req_addr == CANCEL_TAP_Y_OFFSET;

  assign is_mapped = is_id | is_control | is_nco_freq | is_loop_gain | is_cancel_step
                   | is_status | is_freq_corr | is_table_lanes | is_table_addr
                   | is_table_data | is_snap_control | is_snap_addr | is_snap_data_lo
                   | is_snap_data_hi | is_cancel_tap_x | is_cancel_tap_y;

  // classify the request
  logic write;
  logic read;
  logic table_access;
  logic start_access;
  logic fetch_access;
  logic tap_access;
  logic refuse;
  logic launch_table;
  logic launch_start;
  logic launch_fetch;
  logic launch;

  assign write = req_valid & req_write;
  assign read = req_valid & ~req_write;
  assign table_access = req_valid & is_table_data;
  assign start_access = write & is_snap_control;
  assign fetch_access = read & is_snap_data_lo;
  assign tap_access = read & (is_cancel_tap_x | is_cancel_tap_y);

  assign refuse = ~is_mapped
                | ((table_access | start_access | fetch_access | tap_access) & ~core_ready)
                | (table_access & (table_lane_mask == 4'h0))
                | (fetch_access & snap_busy);

  assign launch_table = table_access & ~refuse;
  assign launch_start = start_access & ~refuse & req_wdata[0];
  assign launch_fetch = fetch_access & ~refuse;
  assign launch = launch_table | launch_start | launch_fetch;

  // gate the plain registers
  logic gate_enable;
  logic register_clock;

  assign gate_enable = write | reset;

  hfe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (register_clock)
  );

  // The gate opens only for a write or in reset, so these decodes need no write qualifier.
  always_ff @(posedge register_clock) begin
    if (reset) begin
      run <= 1'b0;
      loop_enable <= 1'b0;
      nco_freq <= '0;
      kp_shift <= 5'h1F;
      ki_shift <= 5'h1F;
      step_shift <= '0;
      table_lane_mask <= 4'hF;
    end
    else begin
      if (is_control & req_wstrb[0]) begin
        run <= req_wdata[0];
        loop_enable <= req_wdata[1];
      end
      for (int b = 0; b < 4; b++) begin
        if (is_nco_freq & req_wstrb[b]) begin
          nco_freq[8*b +: 8] <= req_wdata[8*b +: 8];
        end
      end
      if (is_loop_gain & req_wstrb[0]) begin
        kp_shift <= req_wdata[4:0];
      end
      if (is_loop_gain & req_wstrb[1]) begin
        ki_shift <= req_wdata[12:8];
      end
      if (is_cancel_step & req_wstrb[0]) begin
        step_shift <= req_wdata[4:0];
      end
      if (is_table_lanes & req_wstrb[0]) begin
        table_lane_mask <= req_wdata[3:0];
      end
    end
  end

  // latch the table word
  always_ff @(posedge register_clock) begin
    if (is_table_data) begin
      table_wdata <= req_wdata;
    end
  end

  // read the plain registers
  logic        overflow;
  logic        underflow;
  logic [31:0] snap_high;
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    case (req_addr)
      ID_OFFSET: read_data = ID_VALUE;
      CONTROL_OFFSET: read_data[1:0] = {loop_enable, run};
      NCO_FREQ_OFFSET: read_data = nco_freq;
      LOOP_GAIN_OFFSET: read_data = {19'd0, ki_shift, 3'd0, kp_shift};
      CANCEL_STEP_OFFSET: read_data[4:0] = step_shift;
      STATUS_OFFSET: read_data[4:0] = {core_in_reset, snap_full, snap_busy, underflow, overflow};
      FREQ_CORR_OFFSET: read_data = freq_corr;
      TABLE_LANES_OFFSET: read_data[3:0] = table_lane_mask;
      TABLE_ADDR_OFFSET: read_data[7:0] = table_addr;
      SNAP_CONTROL_OFFSET: read_data[1:0] = {snap_full, snap_busy};
      SNAP_ADDR_OFFSET: read_data[9:0] = snap_addr;
      SNAP_DATA_HI_OFFSET: read_data = snap_high;
      CANCEL_TAP_X_OFFSET: read_data = cancel_tap_x;
      CANCEL_TAP_Y_OFFSET: read_data = cancel_tap_y;
      default: read_data = '0;
    endcase
  end

  // detect toggles from the core
  logic table_done_seen;
  logic snap_done_seen;
  logic overflow_sync;
  logic overflow_seen;
  logic underflow_seen;
  logic table_done;
  logic snap_done;
  logic overflow_event;
  logic underflow_event;

  hfe_sync #(
    .WIDTH (1)
  ) u_overflow_sync (
    .clk (clk),
    .d   (overflow_toggle),
    .q   (overflow_sync)
  );

  // Copy the toggles in every cycle, reset included, so that a change that arrives while
  // no access waits for it, or during reset, is absorbed.
  always_ff @(posedge clk) begin
    table_done_seen <= table_done_toggle;
    snap_done_seen <= snap_done_toggle;
    overflow_seen <= overflow_sync;
    underflow_seen <= underflow_toggle;
  end

  assign table_done = table_done_toggle ^ table_done_seen;
  assign snap_done = snap_done_toggle ^ snap_done_seen;
  assign overflow_event = overflow_sync ^ overflow_seen;

  // The FIFO's underflow toggle may return to its reset value with the core, so changes
  // are ignored while the core is in reset.
  assign underflow_event = (underflow_toggle ^ underflow_seen) & ~core_in_reset;

  // wait for the core
  logic table_wait;
  logic start_wait;
  logic fetch_wait;
  logic waiting;
  logic abort;
  logic table_finish;
  logic start_finish;
  logic fetch_finish;
  logic finish;

  assign waiting = table_wait | start_wait | fetch_wait;
  assign abort = waiting & core_in_reset;
  assign table_finish = table_wait & ~core_in_reset & table_done;
  assign start_finish = start_wait & ~core_in_reset & snap_done;
  assign fetch_finish = fetch_wait & ~core_in_reset & snap_done;
  assign finish = table_finish | start_finish | fetch_finish;

  // toggle the requests
  always_ff @(posedge clk) begin
    if (reset) begin
      table_wait <= 1'b0;
      start_wait <= 1'b0;
      fetch_wait <= 1'b0;
      table_toggle <= 1'b0;
      snap_start_toggle <= 1'b0;
      snap_read_toggle <= 1'b0;
    end
    else begin
      if (launch_table) begin
        table_wait <= 1'b1;
        table_toggle <= ~table_toggle;
      end
      else if (abort | table_finish) begin
        table_wait <= 1'b0;
      end
      if (launch_start) begin
        start_wait <= 1'b1;
        snap_start_toggle <= ~snap_start_toggle;
      end
      else if (abort | start_finish) begin
        start_wait <= 1'b0;
      end
      if (launch_fetch) begin
        fetch_wait <= 1'b1;
        snap_read_toggle <= ~snap_read_toggle;
      end
      else if (abort | fetch_finish) begin
        fetch_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (launch_table) begin
      table_write <= req_write;
    end
  end

  // return the response
  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid <= 1'b0;
    end
    else begin
      rsp_valid <= (req_valid & ~launch) | abort | finish;
    end
  end

  // The error bit is reset because it drives BRESP and RRESP directly.
  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_error <= 1'b0;
    end
    else if (finish) begin
      rsp_error <= 1'b0;
    end
    else if (abort) begin
      rsp_error <= 1'b1;
    end
    else if (req_valid) begin
      rsp_error <= refuse;
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid) begin
      rsp_rdata <= refuse ? '0 : read_data;
    end
    if (abort) begin
      rsp_rdata <= '0;
    end
    if (finish) begin
      rsp_rdata <= table_wait ? table_rdata : snap_rdata[31:0];
    end
  end

  // hold the sticky FIFO faults
  logic clear_faults;

  assign clear_faults = write & is_status & req_wstrb[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      overflow <= 1'b0;
      underflow <= 1'b0;
    end
    else begin
      if (overflow_event) begin
        overflow <= 1'b1;
      end
      else if (clear_faults & req_wdata[0]) begin
        overflow <= 1'b0;
      end
      if (underflow_event) begin
        underflow <= 1'b1;
      end
      else if (clear_faults & req_wdata[1]) begin
        underflow <= 1'b0;
      end
    end
  end

  // step the table and snapshot addresses
  always_ff @(posedge clk) begin
    if (reset) begin
      table_addr <= '0;
      snap_addr <= '0;
      snap_high <= '0;
    end
    else begin
      if (table_finish) begin
        table_addr <= table_addr + 8'd1;
      end
      else if (write & is_table_addr & req_wstrb[0]) begin
        table_addr <= req_wdata[7:0];
      end
      if (read & is_snap_data_hi) begin
        snap_addr <= snap_addr + 10'd1;
      end
      else begin
        if (write & is_snap_addr & req_wstrb[0]) begin
          snap_addr[7:0] <= req_wdata[7:0];
        end
        if (write & is_snap_addr & req_wstrb[1]) begin
          snap_addr[9:8] <= req_wdata[9:8];
        end
      end
      if (fetch_finish) begin
        snap_high <= snap_rdata[63:32];
      end
    end
  end

endmodule
