// ----------------------------------------------------------------------------
// rob_reset_sync.sv : two-flop reset synchronizer with scan bypass
// ----------------------------------------------------------------------------

module rob_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_n
);

  logic first_n;
  logic second_n;

  // Asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_n  <= 1'b0;
      second_n <= 1'b0;
    end else begin
      first_n  <= 1'b1;
      second_n <= first_n;
    end
  end

  // Test mode holds the reset released
  // An OR keeps rst_n out of the data path. A bypass multiplexer was mapped
  // with a consensus term through which rst_n reached the register port's
  // address-phase flops.
  assign sync_n = second_n || test_mode;

endmodule
