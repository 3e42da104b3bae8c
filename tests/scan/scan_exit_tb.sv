// Scan exit harness for the stitched netlist

`timescale 1ns/1ps

module scan_exit_tb;

  localparam int CHAINS = 8;

  logic npu_clk = 1'b0;
  logic hclk = 1'b0;
  logic npu_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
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

  // Phases seen by the macro monitors
  localparam int PHASE_START = 0;
  localparam int PHASE_SHIFT = 1;
  localparam int PHASE_EXIT = 2;
  localparam int PHASE_AFTER = 3;

  int phase = PHASE_START;
  real npu_period = 0.943;
  real hclk_period = 2.5;
  int shift_cycles;
  int seed;
  string order;
  realtime scan_en_fall;

  always @(negedge scan_en) scan_en_fall = $realtime;

  // Free-running clocks whose periods the phases set
  initial begin
    #0.3;
    forever begin
      npu_clk = 1'b1;
      #(npu_period / 2.0);
      npu_clk = 1'b0;
      #(npu_period / 2.0);
    end
  end

  initial begin
    #1.1;
    forever begin
      hclk = 1'b1;
      #(hclk_period / 2.0);
      hclk = 1'b0;
      #(hclk_period / 2.0);
    end
  end

  initial begin
    if (!$value$plusargs("cycles=%d", shift_cycles) || !$value$plusargs("seed=%d", seed)) begin
      $fatal(1, "EXIT ERROR missing +cycles or +seed");
    end
    if (!$value$plusargs("order=%s", order)) order = "documented";
    if (order != "documented" && order != "resets_first") begin
      $fatal(1, "EXIT ERROR unknown +order=%s", order);
    end
    void'($urandom(seed));
    $display("EXIT START seed %0d shift cycles %0d order %s", seed, shift_cycles, order);

    // Both resets in function mode, then idle
    #40.0;
    npu_rst_n = 1'b1;
    #10.0;
    @(posedge hclk);
    #0.2;
    hresetn = 1'b1;
    #50.0;

    // Shift random data at 10 ns on both clocks
    @(negedge npu_clk);
    npu_period = 10.0;
    hclk_period = 10.0;
    #20.0;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    phase = PHASE_SHIFT;
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      @(negedge npu_clk);
      scan_in = CHAINS'($urandom);
    end

    // Leave the shift at the function periods, in the documented order or with the resets first
    @(negedge npu_clk);
    phase = PHASE_EXIT;
    npu_period = 0.943;
    hclk_period = 2.5;
    if (order == "documented") begin
      scan_en = 1'b0;
      scan_mode = 1'b0;
      #3.0;
      @(posedge hclk);
      #0.2;
      hresetn = 1'b0;
      #4.0;
      npu_rst_n = 1'b0;
      #20.0;
    end else begin
      scan_mode = 1'b0;
      hresetn = 1'b0;
      npu_rst_n = 1'b0;
      #6.0;
      @(negedge npu_clk);
      scan_en = 1'b0;
      #20.0;
    end
    npu_rst_n = 1'b1;
    $display("EXIT SCAN_EN LOW at %0t", scan_en_fall);
    #6.0;
    @(posedge hclk);
    #0.2;
    hresetn = 1'b1;
    repeat (8) @(posedge npu_clk);
    phase = PHASE_AFTER;
    repeat (20) @(posedge npu_clk);
    $display("EXIT DONE");
    $finish;
  end

endmodule

// Accesses that each macro receives, by phase
module scan_exit_monitor (
  input logic       clk,
  input logic       ce_in,
  input logic       we_in,
  input logic [7:0] addr_in
);

  int accesses [4];
  int writes [4];

  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      accesses[scan_exit_tb.phase]++;
      if (we_in !== 1'b0) begin
        writes[scan_exit_tb.phase]++;
        if (scan_exit_tb.phase == scan_exit_tb.PHASE_EXIT) begin
          $display("EXIT WRITE %m address %h at %0t", addr_in, $realtime);
        end
      end
    end
  end

  final begin
    $display("EXIT MACRO %m shift %0d %0d exit %0d %0d", accesses[1], writes[1], accesses[2], writes[2]);
  end

endmodule

bind fakeram_256x64 scan_exit_monitor u_exit_monitor (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in));
bind fakeram7_256x32 scan_exit_monitor u_exit_monitor (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in));
bind fakeram_256x128 scan_exit_monitor u_exit_monitor (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in));
