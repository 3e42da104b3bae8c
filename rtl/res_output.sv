// Result stream output

module res_output (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        layer_start,
  input  logic [4:0]  cfg_out_rows,

  // Requantized results, two bytes a step
  input  logic        result_valid,
  input  logic [7:0]  result_even,
  input  logic [7:0]  result_odd,
  input  logic        result_beat_end,
  input  logic        result_row_end,
  output logic        result_advance,

  // Result stream
  output logic [63:0] res_tdata,
  output logic        res_tvalid,
  output logic        res_tlast,
  input  logic        res_tready,

  // Progress
  output logic [4:0]  rows_done,
  output logic        layer_done
);

  logic        capture;
  logic        beat_clock;
  logic [63:0] beat_data;
  logic        beat_full;
  logic        beat_last;
  logic        beat_push;

  logic        skid_valid;
  logic        skid_clock;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        skid_load;

  logic        out_take;
  logic        out_load;
  logic        out_clock;

  // Take a step while the beat has room or can leave this cycle
  assign result_advance = ~beat_full | ~skid_valid;
  assign capture = result_advance & result_valid;
  assign beat_push = beat_full & ~skid_valid;

  // Shift two bytes a step into the beat, lowest channels first
  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_data <= {result_odd, result_even, beat_data[63:16]};
    beat_last <= result_row_end;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_full <= 1'b0;
    end else if (capture & result_beat_end) begin
      beat_full <= 1'b1;
    end else if (beat_push) begin
      beat_full <= 1'b0;
    end
  end

  // Output register and skid entry
  // The upstream side sees only the skid entry, so res_tready reaches no
  // further than these two registers.
  assign out_take = res_tvalid & res_tready;
  assign out_load = skid_valid ? out_take : (beat_push & (~res_tvalid | res_tready));
  assign skid_load = beat_push & res_tvalid & ~res_tready;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clock)
  );

  always_ff @(posedge out_clock) begin
    res_tdata <= skid_valid ? skid_data : beat_data;
  end

  // Reset tlast so that no control output is unknown after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      res_tlast <= 1'b0;
    end else if (out_load) begin
      res_tlast <= skid_valid ? skid_last : beat_last;
    end
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= beat_data;
    skid_last <= beat_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      res_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_load) begin
        res_tvalid <= 1'b1;
      end else if (out_take) begin
        res_tvalid <= 1'b0;
      end
      if (skid_load) begin
        skid_valid <= 1'b1;
      end else if (out_take) begin
        skid_valid <= 1'b0;
      end
    end
  end

  // Count rows and flag the last beat of the layer as it is taken
  always_ff @(posedge clk) begin
    if (rst | layer_start) begin
      rows_done <= '0;
    end else if (out_take & res_tlast) begin
      rows_done <= rows_done + 5'd1;
    end
  end

  assign layer_done = out_take & res_tlast & (rows_done == cfg_out_rows - 5'd1);

endmodule
