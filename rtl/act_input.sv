// Activation input buffer

module act_input (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [2:0]       cfg_cin_blocks,
  input  logic             cfg_stride2,
  input  logic [4:0]       cfg_out_rows,
  input  logic             layer_start,
  input  logic [63:0]      act_tdata,
  input  logic             act_tvalid,
  output logic             act_tready,
  input  logic             act_tlast,
  output logic             tlast_error,
  input  logic [2:0]       row_read_enable,
  input  logic [7:0]       row_read_address,
  output logic [2:0][63:0] row_read_data,
  input  logic             block_done,
  output logic             block_ready
);

  localparam logic [4:0] LAST_PIXEL = 5'd17;

  // Last input row of the layer: stride x rows + 1
  logic [4:0] last_row;

  assign last_row = cfg_stride2 ? {cfg_out_rows[3:0], 1'b1} : cfg_out_rows + 5'd1;

  // Count accepted beats
  logic       accepting;
  logic       accept;
  logic [4:0] accept_pixel;
  logic [2:0] accept_block;
  logic [4:0] accept_row;
  logic       accept_row_end;
  logic       accept_layer_end;

  assign accept = act_tvalid & act_tready;
  assign accept_row_end = accept_pixel == LAST_PIXEL && accept_block == cfg_cin_blocks;
  assign accept_layer_end = accept_row_end && accept_row == last_row;

  logic accept_clock;

  clock_gate u_accept_gate (
    .clk         (clk),
    .enable      (accept || rst || layer_start),
    .test_enable (scan_en),
    .gated_clk   (accept_clock)
  );

  always_ff @(posedge accept_clock) begin
    if (rst || layer_start) begin
      accept_pixel <= '0;
      accept_block <= '0;
      accept_row <= '0;
    end else if (accept) begin
      if (accept_pixel != LAST_PIXEL) begin
        accept_pixel <= accept_pixel + 5'd1;
      end else if (accept_block != cfg_cin_blocks) begin
        accept_pixel <= '0;
        accept_block <= accept_block + 3'd1;
      end else begin
        accept_pixel <= '0;
        accept_block <= '0;
        accept_row <= accept_row + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      accepting <= 1'b0;
    end else if (layer_start) begin
      accepting <= 1'b1;
    end else if (accept && accept_layer_end) begin
      accepting <= 1'b0;
    end
  end

  // Check tlast against the configured row size
  always_ff @(posedge clk) begin
    if (rst) begin
      tlast_error <= 1'b0;
    end else begin
      tlast_error <= accept && (act_tlast != accept_row_end);
    end
  end

  // Skid buffer of two beats
  logic [63:0] beat_data [2];
  logic        beat_clock [2];
  logic        push_slot;
  logic        pop_slot;
  logic [1:0]  beat_count;
  logic [1:0]  beat_count_next;
  logic        pop;
  logic        head_valid;
  logic [63:0] head_data;

  for (genvar slot = 0; slot < 2; slot++) begin : g_beat
    clock_gate u_beat_gate (
      .clk         (clk),
      .enable      (accept && push_slot == 1'(slot)),
      .test_enable (scan_en),
      .gated_clk   (beat_clock[slot])
    );

    logic [63:0] data;

    always_ff @(posedge beat_clock[slot]) begin
      data <= act_tdata;
    end

    assign beat_data[slot] = data;
  end

  assign head_valid = beat_count != 2'd0;
  assign head_data = beat_data[pop_slot];
  assign beat_count_next = beat_count + {1'b0, accept} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (rst || layer_start) begin
      push_slot <= 1'b0;
      pop_slot <= 1'b0;
      beat_count <= '0;
    end else begin
      push_slot <= push_slot ^ accept;
      pop_slot <= pop_slot ^ pop;
      beat_count <= beat_count_next;
    end
  end

  // Take a beat only while the layer still expects one and the buffer has room
  always_ff @(posedge clk) begin
    if (rst) begin
      act_tready <= 1'b0;
    end else if (layer_start) begin
      act_tready <= 1'b1;
    end else begin
      act_tready <= accepting && !(accept && accept_layer_end) && beat_count_next != 2'd2;
    end
  end

  // Depthwise read position
  logic [2:0] read_block;
  logic [4:0] first_row;
  logic [4:0] stride;

  assign stride = cfg_stride2 ? 5'd2 : 5'd1;

  always_ff @(posedge clk) begin
    if (rst || layer_start) begin
      read_block <= '0;
      first_row <= '0;
    end else if (block_done) begin
      if (read_block != cfg_cin_blocks) begin
        read_block <= read_block + 3'd1;
      end else begin
        read_block <= '0;
        first_row <= first_row + stride;
      end
    end
  end

  // Write position
  logic [4:0] write_pixel;
  logic [2:0] write_block;
  logic [4:0] write_row;
  logic [7:0] write_address;
  logic [1:0] write_sram;

  logic write_clock;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (pop || rst || layer_start),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    if (rst || layer_start) begin
      write_pixel <= '0;
      write_block <= '0;
      write_row <= '0;
      write_address <= '0;
      write_sram <= '0;
    end else if (pop) begin
      if (write_pixel != LAST_PIXEL) begin
        write_pixel <= write_pixel + 5'd1;
        write_address <= write_address + 8'd1;
      end else if (write_block != cfg_cin_blocks) begin
        write_pixel <= '0;
        write_block <= write_block + 3'd1;
        write_address <= write_address + 8'd1;
      end else begin
        write_pixel <= '0;
        write_block <= '0;
        write_row <= write_row + 5'd1;
        write_address <= '0;
        write_sram <= write_sram == 2'd2 ? 2'd0 : write_sram + 2'd1;
      end
    end
  end

  // Decide whether the head beat may overwrite the oldest row
  // Row r replaces row r - 3 in the same SRAM. That row is free once it lies
  // below the current output row's first input row, and block by block while it
  // is needed only by the current output row.
  logic       discard;
  logic       row_free;
  logic       block_free;
  logic       write_request;
  logic [4:0] free_limit;
  logic [4:0] shared_limit;

  assign discard = cfg_stride2 && write_row == last_row;
  assign free_limit = first_row + 5'd3;
  assign shared_limit = free_limit + stride;
  assign row_free = write_row < free_limit;
  assign block_free = write_row < shared_limit && read_block > write_block;
  assign write_request = head_valid && !discard && (row_free || block_free);
  assign pop = head_valid && (discard || (write_request && !row_read_enable[write_sram]));

  // Report when the current read block is complete in all three rows
  logic [4:0] need_row;
  logic       written;

  assign need_row = first_row + 5'd2;
  assign written = write_row > need_row || (write_row == need_row && write_block > read_block);

  always_ff @(posedge clk) begin
    if (rst || layer_start) begin
      block_ready <= 1'b0;
    end else begin
      block_ready <= written && !block_done;
    end
  end

  // Row SRAMs: depthwise reads win over writes
  logic [2:0] sram_ce;
  logic [2:0] sram_we;
  logic [7:0] sram_address [3];

  for (genvar row = 0; row < 3; row++) begin : g_row
    assign sram_we[row] = write_request && write_sram == row && !row_read_enable[row];
    assign sram_ce[row] = row_read_enable[row] || sram_we[row];
    assign sram_address[row] = row_read_enable[row] ? row_read_address : write_address;
  end

  sram_256x64 u_row_sram0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (sram_ce[0]),
    .we      (sram_we[0]),
    .addr    (sram_address[0]),
    .wdata   (head_data),
    .rdata   (row_read_data[0])
  );

  sram_256x64 u_row_sram1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (sram_ce[1]),
    .we      (sram_we[1]),
    .addr    (sram_address[1]),
    .wdata   (head_data),
    .rdata   (row_read_data[1])
  );

  sram_256x64 u_row_sram2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (sram_ce[2]),
    .we      (sram_we[2]),
    .addr    (sram_address[2]),
    .wdata   (head_data),
    .rdata   (row_read_data[2])
  );

  // Check the buffer never overflows
  assert property (@(posedge clk) disable iff (rst !== 1'b0) beat_count <= 2'd2);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) accept |-> beat_count != 2'd2 || pop);

endmodule
