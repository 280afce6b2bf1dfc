// Configuration bridge into clk_core

module hfe_cfg_bridge (
  // register file on clk_cfg
  input  logic        clk_cfg,
  input  logic        cfg_reset,
  input  logic        cfg_run,
  input  logic        cfg_loop_enable,
  input  logic [31:0] cfg_nco_freq,
  input  logic [4:0]  cfg_kp_shift,
  input  logic [4:0]  cfg_ki_shift,
  input  logic [4:0]  cfg_step_shift,
  input  logic        cfg_table_toggle,
  input  logic        cfg_table_write,
  input  logic [3:0]  cfg_table_lane_mask,
  input  logic [7:0]  cfg_table_addr,
  input  logic [31:0] cfg_table_wdata,
  output logic        cfg_table_done_toggle,
  output logic [31:0] cfg_table_rdata,
  input  logic        cfg_snap_start_toggle,
  input  logic        cfg_snap_read_toggle,
  input  logic [9:0]  cfg_snap_addr,
  output logic        cfg_snap_done_toggle,
  output logic [63:0] cfg_snap_rdata,
  output logic        cfg_snap_busy,
  output logic        cfg_snap_full,
  output logic        cfg_core_in_reset,
  output logic        cfg_core_ready,
  output logic [31:0] cfg_freq_corr,
  output logic        cfg_underflow_toggle,

  // core on clk_core
  input  logic        clk_core,
  input  logic        core_reset,
  output logic        core_run,
  output logic        core_loop_enable,
  output logic [31:0] core_nco_freq,
  output logic [4:0]  core_kp_shift,
  output logic [4:0]  core_ki_shift,
  output logic [4:0]  core_step_shift,
  output logic        table_req,
  output logic        table_write,
  output logic [3:0]  table_lane_mask,
  output logic [7:0]  table_addr,
  output logic [31:0] table_wdata,
  input  logic        table_rvalid,
  input  logic [31:0] table_rdata,
  output logic        snap_start,
  output logic        snap_read,
  output logic [9:0]  snap_addr,
  input  logic        snap_rvalid,
  input  logic [63:0] snap_rdata,
  input  logic        snap_busy,
  input  logic        snap_full,
  input  logic [31:0] freq_corr,
  input  logic        underflow_toggle
);

  // copy the configuration
  always_ff @(posedge clk_core) begin
    core_run <= cfg_run;
    core_loop_enable <= cfg_loop_enable;
    core_nco_freq <= cfg_nco_freq;
    core_kp_shift <= cfg_kp_shift;
    core_ki_shift <= cfg_ki_shift;
    core_step_shift <= cfg_step_shift;
  end

  // Copy the request fields in every cycle. The register file holds them from its toggle
  // until the done toggle, so they have settled when the request pulse leaves.
  always_ff @(posedge clk_core) begin
    table_write <= cfg_table_write;
    table_lane_mask <= cfg_table_lane_mask;
    table_addr <= cfg_table_addr;
    table_wdata <= cfg_table_wdata;
    snap_addr <= cfg_snap_addr;
  end

  // block requests while either side is in reset
  logic block;

  always_ff @(posedge clk_core) begin
    block <= core_reset | cfg_reset;
  end

  assign cfg_core_in_reset = block;
  assign cfg_core_ready = ~block;

  // turn each toggle into one request
  logic table_toggle;
  logic start_toggle;
  logic read_toggle;
  logic table_toggle_seen;
  logic start_toggle_seen;
  logic read_toggle_seen;

  // The stored copies follow the toggles in every cycle, so that a change seen while
  // blocked is absorbed and never issues a request after the reset.
  always_ff @(posedge clk_core) begin
    table_toggle <= cfg_table_toggle;
    start_toggle <= cfg_snap_start_toggle;
    read_toggle <= cfg_snap_read_toggle;
    table_toggle_seen <= table_toggle;
    start_toggle_seen <= start_toggle;
    read_toggle_seen <= read_toggle;
  end

  // The block register follows core_reset one cycle late, so core_reset also clears
  // the pulses in the first cycle of a core reset.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      table_req <= 1'b0;
      snap_start <= 1'b0;
      snap_read <= 1'b0;
    end
    else begin
      table_req <= ~block & (table_toggle ^ table_toggle_seen);
      snap_start <= ~block & (start_toggle ^ start_toggle_seen);
      snap_read <= ~block & (read_toggle ^ read_toggle_seen);
    end
  end

  // report completions
  logic start_pending;

  // A capture start completes once the snapshot shows busy, so a later SNAP_DATA_LO read
  // always sees the capture running. The done toggles clear at the edge at which block
  // rises, so the register file sees that change only together with core_in_reset.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      cfg_table_done_toggle <= 1'b0;
      cfg_snap_done_toggle <= 1'b0;
      start_pending <= 1'b0;
    end
    else begin
      if (table_rvalid) begin
        cfg_table_done_toggle <= ~cfg_table_done_toggle;
      end
      if (snap_rvalid | (start_pending & snap_busy)) begin
        cfg_snap_done_toggle <= ~cfg_snap_done_toggle;
      end
      if (snap_start) begin
        start_pending <= 1'b1;
      end
      else if (snap_busy) begin
        start_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (table_rvalid) begin
      cfg_table_rdata <= table_rdata;
    end
    if (snap_rvalid) begin
      cfg_snap_rdata <= snap_rdata;
    end
  end

  // copy the status into clk_cfg
  always_ff @(posedge clk_cfg) begin
    cfg_snap_busy <= snap_busy;
    cfg_snap_full <= snap_full;
    cfg_freq_corr <= freq_corr;
    cfg_underflow_toggle <= underflow_toggle;
  end

endmodule
