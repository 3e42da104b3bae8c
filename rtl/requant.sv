// Requantization pipe

module requant #(
  parameter int ACC_WIDTH = 22,
  parameter int TAG_WIDTH = 8,
  parameter bit GATED = 1'b0
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic                        advance,
  input  logic                        in_valid,
  input  logic signed [ACC_WIDTH-1:0] in_acc,
  input  logic signed [15:0]          in_scale,
  input  logic signed [31:0]          in_bias,
  input  logic [5:0]                  in_shift,
  input  logic [TAG_WIDTH-1:0]        in_tag,
  output logic                        out_valid,
  output logic [7:0]                  out_value,
  output logic [TAG_WIDTH-1:0]        out_tag
);

  localparam int LATENCY = 4;
  localparam int LOW_WIDTH = ACC_WIDTH + 9;
  localparam int HIGH_WIDTH = ACC_WIDTH + 8;
  localparam int SUM_WIDTH = 40;

  // Clock the stage registers through a gate when the pipe stalls often
  // A free-running pipe (advance tied high) keeps the plain clock, since a gate whose enable is
  // held high would leave its registers untimed in the layout tool.
  logic stage_clk;
  logic load;

  generate
    if (GATED) begin : g_gated
      clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
      );
      assign load = 1'b1;
    end else begin : g_free
      assign stage_clk = clk;
      assign load = advance;
    end
  endgenerate

  // Stage 1: two partial products of acc x scale
  logic signed [LOW_WIDTH-1:0]  product_low_next;
  logic signed [HIGH_WIDTH-1:0] product_high_next;
  logic signed [LOW_WIDTH-1:0]  product_low;
  logic signed [HIGH_WIDTH-1:0] product_high;
  logic signed [31:0]           bias_1;
  logic                         round_1;
  logic [5:0]                   amount_1;
  logic [TAG_WIDTH-1:0]         tag_1;

  // The scale splits into an unsigned low byte and a signed high byte.
  assign product_low_next = in_acc * $signed({1'b0, in_scale[7:0]});
  assign product_high_next = in_acc * $signed(in_scale[15:8]);

  always_ff @(posedge stage_clk) begin
    if (load) begin
      product_low <= product_low_next;
      product_high <= product_high_next;
      bias_1 <= in_bias;
      round_1 <= in_shift != 6'd0;
      amount_1 <= in_shift - 6'd1;
      tag_1 <= in_tag;
    end
  end

  // Stage 2: scaled sum minus bias
  logic signed [SUM_WIDTH-1:0] sum_next;
  logic signed [SUM_WIDTH-1:0] sum_2;
  logic                        round_2;
  logic [5:0]                  amount_2;
  logic [TAG_WIDTH-1:0]        tag_2;

  assign sum_next = (SUM_WIDTH'(product_high) <<< 8) + SUM_WIDTH'(product_low) - SUM_WIDTH'(bias_1);

  always_ff @(posedge stage_clk) begin
    if (load) begin
      sum_2 <= sum_next;
      round_2 <= round_1;
      amount_2 <= round_1 ? amount_1 : 6'd0;
      tag_2 <= tag_1;
    end
  end

  // Stage 3: shift by (shift - 1) and classify the range
  // Rounding half up is done as ((sum >>> (shift - 1)) + 1) >>> 1, which equals
  // (sum + 2^(shift-1)) >>> shift and keeps the wide add out of this stage.
  logic signed [SUM_WIDTH-1:0] shifted;
  logic                        negative_3;
  logic                        large_3;
  logic [9:0]                  low_3;
  logic                        round_3;
  logic [TAG_WIDTH-1:0]        tag_3;

  assign shifted = sum_2 >>> amount_2;

  always_ff @(posedge stage_clk) begin
    if (load) begin
      negative_3 <= shifted[SUM_WIDTH-1];
      large_3 <= |shifted[SUM_WIDTH-2:10];
      low_3 <= shifted[9:0];
      round_3 <= round_2;
      tag_3 <= tag_2;
    end
  end

  // Stage 4: round, ReLU and saturate
  logic [9:0] rounded;
  logic [9:0] result;
  logic [7:0] value_next;

  assign rounded = {1'b0, low_3[9:1]} + {9'd0, low_3[0]};
  assign result = round_3 ? rounded : low_3;

  always_comb begin
    if (negative_3) begin
      value_next = 8'd0;
    end else if (large_3 || result > 10'd255) begin
      value_next = 8'd255;
    end else begin
      value_next = result[7:0];
    end
  end

  always_ff @(posedge stage_clk) begin
    if (load) begin
      out_value <= value_next;
      out_tag <= tag_3;
    end
  end

  // Advance the valid flags
  logic [LATENCY-1:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else if (advance) begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
    end
  end

  assign out_valid = valid_pipe[LATENCY-1];

endmodule
