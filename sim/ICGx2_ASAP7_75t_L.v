// Kit clock gate for the project's own simulations

// Sign-off models the cell from its Liberty view. This model serves the
// four-state reset check and the scan shift simulation. An unknown enable
// keeps the gate closed, so a register that would see its reset only through
// an unknown enable stays unknown in the reset check.
module ICGx2_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latch = 1'b0;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch <= ((ENA | SE) === 1'b1);

  assign GCLK = CLK & enable_latch;
endmodule
