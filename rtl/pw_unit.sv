// Pointwise unit

module pw_unit #(
  parameter int OUTS_PER_PASS = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         layer_start,
  input  logic [2:0]   cfg_cin_blocks,
  input  logic [2:0]   cfg_cout_blocks,
  input  logic         cfg_stride2,
  input  logic [4:0]   cfg_out_rows,

  // Ring pair reads
  output logic [1:0]   read_select,
  output logic [8:0]   read_pair,
  input  logic [63:0]  read_data,
  input  logic         row_ready,
  input  logic [8:0]   row_last_pair,
  output logic         row_release,

  // Weight SRAM host port
  input  logic         wgt_host_ce,
  input  logic         wgt_host_we,
  input  logic [7:0]   wgt_host_addr,
  input  logic [127:0] wgt_host_wdata,
  output logic [127:0] wgt_host_rdata,

  // Parameter SRAM read port
  output logic         pw_prm_req,
  output logic [7:0]   pw_prm_addr,
  input  logic         pw_prm_gnt,
  input  logic [63:0]  prm_rdata,

  // Requantized results, two bytes a step
  output logic         result_valid,
  output logic [7:0]   result_even,
  output logic [7:0]   result_odd,
  output logic         result_beat_end,
  output logic         result_row_end,
  input  logic         result_advance
);

  localparam int P = OUTS_PER_PASS;
  localparam int LANES = 4;
  localparam int COLUMNS = 16;
  localparam int ACC_WIDTH = 22;
  localparam int PRODUCT_WIDTH = 16;
  localparam int WEIGHT_DEPTH = 3;
  localparam int STEPS = P / 2;
  localparam int STEP_WIDTH = $clog2(STEPS);
  localparam int SLOT_WIDTH = $clog2(P);

  // Limit the pass size to the one built
  // Pass rows that straddle two weight words, short last passes and output
  // blocks split over two passes are not implemented.
  if (P != 8) begin : gen_size_check
    $fatal(1, "pw_unit is built for OUTS_PER_PASS = 8 only");
  end

  logic       restart;
  logic [3:0] pass_final;
  logic [5:0] channel_final;
  logic [3:0] pixel_final;
  logic [4:0] row_final;

  assign restart = rst | layer_start;
  assign pass_final = {1'b0, cfg_cout_blocks};
  assign channel_final = {cfg_cin_blocks, 3'b111};
  assign pixel_final = cfg_stride2 ? 4'd7 : 4'd15;
  assign row_final = cfg_out_rows - 5'd1;

  // Pair read sequencer

  logic       read_valid;
  logic       read_clock;
  logic       sequence_clock;
  logic       read_pass_first;
  logic       read_pass_last;
  logic       read_row_last;
  logic [8:0] next_pair;
  logic [8:0] row_first_pair;
  logic [3:0] pass_index;
  logic       pass_open;
  logic       copy_pending;
  logic       snapshot_free;
  logic       copy;
  logic       pair_is_last;
  logic       pass_is_last;
  logic       pass_ok;
  logic       issue;

  assign pair_is_last = next_pair == row_last_pair;
  assign pass_is_last = pass_index == pass_final;

  // Open a pass only when the previous one can be copied before its first sum
  assign pass_ok = ~pass_open | ~copy_pending | snapshot_free;

  // Pairs never wait for weights. The prefetch holds three rows from the
  // third cycle of a layer and then keeps up with one channel a cycle, while
  // the first row of entries takes at least sixteen cycles to arrive.
  assign issue = row_ready & ~row_release & pass_ok;

  // Decode the bank pair ahead of the read
  always_ff @(posedge clk) begin
    if (restart) begin
      read_valid <= 1'b0;
      read_select <= 2'b00;
      row_release <= 1'b0;
    end else begin
      read_valid <= issue;
      read_select <= {issue & next_pair[0], issue & ~next_pair[0]};
      row_release <= issue & pair_is_last & pass_is_last;
    end
  end

  clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (restart | issue),
    .test_enable (scan_en),
    .gated_clk   (sequence_clock)
  );

  // Step through the row once a pass, then move to the next row
  always_ff @(posedge sequence_clock) begin
    if (restart) begin
      next_pair <= '0;
      row_first_pair <= '0;
      pass_index <= '0;
      pass_open <= 1'b1;
    end else begin
      pass_open <= pair_is_last;
      if (!pair_is_last) begin
        next_pair <= next_pair + 9'd1;
      end else if (pass_is_last) begin
        next_pair <= next_pair + 9'd1;
        row_first_pair <= next_pair + 9'd1;
        pass_index <= '0;
      end else begin
        next_pair <= row_first_pair;
        pass_index <= pass_index + 4'd1;
      end
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_pair <= next_pair;
    read_pass_first <= pass_open;
    read_pass_last <= pair_is_last;
    read_row_last <= pair_is_last & pass_is_last;
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      copy_pending <= 1'b0;
    end else if (issue & pair_is_last) begin
      copy_pending <= 1'b1;
    end else if (copy) begin
      copy_pending <= 1'b0;
    end
  end

  // Bank read and entry capture

  logic             fetch_valid;
  logic             fetch_pass_first;
  logic             fetch_pass_last;
  logic             fetch_row_last;
  logic             entry_clock;
  logic             entry_valid;
  logic [7:0]       entry_value [LANES];
  logic [3:0]       entry_column [LANES];
  logic [LANES-1:0] entry_eoc;
  logic             entry_pass_first;
  logic             entry_pass_last;
  logic             entry_row_last;
  logic             new_channel;
  logic             pop_now;

  always_ff @(posedge clk) begin
    if (restart) begin
      fetch_valid <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      fetch_valid <= read_valid;
      entry_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_pass_first <= read_pass_first;
    fetch_pass_last <= read_pass_last;
    fetch_row_last <= read_row_last;
  end

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (fetch_valid),
    .test_enable (scan_en),
    .gated_clk   (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    for (int i = 0; i < LANES; i++) begin
      entry_value[i] <= read_data[16*i +: 8];
      entry_column[i] <= read_data[16*i+8 +: 4];
      entry_eoc[i] <= read_data[16*i+12];
    end
    entry_pass_first <= fetch_pass_first;
    entry_pass_last <= fetch_pass_last;
    entry_row_last <= fetch_row_last;
  end

  // Take the next weight row for the first pair of every channel
  // The entry registers still hold the previous pair, whose end-of-channel
  // bits tell whether the pair now arriving opens a channel.
  assign new_channel = fetch_pass_first | (|entry_eoc);
  assign pop_now = fetch_valid & new_channel;

  // Weight row prefetch

  logic [5:0]   weight_channel;
  logic [3:0]   weight_pass;
  logic [4:0]   weight_row_index;
  logic         weight_done;
  logic         weight_issue;
  logic         weight_walk_clock;
  logic         weight_addr_clock;
  logic         weight_read;
  logic [7:0]   weight_addr;
  logic         weight_half;
  logic         weight_arrive;
  logic         weight_arrive_half;
  logic [1:0]   weight_credit;
  logic [WEIGHT_DEPTH-1:0] weight_head;
  logic [WEIGHT_DEPTH-1:0] weight_tail;
  logic [63:0]  weight_entry [WEIGHT_DEPTH];
  logic [63:0]  weight_next;
  logic         weight_row_clock;
  logic signed [7:0] weight_row [P];
  logic         sram_ce;
  logic         sram_we;
  logic [7:0]   sram_addr;
  logic [127:0] sram_rdata;

  // Read ahead while fewer than three rows are held or on their way
  assign weight_issue = ~weight_done & ((weight_credit != 2'(WEIGHT_DEPTH)) | pop_now);

  always_ff @(posedge clk) begin
    if (rst) begin
      weight_done <= 1'b1;
    end else if (layer_start) begin
      weight_done <= 1'b0;
    end else if (weight_issue & (weight_channel == channel_final) & (weight_pass == pass_final)
                 & (weight_row_index == row_final)) begin
      weight_done <= 1'b1;
    end
  end

  clock_gate u_weight_walk_gate (
    .clk         (clk),
    .enable      (restart | weight_issue),
    .test_enable (scan_en),
    .gated_clk   (weight_walk_clock)
  );

  // Walk the channels of every pass of every row
  always_ff @(posedge weight_walk_clock) begin
    if (restart) begin
      weight_channel <= '0;
      weight_pass <= '0;
      weight_row_index <= '0;
    end else if (weight_channel != channel_final) begin
      weight_channel <= weight_channel + 6'd1;
    end else begin
      weight_channel <= '0;
      if (weight_pass != pass_final) begin
        weight_pass <= weight_pass + 4'd1;
      end else begin
        weight_pass <= '0;
        weight_row_index <= weight_row_index + 5'd1;
      end
    end
  end

  clock_gate u_weight_addr_gate (
    .clk         (clk),
    .enable      (weight_issue),
    .test_enable (scan_en),
    .gated_clk   (weight_addr_clock)
  );

  // Read half (k mod 2) of word 4c + k / 2 for pass k of channel c
  always_ff @(posedge weight_addr_clock) begin
    weight_addr <= {weight_channel, weight_pass[2:1]};
    weight_half <= weight_pass[0];
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      weight_read <= 1'b0;
      weight_arrive <= 1'b0;
      weight_credit <= '0;
    end else begin
      weight_read <= weight_issue;
      weight_arrive <= weight_read;
      weight_credit <= weight_credit + 2'(weight_issue) - 2'(pop_now);
    end
    weight_arrive_half <= weight_half;
  end

  // Share the weight SRAM with the host, which uses it only while idle
  assign sram_ce = wgt_host_ce | weight_read;
  assign sram_we = wgt_host_ce & wgt_host_we;
  assign sram_addr = wgt_host_ce ? wgt_host_addr : weight_addr;
  assign wgt_host_rdata = sram_rdata;

  sram_256x128 u_weight_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (sram_ce),
    .we      (sram_we),
    .addr    (sram_addr),
    .wdata   (wgt_host_wdata),
    .rdata   (sram_rdata)
  );

  // Queue the rows read, three deep, with one-hot pointers
  always_ff @(posedge clk) begin
    if (restart) begin
      weight_head <= WEIGHT_DEPTH'(1);
      weight_tail <= WEIGHT_DEPTH'(1);
    end else begin
      if (weight_arrive) begin
        weight_tail <= {weight_tail[WEIGHT_DEPTH-2:0], weight_tail[WEIGHT_DEPTH-1]};
      end
      if (pop_now) begin
        weight_head <= {weight_head[WEIGHT_DEPTH-2:0], weight_head[WEIGHT_DEPTH-1]};
      end
    end
  end

  for (genvar e = 0; e < WEIGHT_DEPTH; e++) begin : gen_weight_entry
    logic        entry_gclk;
    logic [63:0] held;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (weight_arrive & weight_tail[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      held <= weight_arrive_half ? sram_rdata[127:64] : sram_rdata[63:0];
    end

    assign weight_entry[e] = held;
  end

  clock_gate u_weight_row_gate (
    .clk         (clk),
    .enable      (pop_now),
    .test_enable (scan_en),
    .gated_clk   (weight_row_clock)
  );

  always_comb begin
    weight_next = '0;
    for (int e = 0; e < WEIGHT_DEPTH; e++) begin
      weight_next = weight_next | ({64{weight_head[e]}} & weight_entry[e]);
    end
  end

  always_ff @(posedge weight_row_clock) begin
    for (int j = 0; j < P; j++) begin
      weight_row[j] <= weight_next[8*j +: 8];
    end
  end

  // Products and column selects

  logic [LANES-1:0]   lane_live;
  logic [COLUMNS-1:0] hit_next [LANES];
  logic [COLUMNS-1:0] product_hit [LANES];
  logic [COLUMNS-1:0] column_hit;
  logic [COLUMNS-1:0] column_clear;
  logic               product_clock;
  logic signed [PRODUCT_WIDTH-1:0] product [LANES][P];
  logic               product_done;
  logic               product_row_last;

  // Mask the null pads after the end-of-channel entry
  assign lane_live = {~|entry_eoc[2:0], ~|entry_eoc[1:0], ~entry_eoc[0], 1'b1};

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        hit_next[i][c] = entry_valid & lane_live[i] & (entry_column[i] == 4'(c));
      end
    end
  end

  // Register the selects with the products
  // Keep one clear flag a column to split its load.
  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      product_hit[i] <= hit_next[i];
    end
    for (int c = 0; c < COLUMNS; c++) begin
      column_hit[c] <= hit_next[0][c] | hit_next[1][c] | hit_next[2][c] | hit_next[3][c];
      column_clear[c] <= entry_valid & entry_pass_first;
    end
    product_done <= entry_valid & entry_pass_last;
    product_row_last <= entry_row_last;
  end

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (entry_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  always_ff @(posedge product_clock) begin
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < P; j++) begin
        product[i][j] <= PRODUCT_WIDTH'(signed'({1'b0, entry_value[i]})) * PRODUCT_WIDTH'(weight_row[j]);
      end
    end
  end

  // Accumulator array

  // Each column adds the product of the one lane that hits it and writes
  // back in the same cycle. The first pair of a pass adds to zero, so every
  // column is written on that cycle.
  logic signed [ACC_WIDTH-1:0] acc [COLUMNS][P];
  logic signed [ACC_WIDTH-1:0] acc_sum [COLUMNS][P];
  logic                        acc_complete;
  logic                        acc_row_last;

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      for (int j = 0; j < P; j++) begin
        logic signed [PRODUCT_WIDTH-1:0] selected;
        logic signed [ACC_WIDTH-1:0]     base;
        selected = '0;
        for (int i = 0; i < LANES; i++) begin
          selected = selected | ({PRODUCT_WIDTH{product_hit[i][c]}} & product[i][j]);
        end
        base = column_clear[c] ? '0 : acc[c][j];
        acc_sum[c][j] = base + ACC_WIDTH'(selected);
      end
    end
  end

  for (genvar c = 0; c < COLUMNS; c++) begin : gen_column
    logic                        column_clock;
    logic signed [ACC_WIDTH-1:0] held [P];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (column_hit[c] | column_clear[c]),
      .test_enable (scan_en),
      .gated_clk   (column_clock)
    );

    always_ff @(posedge column_clock) begin
      for (int j = 0; j < P; j++) begin
        held[j] <= acc_sum[c][j];
      end
    end

    for (genvar j = 0; j < P; j++) begin : gen_output
      assign acc[c][j] = held[j];
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      acc_complete <= 1'b0;
    end else if (product_done) begin
      acc_complete <= 1'b1;
    end else if (copy) begin
      acc_complete <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (product_done) begin
      acc_row_last <= product_row_last;
    end
  end

  // Pass snapshot

  logic signed [ACC_WIDTH-1:0] snapshot [COLUMNS][P];
  logic                        snapshot_row_last;
  logic                        drain_finish;

  assign copy = acc_complete & snapshot_free;

  for (genvar c = 0; c < COLUMNS; c++) begin : gen_snapshot
    logic                        snapshot_clock;
    logic signed [ACC_WIDTH-1:0] held [P];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (copy),
      .test_enable (scan_en),
      .gated_clk   (snapshot_clock)
    );

    always_ff @(posedge snapshot_clock) begin
      for (int j = 0; j < P; j++) begin
        held[j] <= acc[c][j];
      end
    end

    for (genvar j = 0; j < P; j++) begin : gen_output
      assign snapshot[c][j] = held[j];
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      snapshot_free <= 1'b1;
    end else if (copy) begin
      snapshot_free <= 1'b0;
    end else if (drain_finish) begin
      snapshot_free <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (copy) begin
      snapshot_row_last <= acc_row_last;
    end
  end

  // Requantization parameters

  logic                  param_walk_clock;
  logic [SLOT_WIDTH-1:0] param_slot;
  logic [3:0]            param_pass;
  logic [4:0]            param_row;
  logic                  param_done;
  logic [SLOT_WIDTH-1:0] param_slot_next;
  logic [3:0]            param_pass_next;
  logic                  param_done_next;
  logic                  param_grant;
  logic                  param_arrive;
  logic [SLOT_WIDTH-1:0] param_arrive_slot;
  logic [P-1:0]          param_valid;
  logic [P-1:0]          param_used;
  logic signed [15:0]    param_scale [P];
  logic signed [31:0]    param_bias [P];
  logic [5:0]            param_shift [P];

  assign param_grant = pw_prm_req & pw_prm_gnt;

  // Walk the slots of every pass of every row
  always_comb begin
    param_slot_next = param_slot;
    param_pass_next = param_pass;
    param_done_next = param_done;
    if (param_grant) begin
      if (param_slot != SLOT_WIDTH'(P - 1)) begin
        param_slot_next = param_slot + 1'b1;
      end else begin
        param_slot_next = '0;
        if (param_pass != pass_final) begin
          param_pass_next = param_pass + 4'd1;
        end else begin
          param_pass_next = '0;
          param_done_next = param_row == row_final;
        end
      end
    end
  end

  clock_gate u_param_walk_gate (
    .clk         (clk),
    .enable      (restart | param_grant),
    .test_enable (scan_en),
    .gated_clk   (param_walk_clock)
  );

  always_ff @(posedge param_walk_clock) begin
    if (restart) begin
      param_slot <= '0;
      param_pass <= '0;
      param_row <= '0;
    end else begin
      param_slot <= param_slot_next;
      param_pass <= param_pass_next;
      if ((param_pass_next == 4'd0) & (param_slot_next == '0)) begin
        param_row <= param_row + 5'd1;
      end
    end
  end

  // Request a slot once the drain has used its word for the last pixel
  always_ff @(posedge clk) begin
    if (rst) begin
      param_done <= 1'b1;
      pw_prm_req <= 1'b0;
    end else if (layer_start) begin
      param_done <= 1'b0;
      pw_prm_req <= 1'b0;
    end else begin
      param_done <= param_done_next;
      pw_prm_req <= ~param_done_next & ~param_valid[param_slot_next];
    end
  end

  always_ff @(posedge clk) begin
    pw_prm_addr <= 8'd192 + {1'b0, param_pass_next[2:0], param_slot_next};
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      param_arrive <= 1'b0;
    end else begin
      param_arrive <= param_grant;
    end
    param_arrive_slot <= param_slot;
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < P; j++) begin
      if (restart) begin
        param_valid[j] <= 1'b0;
      end else if (param_arrive & (param_arrive_slot == SLOT_WIDTH'(j))) begin
        param_valid[j] <= 1'b1;
      end else if (param_used[j]) begin
        param_valid[j] <= 1'b0;
      end
    end
  end

  for (genvar j = 0; j < P; j++) begin : gen_param
    logic               param_clock;
    logic signed [15:0] held_scale;
    logic signed [31:0] held_bias;
    logic [5:0]         held_shift;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (param_arrive & (param_arrive_slot == SLOT_WIDTH'(j))),
      .test_enable (scan_en),
      .gated_clk   (param_clock)
    );

    always_ff @(posedge param_clock) begin
      held_scale <= prm_rdata[15:0];
      held_bias <= prm_rdata[47:16];
      held_shift <= prm_rdata[53:48];
    end

    assign param_scale[j] = held_scale;
    assign param_bias[j] = held_bias;
    assign param_shift[j] = held_shift;
  end

  // Snapshot drain into two requantization pipes

  logic [3:0]                  drain_pixel;
  logic [STEP_WIDTH-1:0]       drain_step;
  logic [SLOT_WIDTH-1:0]       even_slot;
  logic [SLOT_WIDTH-1:0]       odd_slot;
  logic                        step_last;
  logic                        pixel_last;
  logic                        drain_go;
  logic                        drain_clock;
  logic                        drain_valid;
  logic signed [ACC_WIDTH-1:0] drain_acc_even;
  logic signed [ACC_WIDTH-1:0] drain_acc_odd;
  logic signed [15:0]          drain_scale_even;
  logic signed [15:0]          drain_scale_odd;
  logic signed [31:0]          drain_bias_even;
  logic signed [31:0]          drain_bias_odd;
  logic [5:0]                  drain_shift_even;
  logic [5:0]                  drain_shift_odd;
  logic                        drain_beat_end;
  logic                        drain_row_end;
  logic                        odd_valid;

  // Take outputs 2s and 2s + 1 of one pixel a step, pixels ascending
  assign even_slot = {drain_step, 1'b0};
  assign odd_slot = {drain_step, 1'b1};
  assign step_last = drain_step == STEP_WIDTH'(STEPS - 1);
  assign pixel_last = drain_pixel == pixel_final;
  assign drain_go = ~snapshot_free & result_advance & param_valid[even_slot] & param_valid[odd_slot];
  assign drain_finish = drain_go & step_last & pixel_last;

  always_comb begin
    for (int j = 0; j < P; j++) begin
      param_used[j] = drain_go & pixel_last & (drain_step == STEP_WIDTH'(j / 2));
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      drain_pixel <= '0;
      drain_step <= '0;
    end else if (drain_go) begin
      if (!step_last) begin
        drain_step <= drain_step + 1'b1;
      end else begin
        drain_step <= '0;
        drain_pixel <= pixel_last ? 4'd0 : drain_pixel + 4'd1;
      end
    end
  end

  // Hold the selected values while the pipes stand still
  // The requant pipes multiply straight from their inputs, so the snapshot
  // read is registered here first.
  always_ff @(posedge clk) begin
    if (restart) begin
      drain_valid <= 1'b0;
    end else if (result_advance) begin
      drain_valid <= drain_go;
    end
  end

  clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (drain_go),
    .test_enable (scan_en),
    .gated_clk   (drain_clock)
  );

  always_ff @(posedge drain_clock) begin
    drain_acc_even <= snapshot[drain_pixel][even_slot];
    drain_acc_odd <= snapshot[drain_pixel][odd_slot];
    drain_scale_even <= param_scale[even_slot];
    drain_scale_odd <= param_scale[odd_slot];
    drain_bias_even <= param_bias[even_slot];
    drain_bias_odd <= param_bias[odd_slot];
    drain_shift_even <= param_shift[even_slot];
    drain_shift_odd <= param_shift[odd_slot];
    drain_beat_end <= step_last;
    drain_row_end <= snapshot_row_last & pixel_last;
  end

  requant #(
    .ACC_WIDTH (ACC_WIDTH),
    .TAG_WIDTH (1),
    .GATED     (1'b1)
  ) u_requant_even (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .advance   (result_advance),
    .in_valid  (drain_valid),
    .in_acc    (drain_acc_even),
    .in_scale  (drain_scale_even),
    .in_bias   (drain_bias_even),
    .in_shift  (drain_shift_even),
    .in_tag    (drain_beat_end),
    .out_valid (result_valid),
    .out_value (result_even),
    .out_tag   (result_beat_end)
  );

  requant #(
    .ACC_WIDTH (ACC_WIDTH),
    .TAG_WIDTH (1),
    .GATED     (1'b1)
  ) u_requant_odd (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .advance   (result_advance),
    .in_valid  (drain_valid),
    .in_acc    (drain_acc_odd),
    .in_scale  (drain_scale_odd),
    .in_bias   (drain_bias_odd),
    .in_shift  (drain_shift_odd),
    .in_tag    (drain_row_end),
    .out_valid (odd_valid),
    .out_value (result_odd),
    .out_tag   (result_row_end)
  );

  // Checks

  // One lane at most per column in a cycle
  for (genvar c = 0; c < COLUMNS; c++) begin : gen_column_check
    assert property (@(posedge clk) disable iff (restart !== 1'b0)
      $onehot0({product_hit[0][c], product_hit[1][c], product_hit[2][c], product_hit[3][c]}));
  end

  // A weight row is held for every channel opened
  assert property (@(posedge clk) disable iff (restart !== 1'b0)
    pop_now |-> {1'b0, weight_credit} > 3'(weight_read) + 3'(weight_arrive));

  // The previous pass is copied before the first sum of the next one
  assert property (@(posedge clk) disable iff (restart !== 1'b0)
    column_clear[0] |-> !acc_complete || copy);

  // The weight SRAM is never shared in a cycle
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(wgt_host_ce && weight_read));

  // A parameter slot is never filled while it still holds a word
  assert property (@(posedge clk) disable iff (restart !== 1'b0)
    param_arrive |-> !param_valid[param_arrive_slot]);

  // Both pipes move together
  assert property (@(posedge clk) disable iff (rst !== 1'b0) odd_valid == result_valid);

endmodule
