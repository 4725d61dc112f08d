// Reset synchronizer: asserted asynchronously, released on the second clock edge.
module bgu_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic meta;
  logic held;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // Test mode drives the reset tree from the pin so that scan patterns control it
  assign rst_n = scan_mode ? arst_n : held;

endmodule
