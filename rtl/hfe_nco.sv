// Parallel NCO with lane tables

module hfe_nco (
  input  logic        clk,
  input  logic        reset,
  input  logic        word_valid,
  input  logic [31:0] nco_freq,
  input  logic [31:0] freq_corr,
  input  logic        host_req,
  input  logic        host_write,
  input  logic [3:0]  host_lane_mask,
  input  logic [7:0]  host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_rvalid,
  output logic [31:0] host_rdata,
  output logic [63:0] lane_cos,
  output logic [63:0] lane_sin
);

  // register 3F
  logic [31:0] freq_triple;

  always_ff @(posedge clk) begin
    freq_triple <= nco_freq + (nco_freq << 1);
  end

  // advance the phase accumulator
  logic [31:0] phase;

  always_ff @(posedge clk) begin
    if (reset || !word_valid) begin
      phase <= '0;
    end else begin
      phase <= phase + (nco_freq << 2) + (freq_corr << 2);
    end
  end

  // form the lane multiples
  logic [31:0] multiple [1:3];

  always_ff @(posedge clk) begin
    if (reset) begin
      multiple[1] <= '0;
      multiple[2] <= '0;
      multiple[3] <= '0;
    end else begin
      multiple[1] <= nco_freq + freq_corr;
      multiple[2] <= (nco_freq << 1) + (freq_corr << 1);
      multiple[3] <= freq_triple + freq_corr + (freq_corr << 1);
    end
  end

  // pick the lowest lane of a host request
  logic [1:0] host_lane;

  always_comb begin
    casez (host_lane_mask)
      4'b???1: host_lane = 2'd0;
      4'b??10: host_lane = 2'd1;
      4'b?100: host_lane = 2'd2;
      default: host_lane = 2'd3;
    endcase
  end

  // track the host access
  logic [3:0]  host_slot;
  logic [3:0]  read_slot;
  logic [3:0]  table_write;
  logic [31:0] table_wdata;
  logic [1:0]  access_lane;
  logic [1:0]  read_lane;
  logic        access_pending;
  logic        read_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      host_slot <= '0;
      read_slot <= '0;
      table_write <= '0;
      access_pending <= 1'b0;
      read_pending <= 1'b0;
      host_rvalid <= 1'b0;
    end else begin
      host_slot <= host_req ? host_lane_mask : '0;
      read_slot <= host_slot;
      table_write <= (host_req && host_write) ? host_lane_mask : '0;
      access_pending <= host_req;
      read_pending <= access_pending;
      host_rvalid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    table_wdata <= host_wdata;
    access_lane <= host_lane;
    read_lane <= access_lane;
  end

  // register the lane phases
  // Bits 29:22 drive the table address, and a host access replaces them for one cycle.
  logic [31:0] lane_sum [4];
  logic [7:0]  table_addr [4];
  logic [1:0]  lane_quadrant [4];
  logic [1:0]  read_quadrant [4];

  assign lane_sum[0] = phase;

  for (genvar k = 1; k < 4; k++) begin : g_lane_sum
    assign lane_sum[k] = phase + multiple[k];
  end

  for (genvar k = 0; k < 4; k++) begin : g_lane_phase
    always_ff @(posedge clk) begin
      lane_quadrant[k] <= lane_sum[k][31:30];
      read_quadrant[k] <= lane_quadrant[k];
      if (host_req && host_lane_mask[k]) begin
        table_addr[k] <= host_addr;
      end else begin
        table_addr[k] <= lane_sum[k][29:22];
      end
    end
  end

  // read the table banks
  logic [31:0] table_rdata [4];

  hfe_table_ram u_table_0 (
    .clk    (clk),
    .enable (1'b1),
    .write  (table_write[0]),
    .addr   (table_addr[0]),
    .wdata  (table_wdata),
    .rdata  (table_rdata[0])
  );

  hfe_table_ram u_table_1 (
    .clk    (clk),
    .enable (1'b1),
    .write  (table_write[1]),
    .addr   (table_addr[1]),
    .wdata  (table_wdata),
    .rdata  (table_rdata[1])
  );

  hfe_table_ram u_table_2 (
    .clk    (clk),
    .enable (1'b1),
    .write  (table_write[2]),
    .addr   (table_addr[2]),
    .wdata  (table_wdata),
    .rdata  (table_rdata[2])
  );

  hfe_table_ram u_table_3 (
    .clk    (clk),
    .enable (1'b1),
    .write  (table_write[3]),
    .addr   (table_addr[3]),
    .wdata  (table_wdata),
    .rdata  (table_rdata[3])
  );

  // return the host word
  always_ff @(posedge clk) begin
    if (read_pending) begin
      host_rdata <= table_rdata[read_lane];
    end
  end

  // fold the quadrant into cosine and sine
  // A lane keeps its previous cosine and sine while its table word belongs to the host.
  logic [15:0] cosine [4];
  logic [15:0] sine [4];

  for (genvar k = 0; k < 4; k++) begin : g_fold
    logic [15:0] table_cos;
    logic [15:0] table_sin;

    assign table_cos = table_rdata[k][31:16];
    assign table_sin = table_rdata[k][15:0];

    always_ff @(posedge clk) begin
      if (!read_slot[k]) begin
        case (read_quadrant[k])
          2'd0: begin
            cosine[k] <= table_cos;
            sine[k] <= table_sin;
          end
          2'd1: begin
            cosine[k] <= -table_sin;
            sine[k] <= table_cos;
          end
          2'd2: begin
            cosine[k] <= -table_cos;
            sine[k] <= -table_sin;
          end
          default: begin
            cosine[k] <= table_sin;
            sine[k] <= -table_cos;
          end
        endcase
      end
    end

    assign lane_cos[16 * k +: 16] = cosine[k];
    assign lane_sin[16 * k +: 16] = sine[k];
  end

endmodule
