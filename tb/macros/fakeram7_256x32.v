// Bank SRAM model
`timescale 1ns/1ps

module fakeram7_256x32 (
  output reg  [31:0]  rd_out,
  input       [7:0]   addr_in,
  input               we_in,
  input       [31:0]  wd_in,
  input               clk,
  input               ce_in
);

  reg [31:0] mem [0:255];
  integer i;
  longint edges = 0;
  realtime valid_ns = 0.0;

  // Take the design's clock period from the run's plusargs
  initial begin
    realtime period;
    if ($value$plusargs("period_ns=%f", period)) begin
      valid_ns = 1.5 * period;
    end else begin
      $error("%m: no +period_ns, so read data cannot be aged");
    end
  end

  // Write, or read with one cycle of latency
  // Read data is defined only in the cycle after a read, so the model returns a
  // pattern after a write, after a cycle without ce_in, and once 1.5 periods
  // have passed without a clock edge, as behind a clock gate. The pattern is the
  // inverted write data or a rotation of the last output.
  always @(posedge clk) begin
    edges = edges + 1;
    if (ce_in === 1'b1 && (^{we_in, addr_in}) === 1'bx) begin
      rd_out <= {32{1'bx}};
      if (we_in !== 1'b0)
        for (i = 0; i < 256; i = i + 1) mem[i] <= {32{1'bx}};
    end else if (ce_in === 1'b1 && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= ~wd_in;
    end else if (ce_in === 1'b1) begin
      rd_out <= mem[addr_in];
      fork
        age_read(edges);
      join_none
    end else if (ce_in === 1'b0) begin
      rd_out <= {rd_out[30:0], ~rd_out[31]};
    end else begin
      rd_out <= {32{1'bx}};
    end
  end

  task automatic age_read(input longint edge_number);
    #(valid_ns);
    if (edges == edge_number) rd_out <= {rd_out[30:0], ~rd_out[31]};
  endtask

endmodule
