// AHB-Lite slave

module ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,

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

  input  logic        npu_rst,
  output logic        host_req,
  output logic [1:0]  host_region,
  output logic [9:0]  host_offset,
  output logic        host_write,
  output logic [31:0] host_wdata,
  input  logic        host_ack,
  input  logic [31:0] host_rdata,
  input  logic        host_error
);

  localparam logic [1:0] REGION_WEIGHT = 2'd0;
  localparam logic [1:0] REGION_PARAM = 2'd1;
  localparam logic [1:0] REGION_CONTROL = 2'd2;

  localparam logic [2:0] REG_STATUS = 3'd2;
  localparam logic [2:0] REG_ROWS_DONE = 3'd3;
  localparam logic [2:0] REG_BUSY_CYCLES = 3'd4;

  typedef enum logic [1:0] {
    IDLE,
    ARM,
    WAIT,
    ERROR
  } state_t;

  state_t state;
  logic ack_sync;
  logic npu_in_reset;
  logic [1:0] holdoff;

  // Synchronize the acknowledge and the npu reset state
  sync_2ff u_ack_sync (
    .clk (hclk),
    .rst (1'b0),
    .d   (host_ack),
    .q   (ack_sync)
  );

  sync_2ff u_npu_reset_sync (
    .clk (hclk),
    .rst (1'b0),
    .d   (npu_rst),
    .q   (npu_in_reset)
  );

  // Decode the address phase
  logic transfer;
  logic word_access;
  logic in_weight;
  logic in_param;
  logic in_control;
  logic read_only;
  logic legal;
  logic status_read;
  logic [1:0] region;

  assign transfer = hsel & hready & htrans[1];
  assign word_access = (hsize == 3'b010) & (haddr[1:0] == 2'b00);
  assign in_weight = haddr[15:12] == 4'h0;
  assign in_param = haddr[15:11] == 5'b00010;
  assign in_control = (haddr[15:5] == 11'h100) & (haddr[4:2] <= REG_BUSY_CYCLES);
  assign read_only = (haddr[4:2] == REG_ROWS_DONE) | (haddr[4:2] == REG_BUSY_CYCLES);
  assign legal = word_access & (in_weight | in_param | (in_control & ~(hwrite & read_only)));
  assign status_read = in_control & (haddr[4:2] == REG_STATUS) & ~hwrite;

  always_comb begin
    if (in_weight) begin
      region = REGION_WEIGHT;
    end else if (in_param) begin
      region = REGION_PARAM;
    end else begin
      region = REGION_CONTROL;
    end
  end

  // Hold the address phase of an access bound for the npu side
  logic phase_load;
  logic phase_clk;
  logic [1:0] phase_region;
  logic [9:0] phase_offset;
  logic phase_write;
  logic phase_status_read;

  assign phase_load = (state == IDLE) & transfer;

  clock_gate u_phase_gate (
    .clk         (hclk),
    .enable      (phase_load),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    phase_region <= region;
    phase_offset <= haddr[11:2];
    phase_write <= hwrite;
  end

  assign phase_status_read = (phase_region == REGION_CONTROL) & (phase_offset[2:0] == REG_STATUS) & ~phase_write;

  // Raise a request once the previous handshake has ended
  logic raise;
  logic answer;

  assign raise = hresetn & (state == ARM) & ~npu_in_reset & ~host_req & ~ack_sync & (holdoff == 2'd0);
  assign answer = host_req & ack_sync;

  // The npu side answers every request, in reset too, so the request falls on its acknowledge and
  // survives hresetn. Only both resets together clear it, which also defines it at power-up.
  always_ff @(posedge hclk) begin
    if (!hresetn & npu_in_reset) begin
      host_req <= 1'b0;
    end else if (answer) begin
      host_req <= 1'b0;
    end else if (raise) begin
      host_req <= 1'b1;
    end
  end

  // Hold off the next request after every fall of this one. A request cleared by both resets can
  // still draw a refusal for three npu_clk cycles, and four hclk cycles let that acknowledge pass.
  always_ff @(posedge hclk) begin
    if ((!hresetn & npu_in_reset) | answer) begin
      holdoff <= 2'd3;
    end else if (holdoff != 2'd0) begin
      holdoff <= holdoff - 2'd1;
    end
  end

  // Capture the request registers with the rising request
  logic request_clk;

  clock_gate u_request_gate (
    .clk         (hclk),
    .enable      (raise),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    host_region <= phase_region;
    host_offset <= phase_offset;
    host_write <= phase_write;
    host_wdata <= hwdata;
  end

  // Run the transfer
  logic local_status;
  logic rdata_load;
  logic rdata_clk;

  assign local_status = ((state == IDLE) & transfer & legal & status_read & npu_in_reset)
                      | ((state == ARM) & npu_in_reset & phase_status_read);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (transfer & ~legal) begin
            state <= ERROR;
            hreadyout <= 1'b0;
            hresp <= 1'b1;
          end else if (local_status) begin
            hreadyout <= 1'b1;
            hresp <= 1'b0;
          end else if (transfer & npu_in_reset) begin
            state <= ERROR;
            hreadyout <= 1'b0;
            hresp <= 1'b1;
          end else if (transfer) begin
            state <= ARM;
            hreadyout <= 1'b0;
            hresp <= 1'b0;
          end else begin
            hreadyout <= 1'b1;
            hresp <= 1'b0;
          end
        end
        ARM: begin
          if (local_status) begin
            state <= IDLE;
            hreadyout <= 1'b1;
          end else if (npu_in_reset) begin
            state <= ERROR;
            hresp <= 1'b1;
          end else if (raise) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (ack_sync & host_error) begin
            state <= ERROR;
            hresp <= 1'b1;
          end else if (ack_sync) begin
            state <= IDLE;
            hreadyout <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
          hreadyout <= 1'b1;
          hresp <= 1'b1;
        end
      endcase
    end
  end

  // Load the read data
  assign rdata_load = local_status | ((state == WAIT) & ack_sync);

  clock_gate u_rdata_gate (
    .clk         (hclk),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (local_status) begin
      hrdata <= 32'd0;
    end else begin
      hrdata <= host_rdata;
    end
  end

  // Handshake rules
  property request_waits_for_ack_low;
    @(posedge hclk) disable iff (!hresetn) $rose(host_req) |-> $past(~ack_sync);
  endproperty

  // A request falls on its acknowledge, or where both resets clear it
  property request_ends_with_ack;
    @(posedge hclk) disable iff (!hresetn) $fell(host_req) |-> $past(ack_sync) | $past(~hresetn);
  endproperty

  property request_held_off;
    @(posedge hclk) disable iff (!hresetn) $rose(host_req) |-> ~$past(host_req, 2) & ~$past(host_req, 3) & ~$past(host_req, 4);
  endproperty

  assert property (request_waits_for_ack_low);
  assert property (request_ends_with_ack);
  assert property (request_held_off);

endmodule
