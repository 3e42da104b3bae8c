// Control and status registers

module ctrl_regs (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         host_req,
  input  logic [1:0]   host_region,
  input  logic [9:0]   host_offset,
  input  logic         host_write,
  input  logic [31:0]  host_wdata,
  output logic         host_ack,
  output logic [31:0]  host_rdata,
  output logic         host_error,

  output logic [2:0]   cfg_cin_blocks,
  output logic [2:0]   cfg_cout_blocks,
  output logic         cfg_stride2,
  output logic [4:0]   cfg_out_rows,
  output logic         layer_start,
  input  logic         layer_done,

  input  logic         tlast_error,
  input  logic [4:0]   rows_done,

  input  logic         dw_prm_req,
  input  logic [7:0]   dw_prm_addr,
  output logic         dw_prm_gnt,
  input  logic         pw_prm_req,
  input  logic [7:0]   pw_prm_addr,
  output logic         pw_prm_gnt,
  output logic [63:0]  prm_rdata,

  output logic         wgt_host_ce,
  output logic         wgt_host_we,
  output logic [7:0]   wgt_host_addr,
  output logic [127:0] wgt_host_wdata,
  input  logic [127:0] wgt_host_rdata
);

  localparam logic [1:0] REGION_WEIGHT = 2'd0;
  localparam logic [1:0] REGION_PARAM = 2'd1;
  localparam logic [1:0] REGION_CONTROL = 2'd2;

  localparam logic [2:0] REG_CTRL = 3'd0;
  localparam logic [2:0] REG_LAYER = 3'd1;
  localparam logic [2:0] REG_STATUS = 3'd2;
  localparam logic [2:0] REG_ROWS_DONE = 3'd3;

  // Synchronize the request
  logic req_sync;

  sync_2ff u_req_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (host_req),
    .q   (req_sync)
  );

  // Decode the held request
  logic is_weight;
  logic is_param;
  logic is_control;
  logic [2:0] reg_index;
  logic weight_commit;
  logic param_commit;
  logic [4:0] new_rows;
  logic rows_legal;

  assign is_weight = host_region == REGION_WEIGHT;
  assign is_param = host_region == REGION_PARAM;
  assign is_control = host_region == REGION_CONTROL;
  assign reg_index = host_offset[2:0];
  assign weight_commit = host_offset[1:0] == 2'd3;
  assign param_commit = host_offset[0];
  assign new_rows = host_wdata[20:16];
  assign rows_legal = (new_rows != 5'd0) & (new_rows <= 5'd16) & ~(host_wdata[8] & (new_rows > 5'd8));

  // Track the handshake
  logic seen_low;
  logic stage_decode;
  logic stage_read;
  logic weight_ce;
  logic weight_we;
  logic param_ce;
  logic param_we;
  logic in_progress;
  logic waiting;
  logic start;
  logic refuse;
  logic status_read;
  logic answer;
  logic sram_access;
  logic sram_write;

  assign sram_access = is_weight ? weight_commit | ~host_write : param_commit | ~host_write;
  assign sram_write = weight_we | param_we;
  assign in_progress = stage_decode | weight_ce | param_ce | stage_read;
  assign waiting = req_sync & ~host_ack & ~in_progress;
  assign start = waiting & ~rst & seen_low;
  assign status_read = is_control & (reg_index == REG_STATUS) & ~host_write;

  // Refuse a request seen in reset or not yet seen low since the reset: ERROR, or 0 for STATUS
  assign refuse = waiting & (rst | ~seen_low);

  // Decide errors with the request
  logic busy;
  logic op_error;
  logic error_next;

  always_comb begin
    error_next = 1'b0;
    if (is_weight | is_param) begin
      error_next = busy;
    end else if (host_write & (reg_index == REG_CTRL)) begin
      error_next = busy & host_wdata[0];
    end else if (host_write & (reg_index == REG_LAYER)) begin
      error_next = busy | ~rows_legal;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_decode <= 1'b0;
    end else begin
      stage_decode <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      op_error <= error_next;
    end
  end

  // Perform the access
  logic direct_answer;
  logic start_layer;
  logic layer_write;
  logic status_write;

  assign direct_answer = stage_decode & (op_error | is_control | ~sram_access);
  assign start_layer = stage_decode & ~op_error & is_control & host_write & (reg_index == REG_CTRL) & host_wdata[0];
  assign layer_write = stage_decode & ~op_error & is_control & host_write & (reg_index == REG_LAYER);
  assign status_write = stage_decode & ~op_error & is_control & host_write & (reg_index == REG_STATUS);

  always_ff @(posedge clk) begin
    if (rst) begin
      weight_ce <= 1'b0;
      weight_we <= 1'b0;
      param_ce <= 1'b0;
      param_we <= 1'b0;
      stage_read <= 1'b0;
    end else begin
      weight_ce <= stage_decode & ~op_error & is_weight & sram_access;
      weight_we <= stage_decode & ~op_error & is_weight & sram_access & host_write;
      param_ce <= stage_decode & ~op_error & is_param & sram_access;
      param_we <= stage_decode & ~op_error & is_param & sram_access & host_write;
      stage_read <= (weight_ce & ~weight_we) | (param_ce & ~param_we);
    end
  end

  // Answer on the edge of the effect, reset or not
  assign answer = direct_answer | sram_write | stage_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      seen_low <= 1'b0;
    end else if (!req_sync) begin
      seen_low <= 1'b1;
    end
  end

  // The acknowledge has no reset, so an answer given before an npu reset stands through it,
  // and a request is answered in reset too.
  always_ff @(posedge clk) begin
    if (!req_sync) begin
      host_ack <= 1'b0;
    end else if (answer | refuse) begin
      host_ack <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (refuse) begin
      host_error <= ~status_read;
    end else if (answer) begin
      host_error <= direct_answer & op_error;
    end
  end

  // Staging registers
  logic [2:0] weight_stage_load;
  logic [2:0] weight_stage_clk;
  logic param_stage_load;
  logic param_stage_clk;
  logic [31:0] param_stage;

  for (genvar lane = 0; lane < 3; lane++) begin : g_weight_stage
    logic [31:0] word;

    assign weight_stage_load[lane] = stage_decode & ~op_error & is_weight & host_write & (host_offset[1:0] == 2'(lane));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (weight_stage_load[lane]),
      .test_enable (scan_en),
      .gated_clk   (weight_stage_clk[lane])
    );

    always_ff @(posedge weight_stage_clk[lane]) begin
      word <= host_wdata;
    end
  end

  assign param_stage_load = stage_decode & ~op_error & is_param & host_write & ~param_commit;

  clock_gate u_param_stage_gate (
    .clk         (clk),
    .enable      (param_stage_load),
    .test_enable (scan_en),
    .gated_clk   (param_stage_clk)
  );

  always_ff @(posedge param_stage_clk) begin
    param_stage <= host_wdata;
  end

  // Weight SRAM host port
  assign wgt_host_ce = weight_ce;
  assign wgt_host_we = weight_we;
  assign wgt_host_addr = host_offset[9:2];
  assign wgt_host_wdata = {host_wdata, g_weight_stage[2].word, g_weight_stage[1].word, g_weight_stage[0].word};

  // Parameter SRAM, the host while idle, the depthwise unit first while busy
  logic prm_ce;
  logic [7:0] prm_addr;

  assign dw_prm_gnt = dw_prm_req;
  assign pw_prm_gnt = pw_prm_req & ~dw_prm_req;
  assign prm_ce = param_ce | dw_prm_req | pw_prm_req;

  always_comb begin
    if (param_ce) begin
      prm_addr = host_offset[8:1];
    end else if (dw_prm_req) begin
      prm_addr = dw_prm_addr;
    end else begin
      prm_addr = pw_prm_addr;
    end
  end

  sram_256x64 u_param_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (prm_ce),
    .we      (param_we),
    .addr    (prm_addr),
    .wdata   ({host_wdata, param_stage}),
    .rdata   (prm_rdata)
  );

  // Layer register
  logic layer_load;
  logic layer_clk;

  assign layer_load = rst | layer_write;

  clock_gate u_layer_gate (
    .clk         (clk),
    .enable      (layer_load),
    .test_enable (scan_en),
    .gated_clk   (layer_clk)
  );

  always_ff @(posedge layer_clk) begin
    if (rst) begin
      cfg_cin_blocks <= 3'd0;
      cfg_cout_blocks <= 3'd0;
      cfg_stride2 <= 1'b0;
      cfg_out_rows <= 5'd1;
    end else begin
      cfg_cin_blocks <= host_wdata[2:0];
      cfg_cout_blocks <= host_wdata[6:4];
      cfg_stride2 <= host_wdata[8];
      cfg_out_rows <= new_rows;
    end
  end

  // Layer start and busy
  always_ff @(posedge clk) begin
    if (rst) begin
      layer_start <= 1'b0;
      busy <= 1'b0;
    end else begin
      layer_start <= start_layer;
      if (start_layer) begin
        busy <= 1'b1;
      end else if (layer_done) begin
        busy <= 1'b0;
      end
    end
  end

  // Sticky stream error
  logic tlast_flag;

  always_ff @(posedge clk) begin
    if (rst) begin
      tlast_flag <= 1'b0;
    end else if (tlast_error) begin
      tlast_flag <= 1'b1;
    end else if (status_write & host_wdata[2]) begin
      tlast_flag <= 1'b0;
    end
  end

  // Count busy cycles
  logic cycles_load;
  logic cycles_clk;
  logic [31:0] busy_cycles;

  assign cycles_load = rst | start_layer | busy;

  clock_gate u_cycles_gate (
    .clk         (clk),
    .enable      (cycles_load),
    .test_enable (scan_en),
    .gated_clk   (cycles_clk)
  );

  always_ff @(posedge cycles_clk) begin
    if (rst | start_layer) begin
      busy_cycles <= 32'd0;
    end else begin
      busy_cycles <= busy_cycles + 32'd1;
    end
  end

  // Read data
  logic [31:0] register_value;
  logic [31:0] sram_value;
  logic rdata_load;
  logic rdata_clk;

  always_comb begin
    case (reg_index)
      REG_LAYER: register_value = {11'd0, cfg_out_rows, 7'd0, cfg_stride2, 1'b0, cfg_cout_blocks, 1'b0, cfg_cin_blocks};
      REG_STATUS: register_value = {29'd0, tlast_flag, 1'b1, busy};
      REG_ROWS_DONE: register_value = {27'd0, rows_done};
      REG_CTRL: register_value = 32'd0;
      default: register_value = busy_cycles;
    endcase
  end

  always_comb begin
    if (is_param) begin
      sram_value = host_offset[0] ? prm_rdata[63:32] : prm_rdata[31:0];
    end else begin
      case (host_offset[1:0])
        2'd0: sram_value = wgt_host_rdata[31:0];
        2'd1: sram_value = wgt_host_rdata[63:32];
        2'd2: sram_value = wgt_host_rdata[95:64];
        default: sram_value = wgt_host_rdata[127:96];
      endcase
    end
  end

  assign rdata_load = refuse | stage_read | (stage_decode & is_control & ~host_write);

  clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (refuse) begin
      host_rdata <= 32'd0;
    end else if (stage_read) begin
      host_rdata <= sram_value;
    end else begin
      host_rdata <= register_value;
    end
  end

  // Host and unit accesses never meet at the parameter SRAM
  // The unit requests are not checked against busy, because they are undefined until the
  // retimed reset first asserts, two edges into power-up.
  property parameter_reads_only_while_busy;
    @(posedge clk) disable iff (rst !== 1'b0) (dw_prm_req | pw_prm_req) |-> ~param_ce;
  endproperty

  property one_access_at_a_time;
    @(posedge clk) disable iff (rst !== 1'b0) start |-> ~$past(start) & ~$past(start, 2) & ~$past(start, 3);
  endproperty

  assert property (parameter_reads_only_while_busy);
  assert property (one_access_at_a_time);

endmodule
