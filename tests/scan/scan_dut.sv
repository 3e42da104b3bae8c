// Stitched netlist with its function inputs idle, for the scan harnesses

`timescale 1ns/1ps

module scan_dut (
  input  logic       npu_clk,
  input  logic       hclk,
  input  logic       npu_rst_n,
  input  logic       hresetn,
  input  logic       scan_en,
  input  logic       scan_mode,
  input  logic [7:0] scan_in,
  output wire  [7:0] scan_out
);

  wire act_tready;
  wire [63:0] res_tdata;
  wire res_tvalid;
  wire res_tlast;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;

  dsc_engine dut (
    .npu_clk    (npu_clk),
    .npu_rst_n  (npu_rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .act_tdata  (64'd0),
    .act_tvalid (1'b0),
    .act_tready (act_tready),
    .act_tlast  (1'b0),
    .res_tdata  (res_tdata),
    .res_tvalid (res_tvalid),
    .res_tready (1'b0),
    .res_tlast  (res_tlast),
    .hsel       (1'b0),
    .haddr      (16'd0),
    .htrans     (2'd0),
    .hwrite     (1'b0),
    .hsize      (3'd0),
    .hwdata     (32'd0),
    .hready     (1'b1),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
