// AXI4-Lite slave

module hfe_axi_slave (
  input  logic        clk,
  input  logic        reset,

  // AXI4-Lite
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // register file
  output logic        req_valid,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        rsp_valid,
  input  logic [31:0] rsp_rdata,
  input  logic        rsp_error
);

  logic        aw_ready;
  logic        w_ready;
  logic        ar_ready;
  logic        b_valid;
  logic        r_valid;
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic        active;
  logic [11:0] write_addr;
  logic [11:0] read_addr;

  // Mask the ready and valid registers with reset, so that the ports are low from the
  // first cycle of a reset. The ready registers load 1 in reset, so an access is accepted
  // in the first cycle after it.
  assign s_axi_awready = aw_ready & ~reset;
  assign s_axi_wready = w_ready & ~reset;
  assign s_axi_arready = ar_ready & ~reset;
  assign s_axi_bvalid = b_valid & ~reset;
  assign s_axi_rvalid = r_valid & ~reset;

  // detect the handshakes
  logic aw_accept;
  logic w_accept;
  logic ar_accept;

  assign aw_accept = s_axi_awvalid & s_axi_awready;
  assign w_accept = s_axi_wvalid & s_axi_wready;
  assign ar_accept = s_axi_arvalid & s_axi_arready;

  // pick the next access
  logic aw_present;
  logic w_present;
  logic ar_present;
  logic write_start;
  logic read_start;
  logic response_done;

  assign aw_present = aw_held | aw_accept;
  assign w_present = w_held | w_accept;
  assign ar_present = ar_held | ar_accept;
  assign write_start = ~active & aw_present & w_present;
  assign read_start = ~active & ar_present & ~(aw_present & w_present);
  assign response_done = (b_valid & s_axi_bready) | (r_valid & s_axi_rready);

  // hold state for the next cycle
  logic aw_held_next;
  logic w_held_next;
  logic ar_held_next;
  logic active_next;

  assign aw_held_next = aw_present & ~write_start;
  assign w_held_next = w_present & ~write_start;
  assign ar_held_next = ar_present & ~read_start;
  assign active_next = write_start | read_start | (active & ~response_done);

  // A write waits behind a held read, but a read is served while a write waits for its
  // other half.
  always_ff @(posedge clk) begin
    if (reset) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      active <= 1'b0;
      aw_ready <= 1'b1;
      w_ready <= 1'b1;
      ar_ready <= 1'b1;
    end
    else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      ar_held <= ar_held_next;
      active <= active_next;
      aw_ready <= ~active_next & ~aw_held_next & ~ar_held_next;
      w_ready <= ~active_next & ~w_held_next & ~ar_held_next;
      ar_ready <= ~active_next & ~ar_held_next;
    end
  end

  // capture addresses and data
  always_ff @(posedge clk) begin
    if (aw_accept) begin
      write_addr <= s_axi_awaddr;
    end
    if (w_accept) begin
      req_wdata <= s_axi_wdata;
      req_wstrb <= s_axi_wstrb;
    end
    if (ar_accept) begin
      read_addr <= s_axi_araddr;
    end
  end

  // issue the request
  always_ff @(posedge clk) begin
    if (reset) begin
      req_valid <= 1'b0;
    end
    else begin
      req_valid <= write_start | read_start;
    end
  end

  always_ff @(posedge clk) begin
    if (write_start | read_start) begin
      req_write <= write_start;
    end
  end

  assign req_addr = req_write ? write_addr : read_addr;

  // return the response
  always_ff @(posedge clk) begin
    if (reset) begin
      b_valid <= 1'b0;
      r_valid <= 1'b0;
    end
    else begin
      if (rsp_valid & req_write) begin
        b_valid <= 1'b1;
      end
      else if (s_axi_bready) begin
        b_valid <= 1'b0;
      end
      if (rsp_valid & ~req_write) begin
        r_valid <= 1'b1;
      end
      else if (s_axi_rready) begin
        r_valid <= 1'b0;
      end
    end
  end

  // The register file holds its response registers until the next request, which comes
  // only after this response is accepted, so the data and code need no copy here.
  assign s_axi_rdata = rsp_rdata;
  assign s_axi_bresp = {rsp_error, 1'b0};
  assign s_axi_rresp = {rsp_error, 1'b0};

endmodule
