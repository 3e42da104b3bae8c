// Depthwise-separable convolution engine

module dsc_engine (
  input  logic        npu_clk,
  input  logic        npu_rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic [63:0] act_tdata,
  input  logic        act_tvalid,
  output logic        act_tready,
  input  logic        act_tlast,

  output logic [63:0] res_tdata,
  output logic        res_tvalid,
  input  logic        res_tready,
  output logic        res_tlast,

  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Scan chains are stitched after placement
  assign scan_out = 8'd0;

  // npu reset
  logic npu_rst;

  reset_sync u_reset_sync (
    .clk       (npu_clk),
    .rst_n_in  (npu_rst_n),
    .scan_mode (scan_mode),
    .rst_out   (npu_rst)
  );

  // Host handshake
  logic         host_req;
  logic [1:0]   host_region;
  logic [9:0]   host_offset;
  logic         host_write;
  logic [31:0]  host_wdata;
  logic         host_ack;
  logic [31:0]  host_rdata;
  logic         host_error;

  ahb_slave u_ahb (
    .hclk        (hclk),
    .hresetn     (hresetn),
    .scan_en     (scan_en),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .npu_rst     (npu_rst),
    .host_req    (host_req),
    .host_region (host_region),
    .host_offset (host_offset),
    .host_write  (host_write),
    .host_wdata  (host_wdata),
    .host_ack    (host_ack),
    .host_rdata  (host_rdata),
    .host_error  (host_error)
  );

  // Control and parameters
  logic [2:0]   cfg_cin_blocks;
  logic [2:0]   cfg_cout_blocks;
  logic         cfg_stride2;
  logic [4:0]   cfg_out_rows;
  logic         layer_start;
  logic         layer_done;
  logic         tlast_error;
  logic [4:0]   rows_done;
  logic         dw_prm_req;
  logic [7:0]   dw_prm_addr;
  logic         dw_prm_gnt;
  logic         pw_prm_req;
  logic [7:0]   pw_prm_addr;
  logic         pw_prm_gnt;
  logic [63:0]  prm_rdata;
  logic         wgt_host_ce;
  logic         wgt_host_we;
  logic [7:0]   wgt_host_addr;
  logic [127:0] wgt_host_wdata;
  logic [127:0] wgt_host_rdata;

  ctrl_regs u_ctrl (
    .clk             (npu_clk),
    .rst             (npu_rst),
    .scan_en         (scan_en),
    .host_req        (host_req),
    .host_region     (host_region),
    .host_offset     (host_offset),
    .host_write      (host_write),
    .host_wdata      (host_wdata),
    .host_ack        (host_ack),
    .host_rdata      (host_rdata),
    .host_error      (host_error),
    .cfg_cin_blocks  (cfg_cin_blocks),
    .cfg_cout_blocks (cfg_cout_blocks),
    .cfg_stride2     (cfg_stride2),
    .cfg_out_rows    (cfg_out_rows),
    .layer_start     (layer_start),
    .layer_done      (layer_done),
    .tlast_error     (tlast_error),
    .rows_done       (rows_done),
    .dw_prm_req      (dw_prm_req),
    .dw_prm_addr     (dw_prm_addr),
    .dw_prm_gnt      (dw_prm_gnt),
    .pw_prm_req      (pw_prm_req),
    .pw_prm_addr     (pw_prm_addr),
    .pw_prm_gnt      (pw_prm_gnt),
    .prm_rdata       (prm_rdata),
    .wgt_host_ce     (wgt_host_ce),
    .wgt_host_we     (wgt_host_we),
    .wgt_host_addr   (wgt_host_addr),
    .wgt_host_wdata  (wgt_host_wdata),
    .wgt_host_rdata  (wgt_host_rdata)
  );

  // Input rows
  logic [2:0]       row_read_enable;
  logic [7:0]       row_read_address;
  logic [2:0][63:0] row_read_data;
  logic             block_done;
  logic             block_ready;

  act_input u_act_input (
    .clk              (npu_clk),
    .rst              (npu_rst),
    .scan_en          (scan_en),
    .cfg_cin_blocks   (cfg_cin_blocks),
    .cfg_stride2      (cfg_stride2),
    .cfg_out_rows     (cfg_out_rows),
    .layer_start      (layer_start),
    .act_tdata        (act_tdata),
    .act_tvalid       (act_tvalid),
    .act_tready       (act_tready),
    .act_tlast        (act_tlast),
    .tlast_error      (tlast_error),
    .row_read_enable  (row_read_enable),
    .row_read_address (row_read_address),
    .row_read_data    (row_read_data),
    .block_done       (block_done),
    .block_ready      (block_ready)
  );

  // Depthwise convolution
  logic       group_start;
  logic       compactor_ready;
  logic       even_valid;
  logic [7:0] even_value;
  logic       odd_valid;
  logic [7:0] odd_value;
  logic       result_lane_pair;
  logic [3:0] result_column;
  logic       result_group_end;

  dw_unit u_dw (
    .clk              (npu_clk),
    .rst              (npu_rst),
    .scan_en          (scan_en),
    .cfg_cin_blocks   (cfg_cin_blocks),
    .cfg_stride2      (cfg_stride2),
    .cfg_out_rows     (cfg_out_rows),
    .layer_start      (layer_start),
    .row_read_enable  (row_read_enable),
    .row_read_address (row_read_address),
    .row_read_data    (row_read_data),
    .block_done       (block_done),
    .block_ready      (block_ready),
    .dw_prm_req       (dw_prm_req),
    .dw_prm_addr      (dw_prm_addr),
    .dw_prm_gnt       (dw_prm_gnt),
    .prm_rdata        (prm_rdata),
    .group_start      (group_start),
    .compactor_ready  (compactor_ready),
    .even_valid       (even_valid),
    .even_value       (even_value),
    .odd_valid        (odd_valid),
    .odd_value        (odd_value),
    .result_lane_pair (result_lane_pair),
    .result_column    (result_column),
    .result_group_end (result_group_end)
  );

  // Zero drop and packing
  logic        cw_valid;
  logic [31:0] cw_data;
  logic        cw_row_end;
  logic        cw_ready;

  compactor u_compactor (
    .clk              (npu_clk),
    .rst              (npu_rst),
    .scan_en          (scan_en),
    .cfg_cin_blocks   (cfg_cin_blocks),
    .layer_start      (layer_start),
    .group_start      (group_start),
    .compactor_ready  (compactor_ready),
    .even_valid       (even_valid),
    .even_value       (even_value),
    .odd_valid        (odd_valid),
    .odd_value        (odd_value),
    .result_lane_pair (result_lane_pair),
    .result_column    (result_column),
    .result_group_end (result_group_end),
    .cw_valid         (cw_valid),
    .cw_data          (cw_data),
    .cw_row_end       (cw_row_end),
    .cw_ready         (cw_ready)
  );

  // Entry ring
  logic [1:0]  read_select;
  logic [8:0]  read_pair;
  logic [63:0] read_data;
  logic        row_ready;
  logic [8:0]  row_last_pair;
  logic        row_release;

  bank_arbiter u_bank_arbiter (
    .clk           (npu_clk),
    .rst           (npu_rst),
    .scan_en       (scan_en),
    .layer_start   (layer_start),
    .cw_valid      (cw_valid),
    .cw_data       (cw_data),
    .cw_row_end    (cw_row_end),
    .cw_ready      (cw_ready),
    .read_select   (read_select),
    .read_pair     (read_pair),
    .read_data     (read_data),
    .row_ready     (row_ready),
    .row_last_pair (row_last_pair),
    .row_release   (row_release)
  );

  // Pointwise convolution
  logic       result_valid;
  logic [7:0] result_even;
  logic [7:0] result_odd;
  logic       result_beat_end;
  logic       result_row_end;
  logic       result_advance;

  pw_unit #(
    .OUTS_PER_PASS (8)
  ) u_pw (
    .clk             (npu_clk),
    .rst             (npu_rst),
    .scan_en         (scan_en),
    .layer_start     (layer_start),
    .cfg_cin_blocks  (cfg_cin_blocks),
    .cfg_cout_blocks (cfg_cout_blocks),
    .cfg_stride2     (cfg_stride2),
    .cfg_out_rows    (cfg_out_rows),
    .read_select     (read_select),
    .read_pair       (read_pair),
    .read_data       (read_data),
    .row_ready       (row_ready),
    .row_last_pair   (row_last_pair),
    .row_release     (row_release),
    .wgt_host_ce     (wgt_host_ce),
    .wgt_host_we     (wgt_host_we),
    .wgt_host_addr   (wgt_host_addr),
    .wgt_host_wdata  (wgt_host_wdata),
    .wgt_host_rdata  (wgt_host_rdata),
    .pw_prm_req      (pw_prm_req),
    .pw_prm_addr     (pw_prm_addr),
    .pw_prm_gnt      (pw_prm_gnt),
    .prm_rdata       (prm_rdata),
    .result_valid    (result_valid),
    .result_even     (result_even),
    .result_odd      (result_odd),
    .result_beat_end (result_beat_end),
    .result_row_end  (result_row_end),
    .result_advance  (result_advance)
  );

  // Result stream
  res_output u_res (
    .clk             (npu_clk),
    .rst             (npu_rst),
    .scan_en         (scan_en),
    .layer_start     (layer_start),
    .cfg_out_rows    (cfg_out_rows),
    .result_valid    (result_valid),
    .result_even     (result_even),
    .result_odd      (result_odd),
    .result_beat_end (result_beat_end),
    .result_row_end  (result_row_end),
    .result_advance  (result_advance),
    .res_tdata       (res_tdata),
    .res_tvalid      (res_tvalid),
    .res_tlast       (res_tlast),
    .res_tready      (res_tready),
    .rows_done       (rows_done),
    .layer_done      (layer_done)
  );

endmodule
