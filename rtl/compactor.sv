// Zero-drop compactor

module compactor (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [2:0]  cfg_cin_blocks,
  input  logic        layer_start,
  input  logic        group_start,
  output logic        compactor_ready,
  input  logic        even_valid,
  input  logic [7:0]  even_value,
  input  logic        odd_valid,
  input  logic [7:0]  odd_value,
  input  logic        result_lane_pair,
  input  logic [3:0]  result_column,
  input  logic        result_group_end,
  output logic        cw_valid,
  output logic [31:0] cw_data,
  output logic        cw_row_end,
  input  logic        cw_ready
);

  localparam int LANES = 4;
  localparam int SLOTS = 8;

  // Each lane keeps two buffers of 8 entry pairs: one group fills while the
  // previous one drains. An entry is {column, value}; end-of-channel and pads
  // are added on the way out from the lane's count.
  logic        fill_buffer;
  logic        drain_buffer;
  logic [1:0]  full;
  logic [4:0]  count [LANES][2];
  logic [23:0] slot [LANES][2][SLOTS];
  logic        drain_done;
  logic        group_complete;

  assign group_complete = odd_valid && result_lane_pair && result_group_end;

  // Fill the lane buffers
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic        lane_valid;
    logic [7:0]  value;
    logic        nonzero;
    logic [11:0] entry;
    logic [4:0]  filled;
    logic        slot_write;
    logic [23:0] slot_data;
    logic [11:0] pending;
    logic        pending_clock;

    assign value = lane[0] ? odd_value : even_value;
    assign lane_valid = (lane[0] ? odd_valid : even_valid) && result_lane_pair == lane[1];
    assign nonzero = value != 8'd0;
    assign entry = {result_column, value};
    assign filled = count[lane][fill_buffer];

    // Write a pair when its odd entry arrives, and the open pair at the group end
    assign slot_write = lane_valid && (filled[0] ? nonzero || result_group_end : nonzero && result_group_end);
    assign slot_data = {entry, filled[0] ? pending : entry};

    clock_gate u_pending_gate (
      .clk         (clk),
      .enable      (lane_valid && nonzero && !filled[0]),
      .test_enable (scan_en),
      .gated_clk   (pending_clock)
    );

    always_ff @(posedge pending_clock) begin
      pending <= entry;
    end

    assert property (@(posedge clk) disable iff (rst !== 1'b0) lane_valid && nonzero |-> !filled[4]);

    for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
      always_ff @(posedge clk) begin
        if (rst || layer_start) begin
          count[lane][buffer] <= '0;
        end else if (drain_done && drain_buffer == 1'(buffer)) begin
          count[lane][buffer] <= '0;
        end else if (lane_valid && nonzero && fill_buffer == 1'(buffer)) begin
          count[lane][buffer] <= count[lane][buffer] + 5'd1;
        end
      end

      for (genvar index = 0; index < SLOTS; index++) begin : g_slot
        logic        slot_clock;
        logic [23:0] pair;

        clock_gate u_slot_gate (
          .clk         (clk),
          .enable      (slot_write && fill_buffer == 1'(buffer) && filled[3:1] == 3'(index)),
          .test_enable (scan_en),
          .gated_clk   (slot_clock)
        );

        always_ff @(posedge slot_clock) begin
          pair <= slot_data;
        end

        assign slot[lane][buffer][index] = pair;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || layer_start) begin
      fill_buffer <= 1'b0;
    end else if (group_complete) begin
      fill_buffer <= !fill_buffer;
    end
  end

  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (rst || layer_start) begin
        full[buffer] <= 1'b0;
      end else if (group_complete && fill_buffer == 1'(buffer)) begin
        full[buffer] <= 1'b1;
      end else if (drain_done && drain_buffer == 1'(buffer)) begin
        full[buffer] <= 1'b0;
      end
    end
  end

  // Let a group start while fewer than two are open
  logic [1:0] groups_open;
  logic [1:0] groups_open_next;

  assign groups_open_next = groups_open + {1'b0, group_start} - {1'b0, drain_done};

  always_ff @(posedge clk) begin
    if (rst || layer_start) begin
      groups_open <= '0;
      compactor_ready <= 1'b0;
    end else begin
      groups_open <= groups_open_next;
      compactor_ready <= groups_open_next < 2'd2;
    end
  end

  // Drain position
  logic [1:0]  drain_lane;
  logic [2:0]  drain_word;
  logic [3:0]  drain_group;
  logic        drain_active;
  logic        load;
  logic [4:0]  drained;
  logic [23:0] pair;
  logic [2:0]  last_word;
  logic        lane_end;
  logic        row_end;

  assign drain_active = full[drain_buffer];
  assign load = drain_active && (!cw_valid || cw_ready);
  assign drained = count[drain_lane][drain_buffer];
  assign pair = slot[drain_lane][drain_buffer][drain_word];
  assign lane_end = drain_word == last_word;
  assign drain_done = load && lane_end && drain_lane == 2'd3;
  assign row_end = drain_group == {cfg_cin_blocks, 1'b1};

  // Round the channel up to a multiple of 4 entries, at least one
  always_comb begin
    if (drained <= 5'd4) begin
      last_word = 3'd1;
    end else if (drained <= 5'd8) begin
      last_word = 3'd3;
    end else if (drained <= 5'd12) begin
      last_word = 3'd5;
    end else begin
      last_word = 3'd7;
    end
  end

  logic drain_clock;

  clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (load || rst || layer_start),
    .test_enable (scan_en),
    .gated_clk   (drain_clock)
  );

  always_ff @(posedge drain_clock) begin
    if (rst || layer_start) begin
      drain_lane <= '0;
      drain_word <= '0;
      drain_group <= '0;
      drain_buffer <= 1'b0;
    end else if (load) begin
      if (!lane_end) begin
        drain_word <= drain_word + 3'd1;
      end else begin
        drain_word <= '0;
        drain_lane <= drain_lane + 2'd1;
        if (drain_lane == 2'd3) begin
          drain_buffer <= !drain_buffer;
          drain_group <= row_end ? 4'd0 : drain_group + 4'd1;
        end
      end
    end
  end

  // Build the word: entries past the count are pads, and an empty channel
  // gets one end-of-channel entry with value 0
  logic [4:0]  even_index;
  logic [4:0]  odd_index;
  logic [15:0] even_entry;
  logic [15:0] odd_entry;

  assign even_index = {1'b0, drain_word, 1'b0};
  assign odd_index = {1'b0, drain_word, 1'b1};

  always_comb begin
    if (even_index < drained) begin
      even_entry = {3'd0, even_index + 5'd1 == drained, pair[11:0]};
    end else if (drained == 5'd0 && drain_word == 3'd0) begin
      even_entry = 16'h1000;
    end else begin
      even_entry = 16'h0000;
    end
    if (odd_index < drained) begin
      odd_entry = {3'd0, odd_index + 5'd1 == drained, pair[23:12]};
    end else begin
      odd_entry = 16'h0000;
    end
  end

  // Output register
  logic word_clock;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock) begin
    cw_data <= {odd_entry, even_entry};
    cw_row_end <= lane_end && drain_lane == 2'd3 && row_end;
  end

  always_ff @(posedge clk) begin
    if (rst || layer_start) begin
      cw_valid <= 1'b0;
    end else if (load) begin
      cw_valid <= 1'b1;
    end else if (cw_ready) begin
      cw_valid <= 1'b0;
    end
  end

  // Check that no group arrives for a buffer still in use, nor overfills a lane
  assert property (@(posedge clk) disable iff (rst !== 1'b0) group_complete |-> !full[fill_buffer]);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) groups_open_next <= 2'd2);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (even_valid || odd_valid) |-> !full[fill_buffer]);

endmodule
