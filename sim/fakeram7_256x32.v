// fakeram7_256x32 simulation model

module fakeram7_256x32 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg  [31:0] rd_out;
  input  wire [7:0]  addr_in;
  input  wire        we_in;
  input  wire [31:0] wd_in;
  input  wire        clk;
  input  wire        ce_in;

  reg [31:0] mem [0:255];
  integer    word;

  // An unknown write enable or address with the macro enabled may have
  // written any word, so the whole array is made unknown.
  always @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (word = 0; word < 256; word = word + 1)
          mem[word] <= 32'bx;
        rd_out <= 32'bx;
      end else begin
        rd_out <= mem[addr_in];
        if (we_in)
          mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 32'bx;
    end
  end

endmodule
