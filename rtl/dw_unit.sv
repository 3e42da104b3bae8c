// Depthwise convolution unit

module dw_unit (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [2:0]       cfg_cin_blocks,
  input  logic             cfg_stride2,
  input  logic [4:0]       cfg_out_rows,
  input  logic             layer_start,
  output logic [2:0]       row_read_enable,
  output logic [7:0]       row_read_address,
  input  logic [2:0][63:0] row_read_data,
  output logic             block_done,
  input  logic             block_ready,
  output logic             dw_prm_req,
  output logic [7:0]       dw_prm_addr,
  input  logic             dw_prm_gnt,
  input  logic [63:0]      prm_rdata,
  output logic             group_start,
  input  logic             compactor_ready,
  output logic             even_valid,
  output logic [7:0]       even_value,
  output logic             odd_valid,
  output logic [7:0]       odd_value,
  output logic             result_lane_pair,
  output logic [3:0]       result_column,
  output logic             result_group_end
);

  localparam int LANES = 4;
  localparam logic [3:0] LAST_FETCH = 4'd11;

  // Parameter state shared by the sequencer and the prefetch
  logic next_loaded;
  logic taps_taken;
  logic requant_take;

  // Group sequencer
  logic       layer_active;
  logic       group_active;
  logic       priming;
  logic [4:0] row;
  logic [2:0] block;
  logic       half;
  logic [1:0] row_base;
  logic [7:0] block_base;
  logic [3:0] pixel;
  logic [1:0] kernel_row;
  logic       second;
  logic [3:0] last_pixel;
  logic       start;
  logic       run;
  logic       last_read;
  logic       last_group;
  logic [4:0] column;
  logic [1:0] sram_index;
  logic [2:0] run_enable;

  assign last_pixel = cfg_stride2 ? 4'd7 : 4'd15;

  // Start a group when its parameters, its input block and a compactor buffer are ready
  // The input buffer sees block_done a cycle late, so block_ready is stale in that cycle.
  assign start = layer_active && !group_active && next_loaded && !taps_taken && compactor_ready
                 && (half || (block_ready && !block_done));

  assign run = group_active && !priming;
  assign last_read = run && pixel == last_pixel && kernel_row == 2'd2 && (second || !cfg_stride2);
  assign last_group = half && block == cfg_cin_blocks && row == cfg_out_rows - 5'd1;

  // Pick the column and the SRAM of this read
  always_comb begin
    if (start) begin
      column = 5'd0;
    end else if (priming) begin
      column = 5'd1;
    end else if (cfg_stride2) begin
      column = {pixel, 1'b1} + {4'd0, second};
    end else begin
      column = {1'b0, pixel} + 5'd2;
    end
  end

  always_comb begin
    case ({1'b0, row_base} + {1'b0, kernel_row})
      3'd0: sram_index = 2'd0;
      3'd1: sram_index = 2'd1;
      3'd2: sram_index = 2'd2;
      3'd3: sram_index = 2'd0;
      default: sram_index = 2'd1;
    endcase
  end

  always_comb begin
    run_enable = '0;
    run_enable[sram_index] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst || layer_start) begin
      group_active <= 1'b0;
      priming <= 1'b0;
      pixel <= '0;
      kernel_row <= '0;
      second <= 1'b0;
    end else if (start) begin
      group_active <= 1'b1;
      priming <= !cfg_stride2;
    end else if (priming) begin
      priming <= 1'b0;
    end else if (run) begin
      if (cfg_stride2 && !second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (kernel_row != 2'd2) begin
          kernel_row <= kernel_row + 2'd1;
        end else begin
          kernel_row <= '0;
          if (pixel != last_pixel) begin
            pixel <= pixel + 4'd1;
          end else begin
            pixel <= '0;
            group_active <= 1'b0;
          end
        end
      end
    end
  end

  // Step to the next group after its last read
  always_ff @(posedge clk) begin
    if (rst) begin
      layer_active <= 1'b0;
    end else if (layer_start) begin
      layer_active <= 1'b1;
    end else if (last_read && last_group) begin
      layer_active <= 1'b0;
    end
  end

  logic position_clock;

  clock_gate u_position_gate (
    .clk         (clk),
    .enable      (last_read || rst || layer_start),
    .test_enable (scan_en),
    .gated_clk   (position_clock)
  );

  always_ff @(posedge position_clock) begin
    if (rst || layer_start) begin
      row <= '0;
      block <= '0;
      half <= 1'b0;
      row_base <= '0;
      block_base <= '0;
    end else if (last_read) begin
      half <= !half;
      if (half) begin
        if (block != cfg_cin_blocks) begin
          block <= block + 3'd1;
          block_base <= block_base + 8'd18;
        end else begin
          block <= '0;
          block_base <= '0;
          row <= row + 5'd1;
          if (cfg_stride2) begin
            row_base <= row_base == 2'd0 ? 2'd2 : row_base - 2'd1;
          end else begin
            row_base <= row_base == 2'd2 ? 2'd0 : row_base + 2'd1;
          end
        end
      end
    end
  end

  // Issue stage: the registers drive the row SRAMs
  logic       issue_compute;
  logic [1:0] issue_sram;
  logic       issue_half;
  logic [1:0] issue_kernel_row;
  logic [3:0] issue_pixel;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_read_enable <= '0;
      issue_compute <= 1'b0;
      block_done <= 1'b0;
      group_start <= 1'b0;
    end else begin
      row_read_enable <= start || priming ? 3'b111 : run ? run_enable : 3'b000;
      issue_compute <= run && (second || !cfg_stride2);
      block_done <= last_read && half;
      group_start <= start;
    end
  end

  always_ff @(posedge clk) begin
    row_read_address <= block_base + {3'd0, column};
    issue_sram <= sram_index;
    issue_half <= half;
    issue_kernel_row <= kernel_row;
    issue_pixel <= pixel;
  end

  // Arrival stage: the read data is valid
  logic [2:0] arrive_enable;
  logic       arrive_compute;
  logic       arrive_group_start;
  logic [1:0] arrive_sram;
  logic       arrive_half;
  logic [1:0] arrive_kernel_row;
  logic [3:0] arrive_pixel;

  always_ff @(posedge clk) begin
    if (rst) begin
      arrive_enable <= '0;
      arrive_compute <= 1'b0;
      arrive_group_start <= 1'b0;
    end else begin
      arrive_enable <= row_read_enable;
      arrive_compute <= issue_compute;
      arrive_group_start <= group_start;
    end
  end

  always_ff @(posedge clk) begin
    arrive_sram <= issue_sram;
    arrive_half <= issue_half;
    arrive_kernel_row <= issue_kernel_row;
    arrive_pixel <= issue_pixel;
  end

  // Slide the windows and latch the operands
  logic [31:0] incoming [3];
  logic [31:0] window_left [3];
  logic [31:0] window_middle [3];
  logic        window_clock [3];

  for (genvar sram = 0; sram < 3; sram++) begin : g_window
    assign incoming[sram] = arrive_half ? row_read_data[sram][63:32] : row_read_data[sram][31:0];

    clock_gate u_window_gate (
      .clk         (clk),
      .enable      (arrive_enable[sram]),
      .test_enable (scan_en),
      .gated_clk   (window_clock[sram])
    );

    logic [31:0] left;
    logic [31:0] middle;

    always_ff @(posedge window_clock[sram]) begin
      left <= middle;
      middle <= incoming[sram];
    end

    assign window_left[sram] = left;
    assign window_middle[sram] = middle;
  end

  logic [71:0]      taps_active [LANES];
  logic [2:0][31:0] operand;
  logic [2:0][7:0]  tap_operand [LANES];
  logic             operand_clock;
  logic             data_valid;
  logic             data_first;
  logic             data_last;
  logic [3:0]       data_pixel;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (arrive_compute),
    .test_enable (scan_en),
    .gated_clk   (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    operand[0] <= window_left[arrive_sram];
    operand[1] <= window_middle[arrive_sram];
    operand[2] <= incoming[arrive_sram];
    for (int lane = 0; lane < LANES; lane++) begin
      case (arrive_kernel_row)
        2'd0: tap_operand[lane] <= taps_active[lane][23:0];
        2'd1: tap_operand[lane] <= taps_active[lane][47:24];
        default: tap_operand[lane] <= taps_active[lane][71:48];
      endcase
    end
    data_first <= arrive_kernel_row == 2'd0;
    data_last <= arrive_kernel_row == 2'd2;
    data_pixel <= arrive_pixel;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= arrive_compute;
    end
  end

  // Product stage: unsigned pixel times signed tap
  logic signed [15:0] product [LANES][3];
  logic               product_clock;
  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic [3:0]         product_pixel;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (data_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  always_ff @(posedge product_clock) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int tap = 0; tap < 3; tap++) begin
        product[lane][tap] <= 16'($signed({1'b0, operand[tap][8*lane +: 8]}) * $signed(tap_operand[lane][tap]));
      end
    end
    product_first <= data_first;
    product_last <= data_last;
    product_pixel <= data_pixel;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= data_valid;
    end
  end

  // Accumulate stage: one kernel row a step, 20-bit sums
  logic signed [19:0] total [LANES];
  logic signed [19:0] accumulator [LANES];
  logic signed [19:0] result [LANES];
  logic               accumulator_clock;
  logic               result_clock;
  logic               result_load;

  assign result_load = product_valid && product_last;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_total
    assign total[lane] = 20'(product[lane][0]) + 20'(product[lane][1]) + 20'(product[lane][2])
                         + (product_first ? 20'sd0 : accumulator[lane]);
  end

  clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (product_valid && !product_last),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clock)
  );

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge accumulator_clock) begin
    accumulator <= total;
  end

  always_ff @(posedge result_clock) begin
    result <= total;
  end

  // Feed two requant pipes, lanes 0 and 1 then lanes 2 and 3
  logic       feed_first;
  logic       feed_second;
  logic [3:0] feed_pixel;
  logic       feed_group_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      feed_first <= 1'b0;
      feed_second <= 1'b0;
    end else begin
      feed_first <= result_load;
      feed_second <= feed_first;
    end
  end

  always_ff @(posedge clk) begin
    if (result_load) begin
      feed_pixel <= product_pixel;
      feed_group_end <= product_pixel == last_pixel;
    end
  end

  // Take the requant words of a new group with its first result
  logic [53:0] requant_next [LANES];
  logic [53:0] requant_active [LANES];
  logic        requant_clock;

  assign requant_take = result_load && product_pixel == 4'd0;

  clock_gate u_requant_gate (
    .clk         (clk),
    .enable      (requant_take),
    .test_enable (scan_en),
    .gated_clk   (requant_clock)
  );

  always_ff @(posedge requant_clock) begin
    requant_active <= requant_next;
  end

  logic [53:0] requant_even;
  logic [53:0] requant_odd;
  logic [4:0]  even_tag;

  assign requant_even = feed_second ? requant_active[2] : requant_active[0];
  assign requant_odd = feed_second ? requant_active[3] : requant_active[1];
  assign even_tag = {feed_group_end, feed_pixel};

  requant #(.ACC_WIDTH(20), .TAG_WIDTH(5)) u_requant_even (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .advance   (1'b1),
    .in_valid  (feed_first || feed_second),
    .in_acc    (feed_second ? result[2] : result[0]),
    .in_scale  (requant_even[15:0]),
    .in_bias   (requant_even[47:16]),
    .in_shift  (requant_even[53:48]),
    .in_tag    (even_tag),
    .out_valid (even_valid),
    .out_value (even_value),
    .out_tag   ({result_group_end, result_column})
  );

  requant #(.ACC_WIDTH(20), .TAG_WIDTH(1)) u_requant_odd (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .advance   (1'b1),
    .in_valid  (feed_first || feed_second),
    .in_acc    (feed_second ? result[3] : result[1]),
    .in_scale  (requant_odd[15:0]),
    .in_bias   (requant_odd[47:16]),
    .in_shift  (requant_odd[53:48]),
    .in_tag    (feed_second),
    .out_valid (odd_valid),
    .out_value (odd_value),
    .out_tag   (result_lane_pair)
  );

  // Take the taps of a new group when its first read arrives
  // The previous group's last read has taken its taps by then.
  logic [71:0] taps_next [LANES];
  logic        taps_clock;

  clock_gate u_taps_gate (
    .clk         (clk),
    .enable      (arrive_group_start),
    .test_enable (scan_en),
    .gated_clk   (taps_clock)
  );

  always_ff @(posedge taps_clock) begin
    taps_active <= taps_next;
  end

  always_ff @(posedge clk) begin
    if (rst || layer_start) begin
      taps_taken <= 1'b0;
    end else if (start) begin
      taps_taken <= 1'b1;
    end else if (requant_take) begin
      taps_taken <= 1'b0;
    end
  end

  // Prefetch the next group's 8 tap words and 4 requant words
  logic [3:0] fetch_index;
  logic [4:0] fetch_row;
  logic [2:0] fetch_block;
  logic       fetch_half;
  logic       fetch_start;
  logic       capture_valid;
  logic [3:0] capture_index;
  logic [3:0] address_index;
  logic [7:0] fetch_address;
  logic       fetched;

  assign fetched = capture_valid && capture_index == LAST_FETCH;
  assign fetch_start = layer_active && !dw_prm_req && !capture_valid && !next_loaded && !taps_taken
                       && fetch_row != cfg_out_rows;

  // Tap words 2c and 2c + 1 for lanes 0..3, then requant words 128 + c
  always_comb begin
    if (fetch_start) begin
      address_index = 4'd0;
    end else begin
      address_index = fetch_index + 4'd1;
    end
    if (address_index[3]) begin
      fetch_address = {2'b10, fetch_block, fetch_half, address_index[1:0]};
    end else begin
      fetch_address = {1'b0, fetch_block, fetch_half, address_index[2:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || layer_start) begin
      dw_prm_req <= 1'b0;
      fetch_index <= '0;
    end else if (fetch_start) begin
      dw_prm_req <= 1'b1;
      fetch_index <= '0;
    end else if (dw_prm_req && dw_prm_gnt) begin
      dw_prm_req <= fetch_index != LAST_FETCH;
      fetch_index <= fetch_index + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_start || (dw_prm_req && dw_prm_gnt)) begin
      dw_prm_addr <= fetch_address;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || layer_start) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= dw_prm_req && dw_prm_gnt;
    end
  end

  always_ff @(posedge clk) begin
    if (dw_prm_req && dw_prm_gnt) begin
      capture_index <= fetch_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || layer_start) begin
      next_loaded <= 1'b0;
    end else if (fetched) begin
      next_loaded <= 1'b1;
    end else if (requant_take) begin
      next_loaded <= 1'b0;
    end
  end

  logic fetch_clock;

  clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (fetched || rst || layer_start),
    .test_enable (scan_en),
    .gated_clk   (fetch_clock)
  );

  always_ff @(posedge fetch_clock) begin
    if (rst || layer_start) begin
      fetch_row <= '0;
      fetch_block <= '0;
      fetch_half <= 1'b0;
    end else if (fetched) begin
      fetch_half <= !fetch_half;
      if (fetch_half) begin
        if (fetch_block != cfg_cin_blocks) begin
          fetch_block <= fetch_block + 3'd1;
        end else begin
          fetch_block <= '0;
          fetch_row <= fetch_row + 5'd1;
        end
      end
    end
  end

  // Capture the words into the next-group registers
  for (genvar lane = 0; lane < LANES; lane++) begin : g_capture
    logic        tap_clock;
    logic        requant_capture_clock;
    logic [63:0] taps_low;
    logic [7:0]  tap_last;
    logic [53:0] requant_word;

    clock_gate u_tap_gate (
      .clk         (clk),
      .enable      (capture_valid && capture_index == {1'b0, 2'(lane), 1'b0}),
      .test_enable (scan_en),
      .gated_clk   (tap_clock)
    );

    always_ff @(posedge tap_clock) begin
      taps_low <= prm_rdata;
    end

    always_ff @(posedge clk) begin
      if (capture_valid && capture_index == {1'b0, 2'(lane), 1'b1}) begin
        tap_last <= prm_rdata[7:0];
      end
    end

    clock_gate u_requant_capture_gate (
      .clk         (clk),
      .enable      (capture_valid && capture_index == {2'b10, 2'(lane)}),
      .test_enable (scan_en),
      .gated_clk   (requant_capture_clock)
    );

    always_ff @(posedge requant_capture_clock) begin
      requant_word <= prm_rdata[53:0];
    end

    assign taps_next[lane] = {tap_last, taps_low};
    assign requant_next[lane] = requant_word;
  end

  // Check the pipeline spacing that the shared registers rely on
  assert property (@(posedge clk) disable iff (rst !== 1'b0) result_load |-> !feed_first && !feed_second);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) capture_valid |-> !next_loaded);

endmodule
