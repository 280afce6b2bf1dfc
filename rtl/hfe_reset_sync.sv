// Reset synchronizer

module hfe_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  // sample the port reset
  always_ff @(posedge clk) begin
    first_stage <= !rst_n;
    second_stage <= first_stage;
  end

  // hold the reset inactive in scan mode
  assign reset = second_stage && !scan_mode;

endmodule
