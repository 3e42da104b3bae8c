// Scan shift harness for the stitched netlist

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;

  logic npu_clk = 1'b0;
  logic hclk = 1'b0;
  logic npu_rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  scan_dut u_dut (
    .npu_clk   (npu_clk),
    .hclk      (hclk),
    .npu_rst_n (npu_rst_n),
    .hresetn   (hresetn),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  logic [CHAINS-1:0] pattern [];
  string stimulus;
  int cycles;
  real npu_rise;
  real hclk_rise;

  // Shift cycles of 10 ns for both clocks. The default phases keep every edge apart (npu_clk rises at
  // 2 ns, hclk at 4.5 ns), so a zero-delay netlist has no race between the two trees.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus) || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "SCAN ERROR missing +stimulus or +cycles");
    end
    if (!$value$plusargs("npu_rise=%f", npu_rise)) npu_rise = 2.0;
    if (!$value$plusargs("hclk_rise=%f", hclk_rise)) hclk_rise = 4.5;
    pattern = new[cycles];
    $readmemb(stimulus, pattern);
    $display("SCAN START cycles %0d npu_rise %.1f hclk_rise %.1f", cycles, npu_rise, hclk_rise);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      $display("SCAN %0d %b", cycle, scan_out);
      scan_in = pattern[cycle];
      fork
        begin
          #(npu_rise) npu_clk = 1'b1;
          #5.0 npu_clk = 1'b0;
        end
        begin
          #(hclk_rise) hclk = 1'b1;
          #5.0 hclk = 1'b0;
        end
      join
      #(10.0 - 5.0 - (npu_rise > hclk_rise ? npu_rise : hclk_rise));
      if (cycle % 1000 == 999) begin
        $display("SCAN PROGRESS %0d", cycle + 1);
      end
    end
    $display("SCAN DONE %0d", cycles);
    $finish;
  end

endmodule
