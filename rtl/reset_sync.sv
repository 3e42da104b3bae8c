// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_out
);

  logic clear_n;
  logic [1:0] release_chain;
  logic released;
  logic stage;

  // Keep the asynchronous clear off in scan mode
  assign clear_n = rst_n_in | scan_mode;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      release_chain <= 2'b00;
    end else begin
      release_chain <= {release_chain[0], 1'b1};
    end
  end

  assign released = release_chain[1] | scan_mode;

  // Retime both edges of the reset to the clock
  always_ff @(posedge clk) begin
    stage <= ~released;
    rst_out <= stage;
  end

endmodule
