// Two-flop reset synchronizer. The reset input is sampled as data, so that both its
// assertion and its release reach the synchronous-reset registers on a clock edge.
module vlsu_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  logic meta;

  always_ff @(posedge clk) begin
    meta <= arst_n;
    rst_n <= meta;
  end

endmodule
