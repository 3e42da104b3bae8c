// Row and parameter SRAM model
`timescale 1ns/1ps

module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input       [7:0]  addr_in,
  input              we_in,
  input       [63:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [63:0] mem [0:255];
  integer i;

  // Write, or read with one cycle of latency
  // Read data is defined only after a read cycle, so the model returns a
  // pattern after a write or a cycle without ce_in to expose a design that
  // uses it. The pattern is the inverted write data or a rotation of the last
  // output.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && (^{we_in, addr_in}) === 1'bx) begin
      rd_out <= {64{1'bx}};
      if (we_in !== 1'b0)
        for (i = 0; i < 256; i = i + 1) mem[i] <= {64{1'bx}};
    end else if (ce_in === 1'b1 && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= ~wd_in;
    end else if (ce_in === 1'b1) begin
      rd_out <= mem[addr_in];
    end else if (ce_in === 1'b0) begin
      rd_out <= {rd_out[62:0], ~rd_out[63]};
    end else begin
      rd_out <= {64{1'bx}};
    end
  end

endmodule
