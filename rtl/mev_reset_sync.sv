// Reset synchronizer with asynchronous assertion and two-flop release.
module mev_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // In test mode the output follows the pin, so shifted data in the stages never resets a chain.
  assign rst_out_n = test_mode ? rst_in_n : stage[1];

endmodule
