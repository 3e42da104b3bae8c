// Reset X check harness

`timescale 1ns/1ps

module xcheck_reset_tb;

  localparam real NPU_HALF = 0.4715;
  localparam real HCLK_HALF = 1.25;
  localparam int RESET_HCLK_CYCLES = 8;
  localparam int SETTLE_NPU_CYCLES = 8;
  localparam int CHECK_NPU_CYCLES = 32;
  localparam int CHECK_HCLK_CYCLES = 16;

  logic npu_clk = 1'b0;
  logic hclk = 1'b0;
  logic npu_rst_n;
  logic hresetn;

  // Control inputs idle, data inputs unknown
  logic [63:0] act_tdata = 'x;
  logic act_tvalid = 1'b0;
  logic act_tlast = 1'bx;
  logic res_tready = 1'b1;
  logic hsel = 1'b0;
  logic [15:0] haddr = 'x;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'bx;
  logic [2:0] hsize = 'x;
  logic [31:0] hwdata = 'x;
  logic hready = 1'b1;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = 'x;

  wire act_tready;
  wire [63:0] res_tdata;
  wire res_tvalid;
  wire res_tlast;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire [7:0] scan_out;

  dsc_engine dut (
    .npu_clk    (npu_clk),
    .npu_rst_n  (npu_rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .act_tdata  (act_tdata),
    .act_tvalid (act_tvalid),
    .act_tready (act_tready),
    .act_tlast  (act_tlast),
    .res_tdata  (res_tdata),
    .res_tvalid (res_tvalid),
    .res_tready (res_tready),
    .res_tlast  (res_tlast),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(NPU_HALF) npu_clk = ~npu_clk;
  always #(HCLK_HALF) hclk = ~hclk;

  bit skip_reset;
  int unknown_samples [string];
  logic last_value [string];

  task automatic note(string name, logic value);
    if (!unknown_samples.exists(name)) begin
      unknown_samples[name] = 0;
    end
    if ($isunknown(value)) begin
      unknown_samples[name]++;
    end
    last_value[name] = value;
  endtask

  task automatic report(string phase);
    foreach (last_value[name]) begin
      $display("XCHECK %s %s %b unknown_samples %0d", phase, name, last_value[name], unknown_samples[name]);
      unknown_samples[name] = 0;
    end
  endtask

  // Sample the npu_clk outputs
  task automatic sample_npu(int cycles);
    repeat (cycles) begin
      @(negedge npu_clk);
      note("act_tready", act_tready);
      note("res_tvalid", res_tvalid);
      note("res_tlast", res_tlast);
    end
  endtask

  // Sample the hclk outputs
  task automatic sample_hclk(int cycles);
    repeat (cycles) begin
      @(negedge hclk);
      note("hreadyout", hreadyout);
      note("hresp", hresp);
    end
  endtask

  initial begin
    // Hold the design's assertions off until the resets have reached every register, because their
    // disable conditions are unknown until then
    $assertoff(0, dut);
    skip_reset = $test$plusargs("skip_reset");
    npu_rst_n = skip_reset ? 1'b1 : 1'b0;
    hresetn = skip_reset ? 1'b1 : 1'b0;
    $display("XCHECK START %s", skip_reset ? "without reset" : "with both resets");

    // Hold both resets with the clocks running, then sample the last cycles in reset
    repeat (RESET_HCLK_CYCLES - 2) @(posedge hclk);
    $asserton(0, dut);
    fork
      sample_npu(4);
      sample_hclk(2);
    join
    report("reset");

    // Release npu_rst_n away from an npu_clk edge and hresetn after an hclk edge
    fork
      begin
        @(negedge npu_clk);
        npu_rst_n = 1'b1;
      end
      begin
        @(negedge hclk);
        hresetn = 1'b1;
      end
    join
    $display("XCHECK RELEASE %0t", $time);

    // Let the reset synchronizer release, then sample every cycle
    repeat (SETTLE_NPU_CYCLES) @(posedge npu_clk);
    fork
      sample_npu(CHECK_NPU_CYCLES);
      sample_hclk(CHECK_HCLK_CYCLES);
    join
    report("after");
    $display("XCHECK DONE");
    $finish;
  end

endmodule
