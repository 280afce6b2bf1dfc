// fakeram_256x64 simulation model

module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg  [63:0] rd_out;
  input  wire [7:0]  addr_in;
  input  wire        we_in;
  input  wire [63:0] wd_in;
  input  wire        clk;
  input  wire        ce_in;

  reg [63:0] storage [0:255];
  integer    entry;

  // An enabled cycle with an unknown write enable or address may have
  // changed any word, so every word becomes unknown.
  always @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (entry = 0; entry < 256; entry = entry + 1)
          storage[entry] <= 64'bx;
        rd_out <= 64'bx;
      end else begin
        rd_out <= storage[addr_in];
        if (we_in)
          storage[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 64'bx;
    end
  end

endmodule
