// Convolution engine testbench
`timescale 1ns/1ps

module dsc_engine_tb;

  // Buffer sizes
  localparam int CASE_MAX   = 4096;
  localparam int STREAM_MAX = 16384;
  localparam int LAYER_MAX  = 64;
  localparam int XFER_MAX   = 96;

  // Clocks and input drive times
  localparam realtime HCLK_HALF   = 1.25;
  localparam longint  HCLK_PS     = 2500;
  localparam longint  HCLK_START  = 732;
  localparam longint  NPU_START   = 500;
  localparam realtime NPU_DRIVE   = 0.2;
  localparam realtime AHB_DRIVE   = 0.6;
  localparam int      AHB_TIMEOUT = 400;

  // Register map
  localparam logic [15:0] A_PARAM     = 16'h1000;
  localparam logic [15:0] A_CTRL      = 16'h2000;
  localparam logic [15:0] A_LAYER     = 16'h2004;
  localparam logic [15:0] A_STATUS    = 16'h2008;
  localparam logic [15:0] A_ROWS_DONE = 16'h200C;
  localparam logic [15:0] A_BUSY_CYC  = 16'h2010;
  localparam logic [31:0] LAYER_RESET = 32'h0001_0000;
  localparam logic [31:0] LAYER_MASK  = 32'h001F_0177;

  localparam logic [1:0] T_IDLE   = 2'b00;
  localparam logic [1:0] T_BUSY   = 2'b01;
  localparam logic [1:0] T_NONSEQ = 2'b10;
  localparam logic [1:0] T_SEQ    = 2'b11;

  localparam logic [64:0]  BEAT_UNSET   = {1'b1, 64'h5A5A_A5A5_C3C3_3C3C};
  localparam logic [127:0] WEIGHT_UNSET = {4{32'hDEAD_5A5A}};
  localparam logic [63:0]  PARAM_UNSET  = {2{32'hBEEF_A5A5}};

  // Engine ports
  logic        npu_clk = 1'b0;
  logic        npu_rst_n = 1'b0;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic [63:0] act_tdata = '0;
  logic        act_tvalid = 1'b0;
  logic        act_tlast = 1'b0;
  wire         act_tready;
  wire  [63:0] res_tdata;
  wire         res_tvalid;
  wire         res_tlast;
  logic        res_tready = 1'b0;
  logic        hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = T_IDLE;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic        hready = 1'b1;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  dsc_engine dut (
    .npu_clk    (npu_clk),
    .npu_rst_n  (npu_rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .act_tdata  (act_tdata),
    .act_tvalid (act_tvalid),
    .act_tready (act_tready),
    .act_tlast  (act_tlast),
    .res_tdata  (res_tdata),
    .res_tvalid (res_tvalid),
    .res_tready (res_tready),
    .res_tlast  (res_tlast),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Messages, random numbers
  // ---------------------------------------------------------------------------

  int errors = 0;
  int max_errors = 1;
  string test_name = "workload";
  string cases_dir = "tests/cases";
  int unsigned rng_state = 32'h2545_F491;

  function automatic void note(input string msg);
    $display("%11.3f ns  %s", $realtime, msg);
  endfunction

  // Failures are reported by one process, so that each check stays small
  string fail_text [0:63];
  int    fail_count = 0;

  function automatic void fail(input string msg);
    if (fail_count - errors < 64) fail_text[fail_count % 64] = $sformatf("%11.3f ns  CHECK FAILED %s", $realtime, msg);
    fail_count++;
  endfunction

  initial begin : failure_report
    string msg;
    forever begin
      wait (fail_count > errors);
      msg = fail_text[errors % 64];
      errors++;
      $display("%s", msg);
      if (errors >= max_errors) begin
        $display("BENCH FAIL");
        $error("%s", msg);
        $finish;
      end else begin
        $error("%s", msg);
      end
    end
  end

  function automatic int unsigned rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int rand_range(input int low, input int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic string response(input bit error);
    string name;
    name = "OKAY";
    if (error) name = "ERROR";
    return name;
  endfunction

  function automatic bit chance(input int percent);
    return int'(rand32() % 100) < percent;
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  realtime npu_period = 0.943;
  longint  npu_period_ps = 943;
  realtime npu_high = 0.471;
  realtime npu_low = 0.472;
  longint  npu_cycle = 0;
  longint  hclk_cycle = 0;

  initial begin : npu_clock
    realtime period_arg;
    if ($value$plusargs("period_ns=%f", period_arg)) npu_period = period_arg;
    npu_period_ps = longint'(npu_period * 1000.0);
    npu_high = real'(npu_period_ps / 2) / 1000.0;
    npu_low = real'(npu_period_ps - npu_period_ps / 2) / 1000.0;
    #(real'(NPU_START) / 1000.0);
    forever begin
      npu_clk = 1'b1;
      #(npu_high);
      npu_clk = 1'b0;
      #(npu_low);
    end
  end

  // A phase search (hclk_phase_window) may stretch one low phase of the bus clock by less than
  // an npu_clk period. hclk_shift_ps sums the stretches, so that the bus side knows its edges.
  longint hclk_stretch_ps = 0;
  longint hclk_shift_ps = 0;
  int     phase_searches = 0;
  int     phase_stretches = 0;
  longint phase_stretch_max_ps = 0;

  // The bus clock starts at a phase that is not a multiple of the engine clock
  initial begin : bus_clock
    longint stretch;
    #(real'(HCLK_START) / 1000.0);
    forever begin
      hclk = 1'b1;
      #(HCLK_HALF);
      hclk = 1'b0;
      if (hclk_stretch_ps > 0) begin
        stretch = hclk_stretch_ps;
        hclk_stretch_ps = 0;
        hclk_shift_ps += stretch;
        #(real'(HCLK_PS / 2 + stretch) / 1000.0);
      end else begin
        #(HCLK_HALF);
      end
    end
  end

  always @(posedge npu_clk) npu_cycle <= npu_cycle + 1;
  always @(posedge hclk) hclk_cycle <= hclk_cycle + 1;

  // Read the time into a variable first: Verilator 5.046 rounds $realtime to whole ns inside this expression
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // Time from t_ps to the next engine clock edge
  function automatic longint npu_phase_after(input longint t_ps);
    longint offset;
    offset = (NPU_START - t_ps) % npu_period_ps;
    if (offset < 0) offset += npu_period_ps;
    return offset;
  endfunction

  // ---------------------------------------------------------------------------
  // Engine reset watch
  // ---------------------------------------------------------------------------

  // Edges counted since npu_rst_n fell and since it rose; -1 while not yet risen
  int  reset_fall_edges = 1000;
  int  reset_rise_edges = 1000;
  bit  reset_fell_mark = 1'b0;
  bit  reset_rose_mark = 1'b0;
  bit  reset_bypassed = 1'b0;
  bit  checks_on = 1'b0;

  longint reset_fell_ps = 0;
  longint reset_rose_ps = 0;

  always @(negedge npu_rst_n) begin
    reset_fell_mark = 1'b1;
    reset_fell_ps = now_ps();
  end

  always @(posedge npu_rst_n) begin
    reset_rose_mark = 1'b1;
    reset_rose_ps = now_ps();
  end

  initial begin : reset_watch
    forever begin
      @(posedge npu_clk);
      if (reset_fell_mark) begin
        reset_fall_edges = 0;
        reset_rise_edges = -1;
        reset_fell_mark = 1'b0;
      end
      if (reset_rose_mark) begin
        reset_rise_edges = 0;
        reset_rose_mark = 1'b0;
      end
      if (reset_fall_edges < 1000) reset_fall_edges++;
      if (reset_rise_edges >= 0 && reset_rise_edges < 1000) reset_rise_edges++;
    end
  end

  // Streams must be stopped from the third edge after npu_rst_n falls until the internal reset ends
  function automatic bit in_reset_hold();
    return !reset_bypassed && reset_fall_edges >= 3 && (reset_rise_edges < 0 || reset_rise_edges <= 4);
  endfunction

  function automatic bit in_reset_window();
    return !reset_bypassed && reset_fall_edges < 1000 && (reset_rise_edges < 0 || reset_rise_edges <= 6);
  endfunction

  initial begin : reset_output_check
    forever begin
      @(negedge npu_clk);
      if (checks_on && in_reset_hold()) begin
        if (act_tready !== 1'b0) fail("act_tready is not low while the engine is in reset");
        if (res_tvalid !== 1'b0) fail("res_tvalid is not low while the engine is in reset");
      end
    end
  end

  // One pulse on npu_rst_n, started from the main sequence
  event    pulse_event;
  realtime pulse_delay = 0.0;
  realtime pulse_width = 1.0;

  initial begin : reset_pulser
    forever begin
      @(pulse_event);
      #(pulse_delay);
      npu_rst_n = 1'b0;
      #(pulse_width);
      npu_rst_n = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Layer table
  // ---------------------------------------------------------------------------

  string   lay_name      [0:LAYER_MAX-1];
  int      lay_word      [0:LAYER_MAX-1];
  int      lay_rows      [0:LAYER_MAX-1];
  int      lay_row_beats [0:LAYER_MAX-1];
  int      lay_px        [0:LAYER_MAX-1];
  int      lay_act_start [0:LAYER_MAX-1];
  int      lay_act_end   [0:LAYER_MAX-1];
  int      lay_res_start [0:LAYER_MAX-1];
  int      lay_res_end   [0:LAYER_MAX-1];
  longint  lay_start_lo  [0:LAYER_MAX-1];
  longint  lay_start_hi  [0:LAYER_MAX-1];
  longint  lay_done_cyc  [0:LAYER_MAX-1];
  realtime lay_done_time [0:LAYER_MAX-1];
  bit      lay_done      [0:LAYER_MAX-1];
  longint  lay_in_cyc    [0:LAYER_MAX-1];
  realtime lay_in_time   [0:LAYER_MAX-1];
  bit      lay_in_done   [0:LAYER_MAX-1];
  longint  lay_ready_cyc [0:LAYER_MAX-1];
  longint  row_end       [0:LAYER_MAX-1][0:15];
  int      lay_count = 0;
  int      res_layer = 0;
  int      act_layer = 0;

  // ---------------------------------------------------------------------------
  // Activation stream master
  // ---------------------------------------------------------------------------

  logic [64:0] act_buf [0:STREAM_MAX-1];
  int     act_wr = 0;
  int     act_rd = 0;
  int     act_limit = 0;
  int     act_gap_pct = 0;
  int     act_gap_max = 1;
  bit     act_flush_req = 1'b0;
  longint act_last_cycle = 0;
  longint act_idle_offers = 0;
  longint act_closed_cycles = 0;
  // The source holds back the beats from act_hold_from on (-1: none) until the test moves it
  int     act_hold_from = -1;

  // Edges are counted by npu_cycle as read at the edge. A layer's first ready edge is the first
  // edge at which act_tready is seen high for it (the first edge that could take its first beat),
  // and its last input edge is the edge that takes its last beat.
  initial begin : act_driver
    bit sampled_valid;
    bit sampled_ready;
    bit ready_before;
    bit taken;
    int gap;
    gap = 0;
    ready_before = 1'b0;
    forever begin
      @(negedge npu_clk);
      sampled_valid = act_tvalid;
      sampled_ready = act_tready;
      if (checks_on && !in_reset_window() && $isunknown(act_tready)) fail("act_tready is unknown");
      @(posedge npu_clk);
      taken = checks_on && sampled_valid && sampled_ready;
      if (checks_on && !in_reset_window()) begin
        // act_tready only while busy: once the started layers' last input beat is taken, it stays
        // low until the next start, whether or not a beat is offered
        if (act_rd >= act_limit) act_closed_cycles++;
        if (sampled_ready && act_rd >= act_limit)
          fail($sformatf("act_tready is high after the last input beat of the started layers (%0d beats), before the next start",
                         act_rd));
        if (sampled_ready && !ready_before && act_rd < act_limit) begin
          while (act_layer < lay_count - 1 && act_rd >= lay_act_end[act_layer]) act_layer++;
          if (act_rd == lay_act_start[act_layer] && lay_ready_cyc[act_layer] < 0) lay_ready_cyc[act_layer] = npu_cycle;
        end
      end
      ready_before = sampled_ready;
      if (taken) begin
        if (act_rd >= act_limit)
          fail($sformatf("activation beat %0d was accepted beyond the input beats of the started layers", act_rd));
        while (act_layer < lay_count - 1 && act_rd >= lay_act_end[act_layer]) act_layer++;
        act_rd++;
        act_last_cycle = npu_cycle;
        if (lay_count > 0 && act_rd == lay_act_end[act_layer]) begin
          lay_in_done[act_layer] = 1'b1;
          lay_in_cyc[act_layer] = npu_cycle;
          lay_in_time[act_layer] = $realtime;
        end
      end else if (checks_on && sampled_valid && act_rd >= act_limit) begin
        act_idle_offers++;
      end
      #(NPU_DRIVE);
      if (act_flush_req) begin
        act_wr = act_rd;
        act_limit = act_rd;
        act_tvalid = 1'b0;
        act_flush_req = 1'b0;
      end
      if (act_tvalid && !taken) begin
        // hold the offered beat until it is taken
      end else if (gap > 0) begin
        gap--;
        act_tvalid = 1'b0;
      end else if (act_hold_from >= 0 && act_rd >= act_hold_from) begin
        // the held beats wait
        act_tvalid = 1'b0;
      end else if (act_rd < act_wr && !(act_gap_pct > 0 && chance(act_gap_pct))) begin
        act_tvalid = 1'b1;
        act_tdata = act_buf[act_rd][63:0];
        act_tlast = act_buf[act_rd][64];
      end else begin
        if (act_rd < act_wr) gap = rand_range(1, act_gap_max) - 1;
        act_tvalid = 1'b0;
      end
      if (!act_tvalid) begin
        act_tdata = {rand32(), rand32()};
        act_tlast = rand32() % 2;
      end
      scan_in = rand32();
    end
  end

  // ---------------------------------------------------------------------------
  // Result stream slave and checker
  // ---------------------------------------------------------------------------

  logic [64:0] exp_buf [0:STREAM_MAX-1];
  int     exp_wr = 0;
  int     exp_rd = 0;
  int     exp_limit = 0;
  int     res_gap_pct = 0;
  int     res_gap_max = 1;
  int     res_reserve = 0;
  bit     res_flush_req = 1'b0;
  longint res_last_cycle = 0;
  int     hold_layer [0:3];
  int     hold_index [0:3];
  int     hold_len   [0:3];
  bit     hold_used  [0:3];
  int     hold_count = 0;
  int     hold_longest = 0;

  function automatic void take_result(input logic [63:0] data, input logic last);
    int offset;
    int row;
    int block;
    int pixel;
    logic [64:0] expected;
    if (exp_rd >= exp_limit) begin
      fail($sformatf("result beat %h (tlast %0b) arrived while no result was due", data, last));
      return;
    end
    while (res_layer < lay_count - 1 && exp_rd >= lay_res_end[res_layer]) res_layer++;
    offset = exp_rd - lay_res_start[res_layer];
    row = offset / lay_row_beats[res_layer];
    block = (offset % lay_row_beats[res_layer]) / lay_px[res_layer];
    pixel = offset % lay_px[res_layer];
    expected = exp_buf[exp_rd];
    if (data !== expected[63:0] || last !== expected[64]) begin
      fail($sformatf("case %s row %0d block %0d pixel %0d: expected data %h tlast %0b, got data %h tlast %0b",
                     lay_name[res_layer], row, block, pixel, expected[63:0], expected[64], data, last));
    end
    if (last && row < 16) row_end[res_layer][row] = npu_cycle;
    exp_rd++;
    res_last_cycle = npu_cycle;
    if (exp_rd == lay_res_end[res_layer]) begin
      lay_done[res_layer] = 1'b1;
      lay_done_cyc[res_layer] = npu_cycle;
      lay_done_time[res_layer] = $realtime;
    end
  endfunction

  initial begin : res_monitor
    bit sampled_valid;
    bit sampled_ready;
    logic [63:0] sampled_data;
    logic sampled_last;
    bit pending;
    logic [63:0] pending_data;
    logic pending_last;
    int hold_left;
    int hold_stalled;
    int gap;
    int offset;
    hold_stalled = 0;
    pending = 1'b0;
    pending_data = '0;
    pending_last = 1'b0;
    hold_left = 0;
    gap = 0;
    forever begin
      @(negedge npu_clk);
      sampled_valid = res_tvalid;
      sampled_ready = res_tready;
      sampled_data = res_tdata;
      sampled_last = res_tlast;
      if (checks_on && !in_reset_window() && $isunknown(res_tvalid)) fail("res_tvalid is unknown");
      @(posedge npu_clk);
      if (checks_on) begin
        if (pending && !in_reset_window()) begin
          if (!sampled_valid)
            fail("res_tvalid fell before the offered beat was accepted");
          else if (sampled_data !== pending_data || sampled_last !== pending_last)
            fail($sformatf("result beat changed while stalled: %h/%0b became %h/%0b",
                           pending_data, pending_last, sampled_data, sampled_last));
        end
        if (hold_left > 0 && sampled_valid && !sampled_ready) hold_stalled++;
        pending = sampled_valid && !sampled_ready;
        pending_data = sampled_data;
        pending_last = sampled_last;
        if (sampled_valid && sampled_ready) take_result(sampled_data, sampled_last);
      end
      #(NPU_DRIVE);
      if (res_flush_req) begin
        exp_wr = exp_rd;
        exp_limit = exp_rd;
        res_flush_req = 1'b0;
        pending = 1'b0;
      end
      if (hold_left > 0) begin
        hold_left--;
        res_tready = 1'b0;
        if (hold_left == 0) note($sformatf("result stall ended, res_tvalid was high in %0d of its cycles", hold_stalled));
        continue;
      end
      for (int i = 0; i < hold_count; i++) begin
        if (!hold_used[i] && res_layer == hold_layer[i] && exp_rd < exp_limit) begin
          offset = exp_rd - lay_res_start[res_layer];
          if (offset == hold_index[i]) begin
            hold_used[i] = 1'b1;
            hold_left = hold_len[i];
            hold_stalled = 0;
            if (hold_len[i] > hold_longest) hold_longest = hold_len[i];
            note($sformatf("holding res_tready low for %0d cycles in case %s, row %0d, beat %0d of the row",
                           hold_len[i], lay_name[res_layer], offset / lay_row_beats[res_layer],
                           offset % lay_row_beats[res_layer]));
          end
        end
      end
      if (hold_left > 0) begin
        hold_left--;
        res_tready = 1'b0;
      end else if (res_reserve > 0 && exp_rd < exp_limit && exp_limit - exp_rd <= res_reserve) begin
        res_tready = 1'b0;
      end else if (gap > 0) begin
        gap--;
        res_tready = 1'b0;
      end else if (res_gap_pct > 0 && chance(res_gap_pct)) begin
        gap = rand_range(1, res_gap_max) - 1;
        res_tready = 1'b0;
      end else begin
        res_tready = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // AHB-Lite master
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic        sel;
    logic [15:0] addr;
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [31:0] wdata;
    logic [7:0]  gap;
    logic [7:0]  other;
  } xfer_t;

  int          xn = 0;
  xfer_t       xq        [0:XFER_MAX-1];
  logic [31:0] x_rdata   [0:XFER_MAX-1];
  bit          x_err     [0:XFER_MAX-1];
  bit          x_abort   [0:XFER_MAX-1];
  int          x_waits   [0:XFER_MAX-1];
  realtime     x_t_done  [0:XFER_MAX-1];
  longint      x_addr_ps [0:XFER_MAX-1];
  longint      ahb_completed = 0;

  // hresetn pulse inside a batch: cycles after the address phase of transfer hrst_xfer
  int hrst_xfer = -1;
  int hrst_delay = 1;
  int hrst_len = 1;

  function automatic void xclear();
    xn = 0;
    hrst_xfer = -1;
  endfunction

  function automatic int xadd(input bit sel, input logic [15:0] addr, input logic [1:0] trans,
                              input bit write, input logic [2:0] size, input logic [31:0] wdata,
                              input int gap);
    if (xn >= XFER_MAX) begin
      fail("bench: too many transfers in one batch");
      return 0;
    end
    xq[xn] = '{sel: sel, addr: addr, trans: trans, write: write, size: size, wdata: wdata, gap: 8'(gap), other: 8'd0};
    xn++;
    return xn - 1;
  endfunction

  function automatic int xwr(input logic [15:0] addr, input logic [31:0] wdata);
    return xadd(1'b1, addr, T_NONSEQ, 1'b1, 3'b010, wdata, 0);
  endfunction

  function automatic int xrd(input logic [15:0] addr);
    return xadd(1'b1, addr, T_NONSEQ, 1'b0, 3'b010, rand32(), 0);
  endfunction

  function automatic bit ahb_aligned();
    return (now_ps() - HCLK_START - hclk_shift_ps - longint'(AHB_DRIVE * 1000.0)) % HCLK_PS == 0;
  endfunction

  task automatic drive_idle_bus();
    hsel = 1'b0;
    htrans = T_IDLE;
    haddr = rand32();
    hwrite = rand32() % 2;
    hsize = rand32() % 8;
  endtask

  // Run the transfers of the batch back to back, address phase of one during the data phase of the other
  bit ahb_go = 1'b0;
  bit ahb_end = 1'b0;

  task automatic ahb_batch();
    ahb_go = 1'b1;
    wait (ahb_end);
    ahb_go = 1'b0;
    wait (!ahb_end);
  endtask

  initial begin : ahb_master
    int next;
    int data;
    int cycle;
    int anchor;
    int reset_left;
    int gap_left;
    int other_left;
    bit presented;
    bit first_error;
    bit sampled_ready;
    bit sampled_resp;
    logic [31:0] sampled_rdata;
    forever begin
      wait (ahb_go);
      for (int j = 0; j < xn; j++) begin
        x_rdata[j] = '0;
        x_err[j] = 1'b0;
        x_abort[j] = 1'b0;
        x_waits[j] = 0;
      end
      next = 0;
      data = -1;
      cycle = 0;
      anchor = -1;
      reset_left = 0;
      other_left = 0;
      first_error = 1'b0;
      if (!ahb_aligned()) begin
        @(posedge hclk);
        #(AHB_DRIVE);
      end
      gap_left = (xn > 0) ? xq[0].gap : 0;
      while (next < xn || data >= 0 || reset_left > 0) begin
        if (hrst_xfer >= 0 && anchor >= 0 && cycle == anchor + hrst_delay) begin
          reset_left = hrst_len;
          hrst_xfer = -1;
        end
        if (reset_left > 0) begin
          hresetn = 1'b0;
          if (data >= 0) begin
            x_abort[data] = 1'b1;
            if (low_param_read(xq[data])) prm_unknown = 1'b1;
            data = -1;
          end
          first_error = 1'b0;
          drive_idle_bus();
          hready = 1'b1;
          hwdata = rand32();
          @(negedge hclk);
          if (reset_left < hrst_len && (hreadyout !== 1'b1 || hresp !== 1'b0))
            fail($sformatf("hreadyout/hresp are %b/%b during hresetn instead of 1/0", hreadyout, hresp));
          @(posedge hclk);
          reset_left--;
          #(AHB_DRIVE);
          cycle++;
          continue;
        end
        hresetn = 1'b1;

        // Address phase
        presented = 1'b0;
        if (next < xn && gap_left == 0) begin
          hsel = xq[next].sel;
          haddr = xq[next].addr;
          htrans = xq[next].trans;
          hwrite = xq[next].write;
          hsize = xq[next].size;
          presented = 1'b1;
        end else begin
          drive_idle_bus();
          if (gap_left > 0) gap_left--;
        end

        // Data phase
        if (data >= 0 && xq[data].write && xq[data].trans[1]) hwdata = xq[data].wdata;
        else hwdata = rand32();
        if (data >= 0 && !xq[data].sel) hready = (other_left == 0);
        else if (data >= 0) hready = hreadyout;
        else hready = 1'b1;

        @(negedge hclk);
        sampled_ready = hreadyout;
        sampled_resp = hresp;
        sampled_rdata = hrdata;
        @(posedge hclk);

        if (data >= 0 && xq[data].sel) begin
          if ($isunknown(sampled_ready) || $isunknown(sampled_resp))
            fail($sformatf("hreadyout/hresp unknown in the data phase of %h", xq[data].addr));
          if (sampled_ready) begin
            if (sampled_resp && !first_error)
              fail($sformatf("ERROR response to %h without its first cycle (hreadyout low, hresp high)", xq[data].addr));
            if (!sampled_resp && first_error)
              fail($sformatf("ERROR response to %h: second cycle has hresp low", xq[data].addr));
            if (!xq[data].trans[1] && (sampled_resp || x_waits[data] > 0))
              fail($sformatf("IDLE or BUSY transfer at %h did not get a zero-wait OKAY", xq[data].addr));
            x_rdata[data] = sampled_rdata;
            x_err[data] = sampled_resp;
            if (!sampled_resp && low_param_read(xq[data])) prm_expected++;
            x_t_done[data] = $realtime;
            ahb_completed++;
            first_error = 1'b0;
            data = -1;
          end else begin
            if (first_error)
              fail($sformatf("ERROR response to %h: first cycle not followed by the second", xq[data].addr));
            first_error = sampled_resp;
            x_waits[data]++;
            if (x_waits[data] > AHB_TIMEOUT) begin
              fail($sformatf("AHB transfer to %h (write %0b) hangs: hreadyout low for %0d cycles",
                             xq[data].addr, xq[data].write, x_waits[data]));
              x_abort[data] = 1'b1;
              if (low_param_read(xq[data])) prm_unknown = 1'b1;
              data = -1;
            end
          end
        end else if (data >= 0) begin
          if (other_left == 0) begin
            data = -1;
          end else begin
            other_left--;
            x_waits[data]++;
          end
        end

        // hready high at this edge moves the address phase into the data phase
        if (presented && hready) begin
          data = next;
          x_addr_ps[next] = now_ps();
          if (hrst_xfer == next) anchor = cycle;
          other_left = xq[next].other;
          if (!xq[next].sel) x_waits[next] = 0;
          next++;
          gap_left = (next < xn) ? xq[next].gap : 0;
        end
        #(AHB_DRIVE);
        cycle++;
      end
      drive_idle_bus();
      hready = 1'b1;
      hresetn = 1'b1;
      ahb_end = 1'b1;
      wait (!ahb_go);
      ahb_end = 1'b0;
    end
  end

  task automatic do_ahb_write(input logic [15:0] addr, input logic [31:0] wdata, output bit err);
    int i;
    xclear();
    i = xwr(addr, wdata);
    ahb_batch();
    err = x_err[i];
  endtask

  task automatic do_ahb_read(input logic [15:0] addr, output logic [31:0] rdata, output bit err);
    int i;
    xclear();
    i = xrd(addr);
    ahb_batch();
    rdata = x_rdata[i];
    err = x_err[i];
  endtask

  task automatic do_write_ok(input logic [15:0] addr, input logic [31:0] wdata, input string what);
    bit err;
    do_ahb_write(addr, wdata, err);
    if (err) fail($sformatf("%s: write of %h to %h got ERROR, expected OKAY", what, wdata, addr));
  endtask

  task automatic do_write_error(input logic [15:0] addr, input logic [31:0] wdata, input string what);
    bit err;
    do_ahb_write(addr, wdata, err);
    if (!err) fail($sformatf("%s: write of %h to %h got OKAY, expected ERROR", what, wdata, addr));
  endtask

  task automatic do_read_expect(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    bit err;
    do_ahb_read(addr, value, err);
    if (err) fail($sformatf("%s: read of %h got ERROR, expected OKAY", what, addr));
    else if (value !== expected) fail($sformatf("%s: read of %h returned %h, expected %h", what, addr, value, expected));
  endtask

  task automatic do_read_error(input logic [15:0] addr, input string what);
    logic [31:0] value;
    bit err;
    do_ahb_read(addr, value, err);
    if (!err) fail($sformatf("%s: read of %h got OKAY (%h), expected ERROR", what, addr, value));
  endtask

  task automatic do_read_value(input logic [15:0] addr, output logic [31:0] value, input string what);
    bit err;
    do_ahb_read(addr, value, err);
    if (err) fail($sformatf("%s: read of %h got ERROR, expected OKAY", what, addr));
  endtask

  task automatic idle_ns(input realtime ns);
    #(ns);
  endtask

  task automatic idle_hclk(input int cycles);
    repeat (cycles) @(posedge hclk);
    #(AHB_DRIVE);
  endtask

  // ---------------------------------------------------------------------------
  // SRAM images as written by the bench
  // ---------------------------------------------------------------------------

  logic [127:0] sh_weight [0:255];
  bit           sh_weight_known [0:255];
  logic [63:0]  sh_param [0:255];
  bit           sh_param_known [0:255];

  // ---------------------------------------------------------------------------
  // Parameter SRAM reads of words 0 to 191, counted by its model
  // ---------------------------------------------------------------------------

  // Each depthwise group reads 8 tap words and 4 requantization words, and the host's reads come
  // on top. A window with an npu reset or an aborted host read is taken as the new start.
  longint prm_expected = 0;
  bit     prm_unknown = 1'b1;
  int     prm_judged = 0;
  int     prm_restarts = 0;

  function automatic bit low_param_read(input xfer_t xfer);
    return xfer.sel && xfer.trans[1] && !xfer.write && xfer.addr[15:11] == 5'b00010 && xfer.addr[10:3] < 8'd192;
  endfunction

  function automatic longint layer_param_reads(input logic [31:0] layer_word);
    return 12 * 2 * longint'(layer_word[2:0] + 1) * longint'(layer_word[20:16]);
  endfunction

  always @(negedge npu_rst_n) prm_unknown = 1'b1;

  function automatic void param_reads_check(input string what);
    longint seen;
    seen = sram_model_pkg::param_unit_reads;
    if (sram_model_pkg::param_models != 1) begin
      fail($sformatf("%s: %0d parameter SRAM models found, expected 1", what, sram_model_pkg::param_models));
    end else if (prm_unknown) begin
      prm_restarts++;
    end else if (seen != prm_expected) begin
      fail($sformatf("%s: the parameter SRAM made %0d reads of words 0 to 191, expected %0d", what, seen, prm_expected));
    end else begin
      prm_judged++;
    end
    prm_expected = seen;
    prm_unknown = 1'b0;
  endfunction

  function automatic logic [15:0] weight_addr(input int word, input int lane);
    return 16'(16 * word + 4 * lane);
  endfunction

  function automatic logic [15:0] param_addr(input int word, input int lane);
    return 16'(A_PARAM + 8 * word + 4 * lane);
  endfunction

  // Queue the four lane writes of a weight word; lanes 1..3 as sequential transfers
  function automatic void xadd_weight(input int word, input logic [127:0] value, input int gap, input bit burst);
    for (int lane = 0; lane < 4; lane++) begin
      void'(xadd(1'b1, weight_addr(word, lane), (burst && lane > 0) ? T_SEQ : T_NONSEQ, 1'b1, 3'b010,
                 value[32*lane +: 32], (lane == 0) ? gap : 0));
    end
  endfunction

  function automatic void xadd_param(input int word, input logic [63:0] value, input int gap);
    void'(xadd(1'b1, param_addr(word, 0), T_NONSEQ, 1'b1, 3'b010, value[31:0], gap));
    void'(xadd(1'b1, param_addr(word, 1), T_SEQ, 1'b1, 3'b010, value[63:32], 0));
  endfunction

  function automatic void check_batch_ok(input string what);
    for (int i = 0; i < xn; i++) begin
      if (x_abort[i]) fail($sformatf("%s: transfer %0d to %h was not completed", what, i, xq[i].addr));
      else if (xq[i].sel && xq[i].trans[1] && x_err[i])
        fail($sformatf("%s: %s of %h got ERROR, expected OKAY", what, xq[i].write ? "write" : "read", xq[i].addr));
    end
  endfunction

  int word_list [0:255];
  int word_count = 0;

  // Write the listed weight words, 16 words a batch
  task automatic do_write_weights(input logic [127:0] image [0:255], input int max_gap);
    int done;
    done = 0;
    while (done < word_count) begin
      xclear();
      for (int i = 0; i < 16 && done < word_count; i++) begin
        xadd_weight(word_list[done], image[word_list[done]], (max_gap > 0) ? rand_range(0, max_gap) : 0, rand32() % 2);
        done++;
      end
      ahb_batch();
      check_batch_ok("weight load");
    end
    for (int i = 0; i < word_count; i++) begin
      sh_weight[word_list[i]] = image[word_list[i]];
      sh_weight_known[word_list[i]] = 1'b1;
    end
  endtask

  task automatic do_write_params(input logic [63:0] image [0:255], input int max_gap);
    int done;
    done = 0;
    while (done < word_count) begin
      xclear();
      for (int i = 0; i < 32 && done < word_count; i++) begin
        xadd_param(word_list[done], image[word_list[done]], (max_gap > 0) ? rand_range(0, max_gap) : 0);
        done++;
      end
      ahb_batch();
      check_batch_ok("parameter load");
    end
    for (int i = 0; i < word_count; i++) begin
      sh_param[word_list[i]] = image[word_list[i]];
      sh_param_known[word_list[i]] = 1'b1;
    end
  endtask

  // Read back the listed words of both SRAMs, lanes in random order
  task automatic do_check_weights(input string what);
    int done;
    int lane;
    done = 0;
    while (done < word_count) begin
      xclear();
      for (int k = 0; k < 16 && done < word_count; k++) begin
        lane = rand32() % 4;
        for (int j = 0; j < 4; j++) void'(xrd(weight_addr(word_list[done], (lane + j) % 4)));
        done++;
      end
      ahb_batch();
      for (int k = 0; k < xn; k++) begin
        int word;
        int l;
        word = (xq[k].addr >> 4) & 8'hFF;
        l = (xq[k].addr >> 2) & 3;
        if (x_err[k]) fail($sformatf("%s: read of weight word %0d lane %0d got ERROR", what, word, l));
        else if (sh_weight_known[word] && x_rdata[k] !== sh_weight[word][32*l +: 32])
          fail($sformatf("%s: weight word %0d lane %0d read %h, expected %h", what, word, l, x_rdata[k],
                         sh_weight[word][32*l +: 32]));
      end
    end
  endtask

  task automatic do_check_params(input string what);
    int done;
    done = 0;
    while (done < word_count) begin
      xclear();
      for (int k = 0; k < 32 && done < word_count; k++) begin
        if (rand32() % 2) begin
          void'(xrd(param_addr(word_list[done], 1)));
          void'(xrd(param_addr(word_list[done], 0)));
        end else begin
          void'(xrd(param_addr(word_list[done], 0)));
          void'(xrd(param_addr(word_list[done], 1)));
        end
        done++;
      end
      ahb_batch();
      for (int k = 0; k < xn; k++) begin
        int word;
        int l;
        word = (xq[k].addr >> 3) & 8'hFF;
        l = (xq[k].addr >> 2) & 1;
        if (x_err[k]) fail($sformatf("%s: read of parameter word %0d lane %0d got ERROR", what, word, l));
        else if (sh_param_known[word] && x_rdata[k] !== sh_param[word][32*l +: 32])
          fail($sformatf("%s: parameter word %0d lane %0d read %h, expected %h", what, word, l, x_rdata[k],
                         sh_param[word][32*l +: 32]));
      end
    end
  endtask

  task automatic do_read_weight_word(input int word, output logic [127:0] value, output bit err);
    xclear();
    for (int lane = 0; lane < 4; lane++) void'(xrd(weight_addr(word, lane)));
    ahb_batch();
    err = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      value[32*lane +: 32] = x_rdata[lane];
      err = err | x_err[lane];
    end
  endtask

  task automatic do_read_param_word(input int word, output logic [63:0] value, output bit err);
    xclear();
    void'(xrd(param_addr(word, 0)));
    void'(xrd(param_addr(word, 1)));
    ahb_batch();
    value = {x_rdata[1], x_rdata[0]};
    err = x_err[0] | x_err[1];
  endtask

  task automatic do_expect_weight_word(input int word, input logic [127:0] expected, input string what);
    logic [127:0] value;
    bit err;
    do_read_weight_word(word, value, err);
    if (err) fail($sformatf("%s: reading weight word %0d got ERROR", what, word));
    else if (value !== expected) fail($sformatf("%s: weight word %0d is %h, expected %h", what, word, value, expected));
  endtask

  task automatic do_expect_param_word(input int word, input logic [63:0] expected, input string what);
    logic [63:0] value;
    bit err;
    do_read_param_word(word, value, err);
    if (err) fail($sformatf("%s: reading parameter word %0d got ERROR", what, word));
    else if (value !== expected) fail($sformatf("%s: parameter word %0d is %h, expected %h", what, word, value, expected));
  endtask

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------

  string        c_name;
  logic [31:0]  c_layer  [0:2];
  logic [127:0] c_weight [0:255];
  logic [63:0]  c_param  [0:255];
  logic [64:0]  c_act    [0:CASE_MAX-1];
  logic [64:0]  c_res    [0:CASE_MAX-1];
  int           c_in_beats;
  int           c_res_beats;
  int           c_cin;
  int           c_cout;
  int           c_rows;
  int           c_file_rows;
  int           c_stride2;

  task automatic do_read_case(input string name);
    string base;
    int row_in;
    int row_out;
    int px;
    base = {cases_dir, "/", name};
    c_name = name;
    for (int i = 0; i < 3; i++) c_layer[i] = '0;
    for (int i = 0; i < 256; i++) begin
      c_weight[i] = WEIGHT_UNSET;
      c_param[i] = PARAM_UNSET;
    end
    for (int i = 0; i < CASE_MAX; i++) begin
      c_act[i] = BEAT_UNSET;
      c_res[i] = BEAT_UNSET;
    end
    $readmemh({base, ".layer.hex"}, c_layer);
    $readmemh({base, ".weight.hex"}, c_weight);
    $readmemh({base, ".param.hex"}, c_param);
    $readmemh({base, ".act.hex"}, c_act);
    $readmemh({base, ".res.hex"}, c_res);

    // Check the files against the layer word
    c_cin = 8 * (c_layer[0][2:0] + 1);
    c_cout = 8 * (c_layer[0][6:4] + 1);
    c_stride2 = c_layer[0][8];
    c_rows = c_layer[0][20:16];
    c_file_rows = c_rows;
    c_in_beats = c_layer[1];
    c_res_beats = c_layer[2];
    px = c_stride2 ? 8 : 16;
    row_in = 18 * c_cin / 8;
    row_out = px * c_cout / 8;
    if (c_rows == 0 || c_rows > 16 || (c_stride2 && c_rows > 8))
      fail($sformatf("case %s: layer file missing or bad (%h)", name, c_layer[0]));
    if (c_in_beats != ((c_stride2 ? 2 : 1) * c_rows + 2) * row_in || c_in_beats > CASE_MAX)
      fail($sformatf("case %s: %0d input beats do not fit the layer word %h", name, c_in_beats, c_layer[0]));
    if (c_res_beats != c_rows * row_out || c_res_beats > CASE_MAX)
      fail($sformatf("case %s: %0d result beats do not fit the layer word %h", name, c_res_beats, c_layer[0]));
    if (c_weight[0] === WEIGHT_UNSET || c_weight[255] === WEIGHT_UNSET)
      fail($sformatf("case %s: weight file missing or short", name));
    if (c_param[0] === PARAM_UNSET || c_param[255] === PARAM_UNSET)
      fail($sformatf("case %s: parameter file missing or short", name));
    for (int i = 0; i < c_in_beats; i++)
      if (c_act[i] === BEAT_UNSET || c_act[i][64] !== (i % row_in == row_in - 1))
        fail($sformatf("case %s: input beat %0d missing or with a wrong tlast", name, i));
    if (c_in_beats < CASE_MAX && c_act[c_in_beats] !== BEAT_UNSET)
      fail($sformatf("case %s: input file has more than %0d beats", name, c_in_beats));
    for (int i = 0; i < c_res_beats; i++)
      if (c_res[i] === BEAT_UNSET || c_res[i][64] !== (i % row_out == row_out - 1))
        fail($sformatf("case %s: result beat %0d missing or with a wrong tlast", name, i));
    if (c_res_beats < CASE_MAX && c_res[c_res_beats] !== BEAT_UNSET)
      fail($sformatf("case %s: result file has more than %0d beats", name, c_res_beats));
    note($sformatf("case %s: C_in %0d, C_out %0d, stride %0d, %0d rows, %0d input and %0d result beats",
                   name, c_cin, c_cout, c_stride2 ? 2 : 1, c_rows, c_in_beats, c_res_beats));
  endtask

  // Take the first rows of the case read last as a layer of its own. Output row y reads input rows
  // s*y to s*y+2 only, so the first R result rows of a case are those of the same layer with R
  // rows, fed with the case's first s*R+2 input rows. The SRAM words are the same.
  function automatic void case_rows(input int rows);
    if (rows < 1 || rows > c_file_rows) begin
      fail($sformatf("bench: case %s has %0d rows, not %0d", c_name, c_file_rows, rows));
      return;
    end
    c_rows = rows;
    c_layer[0][20:16] = 5'(rows);
    c_in_beats = ((c_stride2 ? 2 : 1) * rows + 2) * (18 * c_cin / 8);
    c_res_beats = rows * (c_stride2 ? 8 : 16) * c_cout / 8;
  endfunction

  // List the SRAM words that the case's layer reads
  function automatic void list_weight_words(input bit all);
    word_count = 0;
    for (int c = 0; c < 64; c++)
      for (int q = 0; q < 4; q++)
        if (all || (c < c_cin && q <= (c_cout - 1) / 16)) begin
          word_list[word_count] = 4 * c + q;
          word_count++;
        end
  endfunction

  function automatic void list_param_words(input bit all);
    word_count = 0;
    for (int w = 0; w < 256; w++)
      if (all || (w < 2 * c_cin) || (w >= 128 && w < 128 + c_cin) || (w >= 192 && w < 192 + c_cout)) begin
        word_list[word_count] = w;
        word_count++;
      end
  endfunction

  function automatic void shuffle_words();
    int j;
    int t;
    for (int i = word_count - 1; i > 0; i--) begin
      j = rand32() % (i + 1);
      t = word_list[i];
      word_list[i] = word_list[j];
      word_list[j] = t;
    end
  endfunction

  // Load the case's SRAM words and read a sample of them back
  task automatic do_load_case(input bit all, input int max_gap);
    list_weight_words(all);
    do_write_weights(c_weight, max_gap);
    list_param_words(all);
    do_write_params(c_param, max_gap);
    list_weight_words(all);
    shuffle_words();
    if (word_count > 8) word_count = 8;
    do_check_weights({"case ", c_name, " weight read-back"});
    list_param_words(all);
    shuffle_words();
    if (word_count > 8) word_count = 8;
    do_check_params({"case ", c_name, " parameter read-back"});
    note($sformatf("case %s: SRAMs loaded", c_name));
  endtask

  // ---------------------------------------------------------------------------
  // Layers
  // ---------------------------------------------------------------------------

  // Offer the case's input beats (taken only after the start) and expect its results
  function automatic int queue_case(input int tlast_flip_a, input int tlast_flip_b);
    int k;
    k = lay_count;
    if (k >= LAYER_MAX || act_wr + c_in_beats > STREAM_MAX || exp_wr + c_res_beats > STREAM_MAX) begin
      fail("bench: stream buffers full");
      return 0;
    end
    lay_name[k] = c_name;
    lay_word[k] = c_layer[0];
    lay_rows[k] = c_rows;
    lay_px[k] = c_stride2 ? 8 : 16;
    lay_row_beats[k] = lay_px[k] * c_cout / 8;
    lay_act_start[k] = act_wr;
    lay_act_end[k] = act_wr + c_in_beats;
    lay_res_start[k] = exp_wr;
    lay_res_end[k] = exp_wr + c_res_beats;
    lay_done[k] = 1'b0;
    lay_done_cyc[k] = 0;
    lay_in_done[k] = 1'b0;
    lay_in_cyc[k] = 0;
    lay_ready_cyc[k] = -1;
    for (int r = 0; r < 16; r++) row_end[k][r] = 0;
    for (int i = 0; i < c_res_beats; i++) exp_buf[exp_wr + i] = c_res[i];
    for (int i = 0; i < c_in_beats; i++) begin
      act_buf[act_wr + i] = c_act[i];
      if (i == tlast_flip_a || i == tlast_flip_b) act_buf[act_wr + i][64] = ~c_act[i][64];
    end
    exp_wr += c_res_beats;
    act_wr += c_in_beats;
    lay_count++;
    return k;
  endfunction

  // Empty the stream buffers once every layer is finished
  function automatic void rewind_streams();
    if (act_rd == act_wr && exp_rd == exp_wr && act_rd == act_limit && exp_rd == exp_limit && !act_tvalid) begin
      act_wr = 0;
      act_rd = 0;
      act_limit = 0;
      exp_wr = 0;
      exp_rd = 0;
      exp_limit = 0;
      lay_count = 0;
      res_layer = 0;
      act_layer = 0;
      hold_count = 0;
    end
  endfunction

  task automatic do_write_layer(input logic [31:0] value);
    do_write_ok(A_LAYER, value, "LAYER");
    do_read_expect(A_LAYER, value & LAYER_MASK, "LAYER read-back");
  endtask

  task automatic do_start_layer(input int k);
    bit err;
    act_limit = lay_act_end[k];
    exp_limit = lay_res_end[k];
    lay_start_lo[k] = npu_cycle;
    do_ahb_write(A_CTRL, 32'h0000_0001, err);
    lay_start_hi[k] = npu_cycle;
    if (err) fail($sformatf("case %s: CTRL start got ERROR", lay_name[k]));
    else prm_expected += layer_param_reads(lay_word[k]);
    note($sformatf("case %s: layer started", lay_name[k]));
  endtask

  int tlast_state = 0;

  // Poll STATUS until busy falls, then check the counters. A layer ends at the later of its last
  // result beat and its last input beat. With next >= 0, the first accesses after busy reads 0
  // write LAYER with layer next's word, read the counters and start layer next.
  task automatic do_finish_layer(input int k, input realtime poll_ns, input int next);
    logic [31:0] status;
    logic [31:0] rows_seen;
    logic [31:0] busy_cycles;
    longint limit_cycles;
    longint end_cyc;
    longint expected;
    longint low;
    longint high;
    realtime end_time;
    int polls;
    int first;
    realtime t_addr;
    polls = 0;
    rows_seen = 0;
    limit_cycles = npu_cycle + 6000 * longint'(lay_rows[k]) + 20000;
    forever begin
      t_addr = $realtime;
      xclear();
      void'(xrd(A_STATUS));
      void'(xrd(A_ROWS_DONE));
      ahb_batch();
      status = x_rdata[0];
      polls++;
      if (x_err[0] || x_err[1]) fail($sformatf("case %s: STATUS or ROWS_DONE read while busy got ERROR", lay_name[k]));
      if (x_rdata[1] < rows_seen || x_rdata[1] > lay_rows[k])
        fail($sformatf("case %s: ROWS_DONE read %0d after %0d (layer of %0d rows)", lay_name[k], x_rdata[1], rows_seen,
                       lay_rows[k]));
      rows_seen = x_rdata[1];
      if (status[1] !== 1'b1 || status[31:3] !== '0 || (tlast_state != 2 && status[2] !== tlast_state[0]))
        fail($sformatf("case %s: STATUS read %h while running", lay_name[k], status));
      if (status[0] === 1'b0) begin
        if (!lay_done[k] || lay_done_time[k] > x_t_done[0])
          fail($sformatf("case %s: busy fell before the last result beat was accepted (%0d of %0d beats)",
                         lay_name[k], exp_rd - lay_res_start[k], lay_res_end[k] - lay_res_start[k]));
        else if (!lay_in_done[k] || lay_in_time[k] > x_t_done[0])
          fail($sformatf("case %s: busy fell before the last input beat was taken (%0d of %0d beats)",
                         lay_name[k], act_rd - lay_act_start[k], lay_act_end[k] - lay_act_start[k]));
        break;
      end
      if (lay_done[k] && lay_in_done[k]) begin
        end_time = (lay_in_time[k] > lay_done_time[k]) ? lay_in_time[k] : lay_done_time[k];
        if (end_time + 4 * npu_period < t_addr)
          fail($sformatf("case %s: busy still set after the last result beat and the last input beat", lay_name[k]));
      end
      if (npu_cycle > limit_cycles) begin
        fail($sformatf("case %s: layer does not finish (%0d of %0d result beats, %0d of %0d input beats)",
                       lay_name[k], exp_rd - lay_res_start[k], lay_res_end[k] - lay_res_start[k],
                       act_rd - lay_act_start[k], lay_act_end[k] - lay_act_start[k]));
        break;
      end
      #(poll_ns);
    end
    if (act_rd != lay_act_end[k])
      fail($sformatf("case %s: layer finished with %0d of its %0d input beats accepted", lay_name[k],
                     act_rd - lay_act_start[k], lay_act_end[k] - lay_act_start[k]));
    if (tlast_state == 2) tlast_state = 1;
    param_reads_check($sformatf("case %s", lay_name[k]));

    // Counters after the layer, between the LAYER write and the start of the next layer if any
    xclear();
    if (next >= 0) begin
      act_limit = lay_act_end[next];
      exp_limit = lay_res_end[next];
      lay_start_lo[next] = npu_cycle;
      void'(xwr(A_LAYER, lay_word[next]));
    end
    first = xn;
    void'(xrd(A_STATUS));
    void'(xrd(A_ROWS_DONE));
    void'(xrd(A_BUSY_CYC));
    void'(xrd(A_LAYER));
    if (next >= 0) void'(xwr(A_CTRL, 32'h0000_0001));
    ahb_batch();
    if (next >= 0) begin
      lay_start_hi[next] = npu_cycle;
      check_batch_ok($sformatf("case %s: LAYER write, counters and start as soon as busy read 0", lay_name[k]));
      if (!x_err[first + 4]) prm_expected += layer_param_reads(lay_word[next]);
    end else begin
      check_batch_ok("counters after the layer");
    end
    if (x_rdata[first] !== {29'd0, tlast_state[0], 2'b10})
      fail($sformatf("case %s: STATUS after the layer is %h", lay_name[k], x_rdata[first]));
    if (x_rdata[first + 1] !== lay_rows[k])
      fail($sformatf("case %s: ROWS_DONE is %0d, expected %0d", lay_name[k], x_rdata[first + 1], lay_rows[k]));
    if (next < 0 && x_rdata[first + 3] !== (lay_word[k] & LAYER_MASK))
      fail($sformatf("case %s: LAYER changed to %h during the layer", lay_name[k], x_rdata[first + 3]));
    if (next >= 0 && x_rdata[first + 3] !== (lay_word[next] & LAYER_MASK))
      fail($sformatf("case %s: LAYER reads %h after the write of %h as soon as busy read 0", lay_name[k],
                     x_rdata[first + 3], lay_word[next]));

    // BUSY_CYCLES counts the cycles with busy set, from the edge that performs the start (S) to
    // the edge at which busy falls. layer_start is high in the first cycle of busy, and the edge
    // that ends that cycle (S + 1) sets act_tready, so the layer's first ready edge is S + 2. Busy
    // falls at the later of the edge that accepts the last result beat (D) and the edge after the
    // one that takes the last input beat (L + 1). Hence BUSY_CYCLES = max(D, L + 1) - first ready
    // edge + 2, which is L - first ready edge + 3 for a layer whose last input beat is taken after
    // its last result beat. The range from the start write's cycles is kept as a second check.
    busy_cycles = x_rdata[first + 2];
    end_cyc = (lay_in_cyc[k] + 1 > lay_done_cyc[k]) ? lay_in_cyc[k] + 1 : lay_done_cyc[k];
    low = end_cyc - lay_start_hi[k] - 8;
    high = end_cyc - lay_start_lo[k] + 8;
    expected = end_cyc - lay_ready_cyc[k] + 2;
    if (longint'(busy_cycles) < low || longint'(busy_cycles) > high)
      fail($sformatf("case %s: BUSY_CYCLES is %0d, expected %0d..%0d", lay_name[k], busy_cycles, low, high));
    if (lay_ready_cyc[k] <= lay_start_lo[k] || lay_ready_cyc[k] > lay_start_hi[k])
      fail($sformatf("case %s: act_tready first rose for the layer at cycle %0d, outside the start write's cycles %0d..%0d",
                     lay_name[k], lay_ready_cyc[k], lay_start_lo[k], lay_start_hi[k]));
    else if (longint'(busy_cycles) != expected)
      fail($sformatf("case %s: BUSY_CYCLES is %0d, expected %0d (first ready edge %0d, last input edge %0d, last result edge %0d)",
                     lay_name[k], busy_cycles, expected, lay_ready_cyc[k], lay_in_cyc[k], lay_done_cyc[k]));
    note($sformatf("case %s: layer done, %0d rows bit-exact, BUSY_CYCLES %0d, last input beat %0d cycles after the last result beat, %0d STATUS polls",
                   lay_name[k], lay_rows[k], busy_cycles, lay_in_cyc[k] - lay_done_cyc[k], polls));
    if (next >= 0) note($sformatf("case %s: LAYER written and layer started as soon as busy read 0", lay_name[next]));
    rewind_streams();
  endtask

  function automatic void add_hold(input int k, input int row, input int beat, input int cycles);
    hold_layer[hold_count] = k;
    hold_index[hold_count] = row * lay_row_beats[k] + beat;
    hold_len[hold_count] = cycles;
    hold_used[hold_count] = 1'b0;
    hold_count++;
  endfunction

  // ---------------------------------------------------------------------------
  // Start-up
  // ---------------------------------------------------------------------------

  task automatic do_wait_engine_ready(input string what);
    logic [31:0] status;
    bit err;
    for (int tries = 0; tries < 100; tries++) begin
      do_ahb_read(A_STATUS, status, err);
      if (err) fail($sformatf("%s: STATUS read got ERROR", what));
      if (status[1]) return;
      if (status !== 32'h0) fail($sformatf("%s: STATUS reads %h while the engine is in reset", what, status));
    end
    fail($sformatf("%s: npu_ready never rose", what));
  endtask

  task automatic do_check_reset_values(input string what);
    xclear();
    void'(xrd(A_LAYER));
    void'(xrd(A_STATUS));
    void'(xrd(A_ROWS_DONE));
    void'(xrd(A_BUSY_CYC));
    void'(xrd(A_CTRL));
    ahb_batch();
    check_batch_ok(what);
    if (x_rdata[0] !== LAYER_RESET) fail($sformatf("%s: LAYER is %h, expected %h", what, x_rdata[0], LAYER_RESET));
    if (x_rdata[1] !== 32'h2) fail($sformatf("%s: STATUS is %h, expected 00000002", what, x_rdata[1]));
    if (x_rdata[2] !== 32'h0) fail($sformatf("%s: ROWS_DONE is %h, expected 0", what, x_rdata[2]));
    if (x_rdata[3] !== 32'h0) fail($sformatf("%s: BUSY_CYCLES is %h, expected 0", what, x_rdata[3]));
    if (x_rdata[4] !== 32'h0) fail($sformatf("%s: CTRL reads %h, expected 0", what, x_rdata[4]));
  endtask

  // ---------------------------------------------------------------------------
  // Operation server
  // ---------------------------------------------------------------------------

  // The tasks above run in this one process and the tests call them through
  // the short tasks below; this keeps the code of each task in one place in the
  // compiled model.
  localparam int OP_AHB_WRITE      = 1;
  localparam int OP_AHB_READ       = 2;
  localparam int OP_WRITE_OK       = 3;
  localparam int OP_WRITE_ERROR    = 4;
  localparam int OP_READ_EXPECT    = 5;
  localparam int OP_READ_ERROR     = 6;
  localparam int OP_READ_VALUE     = 7;
  localparam int OP_WRITE_WEIGHTS  = 8;
  localparam int OP_WRITE_PARAMS   = 9;
  localparam int OP_CHECK_WEIGHTS  = 10;
  localparam int OP_CHECK_PARAMS   = 11;
  localparam int OP_READ_WEIGHT    = 12;
  localparam int OP_READ_PARAM     = 13;
  localparam int OP_EXPECT_WEIGHT  = 14;
  localparam int OP_EXPECT_PARAM   = 15;
  localparam int OP_READ_CASE      = 16;
  localparam int OP_LOAD_CASE      = 17;
  localparam int OP_WRITE_LAYER    = 18;
  localparam int OP_START_LAYER    = 19;
  localparam int OP_FINISH_LAYER   = 20;
  localparam int OP_ENGINE_READY   = 21;
  localparam int OP_RESET_VALUES   = 22;

  int           op_code = 0;
  bit           op_go = 1'b0;
  bit           op_end = 1'b0;
  logic [15:0]  op_addr = '0;
  logic [31:0]  op_data = '0;
  logic [127:0] op_wide = '0;
  int           op_int = 0;
  int           op_next = -1;
  bit           op_flag = 1'b0;
  realtime      op_time = 0.0;
  string        op_text = "";
  logic [127:0] op_out = '0;
  bit           op_err = 1'b0;
  logic [127:0] op_image_w [0:255];
  logic [63:0]  op_image_p [0:255];

  task automatic op_call(input int code);
    op_code = code;
    op_go = 1'b1;
    wait (op_end);
    op_go = 1'b0;
    wait (!op_end);
  endtask

  initial begin : operation_server
    logic [31:0] value;
    logic [127:0] wide;
    logic [63:0] half;
    bit err;
    forever begin
      wait (op_go);
      case (op_code)
        OP_AHB_WRITE: begin
          do_ahb_write(op_addr, op_data, err);
          op_err = err;
        end
        OP_AHB_READ: begin
          do_ahb_read(op_addr, value, err);
          op_out = value;
          op_err = err;
        end
        OP_WRITE_OK: do_write_ok(op_addr, op_data, op_text);
        OP_WRITE_ERROR: do_write_error(op_addr, op_data, op_text);
        OP_READ_EXPECT: do_read_expect(op_addr, op_data, op_text);
        OP_READ_ERROR: do_read_error(op_addr, op_text);
        OP_READ_VALUE: begin
          do_read_value(op_addr, value, op_text);
          op_out = value;
        end
        OP_WRITE_WEIGHTS: do_write_weights(op_image_w, op_int);
        OP_WRITE_PARAMS: do_write_params(op_image_p, op_int);
        OP_CHECK_WEIGHTS: do_check_weights(op_text);
        OP_CHECK_PARAMS: do_check_params(op_text);
        OP_READ_WEIGHT: begin
          do_read_weight_word(op_int, wide, err);
          op_out = wide;
          op_err = err;
        end
        OP_READ_PARAM: begin
          do_read_param_word(op_int, half, err);
          op_out = half;
          op_err = err;
        end
        OP_EXPECT_WEIGHT: do_expect_weight_word(op_int, op_wide, op_text);
        OP_EXPECT_PARAM: do_expect_param_word(op_int, op_wide[63:0], op_text);
        OP_READ_CASE: do_read_case(op_text);
        OP_LOAD_CASE: do_load_case(op_flag, op_int);
        OP_WRITE_LAYER: do_write_layer(op_data);
        OP_START_LAYER: do_start_layer(op_int);
        OP_FINISH_LAYER: do_finish_layer(op_int, op_time, op_next);
        OP_ENGINE_READY: do_wait_engine_ready(op_text);
        OP_RESET_VALUES: do_check_reset_values(op_text);
        default: fail($sformatf("bench: unknown operation %0d", op_code));
      endcase
      op_end = 1'b1;
      wait (!op_go);
      op_end = 1'b0;
    end
  end

  task automatic ahb_write(input logic [15:0] addr, input logic [31:0] wdata, output bit err);
    op_addr = addr;
    op_data = wdata;
    op_call(OP_AHB_WRITE);
    err = op_err;
  endtask

  task automatic ahb_read(input logic [15:0] addr, output logic [31:0] rdata, output bit err);
    op_addr = addr;
    op_call(OP_AHB_READ);
    rdata = op_out[31:0];
    err = op_err;
  endtask

  task automatic write_ok(input logic [15:0] addr, input logic [31:0] wdata, input string what);
    op_addr = addr;
    op_data = wdata;
    op_text = what;
    op_call(OP_WRITE_OK);
  endtask

  task automatic write_error(input logic [15:0] addr, input logic [31:0] wdata, input string what);
    op_addr = addr;
    op_data = wdata;
    op_text = what;
    op_call(OP_WRITE_ERROR);
  endtask

  task automatic read_expect(input logic [15:0] addr, input logic [31:0] expected, input string what);
    op_addr = addr;
    op_data = expected;
    op_text = what;
    op_call(OP_READ_EXPECT);
  endtask

  task automatic read_error(input logic [15:0] addr, input string what);
    op_addr = addr;
    op_text = what;
    op_call(OP_READ_ERROR);
  endtask

  task automatic read_value(input logic [15:0] addr, output logic [31:0] value, input string what);
    op_addr = addr;
    op_text = what;
    op_call(OP_READ_VALUE);
    value = op_out[31:0];
  endtask

  task automatic write_weights(input logic [127:0] image [0:255], input int max_gap);
    op_image_w = image;
    op_int = max_gap;
    op_call(OP_WRITE_WEIGHTS);
  endtask

  task automatic write_params(input logic [63:0] image [0:255], input int max_gap);
    op_image_p = image;
    op_int = max_gap;
    op_call(OP_WRITE_PARAMS);
  endtask

  task automatic check_weights(input string what);
    op_text = what;
    op_call(OP_CHECK_WEIGHTS);
  endtask

  task automatic check_params(input string what);
    op_text = what;
    op_call(OP_CHECK_PARAMS);
  endtask

  task automatic read_weight_word(input int word, output logic [127:0] value, output bit err);
    op_int = word;
    op_call(OP_READ_WEIGHT);
    value = op_out;
    err = op_err;
  endtask

  task automatic read_param_word(input int word, output logic [63:0] value, output bit err);
    op_int = word;
    op_call(OP_READ_PARAM);
    value = op_out[63:0];
    err = op_err;
  endtask

  task automatic expect_weight_word(input int word, input logic [127:0] expected, input string what);
    op_int = word;
    op_wide = expected;
    op_text = what;
    op_call(OP_EXPECT_WEIGHT);
  endtask

  task automatic expect_param_word(input int word, input logic [63:0] expected, input string what);
    op_int = word;
    op_wide = expected;
    op_text = what;
    op_call(OP_EXPECT_PARAM);
  endtask

  // Give a word a known value before a test relies on it
  task automatic init_weight_word(input int word, input logic [127:0] value);
    xclear();
    xadd_weight(word, value, 0, 1'b0);
    ahb_batch();
    check_batch_ok("weight word set-up");
    sh_weight[word] = value;
    sh_weight_known[word] = 1'b1;
  endtask

  task automatic init_param_word(input int word, input logic [63:0] value);
    xclear();
    xadd_param(word, value, 0);
    ahb_batch();
    check_batch_ok("parameter word set-up");
    sh_param[word] = value;
    sh_param_known[word] = 1'b1;
  endtask

  task automatic read_case(input string name);
    op_text = name;
    op_call(OP_READ_CASE);
  endtask

  task automatic load_case(input bit all, input int max_gap);
    op_flag = all;
    op_int = max_gap;
    op_call(OP_LOAD_CASE);
  endtask

  task automatic write_layer(input logic [31:0] value);
    op_data = value;
    op_call(OP_WRITE_LAYER);
  endtask

  task automatic start_layer(input int k);
    op_int = k;
    op_call(OP_START_LAYER);
  endtask

  task automatic finish_layer(input int k, input realtime poll_ns);
    op_int = k;
    op_next = -1;
    op_time = poll_ns;
    op_call(OP_FINISH_LAYER);
  endtask

  // Finish layer k, then write LAYER and start layer next as soon as busy reads 0
  task automatic finish_and_start(input int k, input int next, input realtime poll_ns);
    op_int = k;
    op_next = next;
    op_time = poll_ns;
    op_call(OP_FINISH_LAYER);
  endtask

  task automatic wait_engine_ready(input string what);
    op_text = what;
    op_call(OP_ENGINE_READY);
  endtask

  task automatic check_reset_values(input string what);
    op_text = what;
    op_call(OP_RESET_VALUES);
  endtask

  // Load, configure, run and check one case
  task automatic run_case(input string name, input bit all_words, input realtime poll_ns);
    int k;
    read_case(name);
    k = queue_case(-1, -1);
    load_case(all_words, 0);
    write_layer(c_layer[0]);
    start_layer(k);
    finish_layer(k, poll_ns);
  endtask

  task automatic start_up();
    repeat (16) @(posedge npu_clk);
    @(posedge hclk);
    #(AHB_DRIVE);
    hresetn = 1'b1;
    #(1.337);
    npu_rst_n = 1'b1;
    repeat (8) @(posedge npu_clk);
    checks_on = 1'b1;
    wait_engine_ready("start-up");
    param_reads_check("start-up");
    check_reset_values("reset values");
    tlast_state = 0;
    note("both resets applied and released");
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  // Sustained 64-to-64 layer with both streams free
  task automatic test_workload();
    int k;
    longint dense;
    longint sparse;
    longint step;
    read_case("workload");
    k = queue_case(-1, -1);
    load_case(1'b1, 0);
    write_layer(c_layer[0]);
    start_layer(k);
    finish_layer(k, 1000.0);
    dense = 0;
    sparse = 0;
    for (int r = 2; r <= 5; r++) begin
      step = row_end[k][r] - row_end[k][r-1];
      if (step > dense) dense = step;
    end
    for (int r = 10; r <= 15; r++) begin
      step = row_end[k][r] - row_end[k][r-1];
      if (step > sparse) sparse = step;
    end
    for (int r = 0; r < 16; r++)
      note($sformatf("row %2d: last beat at cycle %0d, %0d after the previous row", r, row_end[k][r],
                     (r > 0) ? row_end[k][r] - row_end[k][r-1] : 0));
    $display("FIGURE dense_row_cycles %0d", dense);
    $display("FIGURE sparse_row_cycles %0d", sparse);
    if (dense > 2100) fail($sformatf("dense row interval %0d cycles exceeds 2100", dense));
    if (sparse > 1100) fail($sformatf("sparse row interval %0d cycles exceeds 1100", sparse));
  endtask

  // The second layer's beats wait on the stream from the cycle after the first layer's last beat,
  // and none may be taken before the second layer starts. Then layers whose last input beat comes
  // after their last result beat.
  task automatic test_stride2();
    int first;
    int second;
    read_case("stride2");
    first = queue_case(-1, -1);
    load_case(1'b0, 0);
    write_layer(c_layer[0]);
    start_layer(first);
    second = queue_case(-1, -1);
    finish_layer(first, 400.0);
    write_layer(c_layer[0]);
    start_layer(second);
    finish_layer(second, 400.0);
    stride2_layer_ends();
  endtask

  // Layer k's last input row, which no output row reads, is held back until its last result beat
  // has been accepted. While the row is held the layer must stay busy with all its rows done, and
  // a LAYER write and a start are refused. Then the row is sent, and the next hold is set.
  task automatic held_row_checks(input int k, input int next_hold);
    logic [31:0] other;
    wait (lay_done[k]);
    if (act_rd != act_hold_from)
      fail($sformatf("case %s: %0d of %0d input beats taken when the last result beat was accepted, expected all but the last row",
                     lay_name[k], act_rd - lay_act_start[k], lay_act_end[k] - lay_act_start[k]));
    other = (lay_word[k] & ~32'h001F_0000) | ((lay_rows[k] == 1 ? 32'd8 : 32'd1) << 16);
    xclear();
    void'(xrd(A_STATUS));
    void'(xrd(A_ROWS_DONE));
    void'(xwr(A_LAYER, other));
    void'(xrd(A_LAYER));
    void'(xwr(A_CTRL, 32'h0000_0001));
    void'(xrd(A_STATUS));
    void'(xrd(A_ROWS_DONE));
    ahb_batch();
    for (int j = 0; j < 7; j += 5) begin
      if (x_err[j] || x_err[j + 1])
        fail($sformatf("case %s: STATUS or ROWS_DONE read while the last input row is held got ERROR", lay_name[k]));
      else if (x_rdata[j] !== {29'd0, tlast_state[0], 2'b11} || x_rdata[j + 1] !== lay_rows[k])
        fail($sformatf("case %s: STATUS %h and ROWS_DONE %0d while the last input row is held after the last result beat, expected busy set and %0d rows",
                       lay_name[k], x_rdata[j], x_rdata[j + 1], lay_rows[k]));
    end
    if (!x_err[2])
      fail($sformatf("case %s: LAYER write of %h while the last input row holds busy got OKAY, expected ERROR", lay_name[k],
                     other));
    if (x_err[3] || x_rdata[3] !== (lay_word[k] & LAYER_MASK))
      fail($sformatf("case %s: LAYER read got %s %h while the last input row is held, expected OKAY %h", lay_name[k],
                     response(x_err[3]), x_rdata[3], lay_word[k] & LAYER_MASK));
    if (!x_err[4]) fail($sformatf("case %s: start while the last input row holds busy got OKAY, expected ERROR", lay_name[k]));
    note($sformatf("case %s: last input row held for %0d cycles after the last result beat, busy set with %0d rows done, LAYER write and start refused",
                   lay_name[k], npu_cycle - lay_done_cyc[k], lay_rows[k]));
    act_hold_from = next_hold;
  endtask

  // Layer k's last input beat and last result beat are both held. Once both wait at the ports, the
  // result beat is released and the input beat d npu_clk cycles later (earlier for d < 0), each
  // on a cycle that the bench counts, and the next hold is set.
  task automatic release_layer_end(input int k, input int d, input int next_hold);
    bit stalled;
    stalled = res_gap_pct != 0 || res_reserve != 1;
    for (int j = 0; j < hold_count; j++) if (hold_layer[j] == k) stalled = 1'b1;
    if (stalled) fail($sformatf("bench: case %s: its end is released with other stalls on the result stream", lay_name[k]));
    while (!(act_rd == act_hold_from && exp_rd == lay_res_end[k] - 1 && res_tvalid === 1'b1)) @(negedge npu_clk);
    @(posedge npu_clk);
    #(NPU_DRIVE / 2);
    if (d < 0) act_hold_from = next_hold;
    else res_reserve = 0;
    repeat ((d < 0) ? -d : d) begin
      @(posedge npu_clk);
      #(NPU_DRIVE / 2);
    end
    if (d < 0) res_reserve = 0;
    else act_hold_from = next_hold;
    while (!(lay_done[k] && lay_in_done[k])) @(negedge npu_clk);
    if (lay_in_cyc[k] - lay_done_cyc[k] != d)
      fail($sformatf("bench: case %s: the last input beat was taken %0d cycles after the last result beat, %0d intended",
                     lay_name[k], lay_in_cyc[k] - lay_done_cyc[k], d));
  endtask

  // Stride-2 layers whose last input beat comes after, with, or just before their last result beat,
  // all queued at once, so that each layer's beats wait on the stream from the cycle after the
  // previous layer's last beat. Each layer is configured and started in the first accesses after
  // busy reads 0, and its BUSY_CYCLES is checked exactly (do_finish_layer). Layers 0 to 3 hold the
  // last input row until the last result beat has been accepted (held_row_checks), at R = 1 and
  // R = 8, without and with back-pressure on the result stream. Layers 4 to 8 (R = 1) release the
  // last input beat 2 cycles before to 2 cycles after the last result beat (release_layer_end).
  // The holds and releases wait for stream events and count npu_clk edges, with no search for a
  // phase between the clocks, so they work at any clock ratio.
  localparam int ENDS_LAYERS = 9;
  localparam int ROW_HELD = 99;

  task automatic stride2_layer_ends();
    int rows [0:ENDS_LAYERS-1];
    int offset [0:ENDS_LAYERS-1];
    bit pressed [0:ENDS_LAYERS-1];
    int k [0:ENDS_LAYERS-1];
    int hold [0:ENDS_LAYERS];
    int row_in;
    rows = '{1, 1, 8, 8, 1, 1, 1, 1, 1};
    offset = '{ROW_HELD, ROW_HELD, ROW_HELD, ROW_HELD, -2, -1, 0, 1, 2};
    pressed = '{1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
    // The SRAMs still hold the case from the layers before
    read_case("stride2");
    row_in = 18 * c_cin / 8;
    for (int i = 0; i < ENDS_LAYERS; i++) begin
      case_rows(rows[i]);
      k[i] = queue_case(-1, -1);
      if (offset[i] != ROW_HELD)
        lay_name[k[i]] = $sformatf("stride2 R%0d, last input beat %0d cycles after the last result", rows[i], offset[i]);
      else if (pressed[i])
        lay_name[k[i]] = $sformatf("stride2 R%0d, last row held, results pressed", rows[i]);
      else
        lay_name[k[i]] = $sformatf("stride2 R%0d, last row held", rows[i]);
      hold[i] = lay_act_end[k[i]] - ((offset[i] == ROW_HELD) ? row_in : 1);
      if (pressed[i]) begin
        if (rows[i] > 4) add_hold(k[i], 4, 3, 200);
        add_hold(k[i], rows[i] - 1, lay_row_beats[k[i]] - 1, 150);
      end
    end
    hold[ENDS_LAYERS] = -1;

    // The result stream of each layer is set before its start, once every result of the layer
    // before is in: gaps for a pressed layer, and the last beat held for a released one
    res_gap_max = 8;
    res_gap_pct = pressed[0] ? 40 : 0;
    res_reserve = (offset[0] == ROW_HELD) ? 0 : 1;
    act_hold_from = hold[0];
    write_layer(lay_word[k[0]]);
    start_layer(k[0]);
    for (int i = 0; i < ENDS_LAYERS; i++) begin
      if (offset[i] == ROW_HELD) held_row_checks(k[i], hold[i + 1]);
      else release_layer_end(k[i], offset[i], hold[i + 1]);
      if (i + 1 < ENDS_LAYERS) begin
        res_gap_pct = pressed[i + 1] ? 40 : 0;
        res_reserve = (offset[i + 1] == ROW_HELD) ? 0 : 1;
        finish_and_start(k[i], k[i + 1], 100.0);
      end else begin
        finish_layer(k[i], 100.0);
      end
    end
    res_gap_pct = 0;
    res_reserve = 0;
  endtask

  // The specification estimates a drain-bound pass at about 66 cycles (a drain of 64 and the turnover),
  // which is about 530 cycles for a 64-output row. The check allows 10% over that estimate.
  function automatic longint drain_row_limit(input int cout);
    return longint'(cout / 8) * 66 * 11 / 10;
  endfunction

  // Drain-bound layers back to back
  task automatic test_small();
    int k;
    longint step;
    longint slowest;
    longint limit;

    // Row pace at C_in = 8 with both streams free
    read_case("small8");
    k = queue_case(-1, -1);
    load_case(1'b0, 0);
    write_layer(c_layer[0]);
    start_layer(k);
    finish_layer(k, 300.0);
    limit = drain_row_limit(c_cout);
    slowest = 0;
    for (int r = 2; r < lay_rows[k]; r++) begin
      step = row_end[k][r] - row_end[k][r-1];
      note($sformatf("case %s row %0d: last beat %0d cycles after the previous row", lay_name[k], r, step));
      if (step > slowest) slowest = step;
    end
    if (lay_rows[k] < 3) fail("bench: the drain-bound case has too few rows to measure");
    if (slowest > limit)
      fail($sformatf("case %s: drain-bound row interval %0d cycles exceeds %0d", lay_name[k], slowest, limit));

    run_case("small16", 1'b0, 300.0);
  endtask

  task automatic test_sparse();
    run_case("sparse", 1'b0, 500.0);
    run_case("zero", 1'b0, 500.0);
  endtask

  // Gaps on both streams and long result stalls in mid-row
  task automatic test_backpressure();
    int k;
    act_gap_pct = 30;
    act_gap_max = 6;
    res_gap_pct = 35;
    res_gap_max = 9;

    read_case("small8");
    k = queue_case(-1, -1);
    add_hold(k, 1, 37, 320);
    add_hold(k, 3, 100, 450);
    load_case(1'b0, 0);
    write_layer(c_layer[0]);
    start_layer(k);
    finish_layer(k, 300.0);

    read_case("zero");
    k = queue_case(-1, -1);
    add_hold(k, 0, 61, 400);
    load_case(1'b0, 0);
    write_layer(c_layer[0]);
    start_layer(k);
    finish_layer(k, 400.0);

    read_case("stride2");
    k = queue_case(-1, -1);
    add_hold(k, 2, 9, 310);
    load_case(1'b0, 0);
    write_layer(c_layer[0]);
    start_layer(k);
    finish_layer(k, 400.0);

    read_case("workload");
    k = queue_case(-1, -1);
    add_hold(k, 3, 70, 400);
    add_hold(k, 11, 29, 350);
    load_case(1'b1, 0);
    write_layer(c_layer[0]);
    start_layer(k);
    finish_layer(k, 1000.0);
    if (hold_longest < 300) fail("bench: no result stall of 300 cycles was applied");
  endtask

  // Register map, error responses, accesses while busy
  task automatic test_ahb();
    logic [127:0] image_w [0:255];
    logic [63:0]  image_p [0:255];
    logic [127:0] word_w;
    logic [63:0]  word_p;
    logic [31:0]  value;
    logic [31:0]  rows_prev;
    logic [31:0]  cycles_prev;
    int           i;
    int           k;

    // Fill both SRAMs with random words and read them all back
    for (int w = 0; w < 256; w++) begin
      image_w[w] = {rand32(), rand32(), rand32(), rand32()};
      image_p[w] = {rand32(), rand32()};
    end
    list_weight_words(1'b1);
    shuffle_words();
    write_weights(image_w, 2);
    list_param_words(1'b1);
    shuffle_words();
    write_params(image_p, 2);
    list_weight_words(1'b1);
    shuffle_words();
    check_weights("weight SRAM read-back");
    list_param_words(1'b1);
    shuffle_words();
    check_params("parameter SRAM read-back");
    note("both SRAMs written with random words and read back");

    // Unsupported sizes and misaligned addresses on the weight SRAM
    for (int lane = 0; lane < 3; lane++) write_ok(weight_addr(17, lane), 32'h1111_0000 + lane, "weight staging");
    xclear();
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      void'(xadd(1'b1, weight_addr(17, size % 3), T_NONSEQ, 1'b1, 3'(size), 32'hBAD0_0000 + size, rand_range(0, 2)));
      void'(xadd(1'b1, weight_addr(17, 3), T_NONSEQ, 1'b1, 3'(size), 32'hBAD1_0000 + size, 0));
      void'(xadd(1'b1, weight_addr(17, size % 4), T_NONSEQ, 1'b0, 3'(size), 32'h0, 0));
    end
    for (int offset = 1; offset < 4; offset++) begin
      void'(xadd(1'b1, weight_addr(17, offset - 1) + 16'(offset), T_NONSEQ, 1'b1, 3'b010, 32'hBAD2_0000, 0));
      void'(xadd(1'b1, weight_addr(17, 3) + 16'(offset), T_NONSEQ, 1'b1, 3'b010, 32'hBAD3_0000, 0));
      void'(xadd(1'b1, weight_addr(17, 3) + 16'(offset), T_NONSEQ, 1'b0, 3'b010, 32'h0, 0));
    end
    ahb_batch();
    for (int j = 0; j < xn; j++)
      if (!x_err[j]) fail($sformatf("size %0d access to %h (write %0b) got OKAY, expected ERROR",
                                    xq[j].size, xq[j].addr, xq[j].write));
    expect_weight_word(17, image_w[17], "weight word after rejected accesses");
    write_ok(weight_addr(17, 3), 32'h1111_0003, "weight commit");
    image_w[17] = 128'h1111_0003_1111_0002_1111_0001_1111_0000;
    sh_weight[17] = image_w[17];
    expect_weight_word(17, image_w[17], "weight word staged around rejected writes");

    // The same on the parameter SRAM
    write_ok(param_addr(77, 0), 32'h2222_0000, "parameter staging");
    xclear();
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      void'(xadd(1'b1, param_addr(77, 0), T_NONSEQ, 1'b1, 3'(size), 32'hBAD4_0000 + size, 0));
      void'(xadd(1'b1, param_addr(77, 1), T_NONSEQ, 1'b1, 3'(size), 32'hBAD5_0000 + size, rand_range(0, 2)));
      void'(xadd(1'b1, param_addr(77, size % 2), T_NONSEQ, 1'b0, 3'(size), 32'h0, 0));
    end
    for (int offset = 1; offset < 4; offset++) begin
      void'(xadd(1'b1, param_addr(77, 0) + 16'(offset), T_NONSEQ, 1'b1, 3'b010, 32'hBAD6_0000, 0));
      void'(xadd(1'b1, param_addr(77, 1) + 16'(offset), T_NONSEQ, 1'b1, 3'b010, 32'hBAD7_0000, 0));
      void'(xadd(1'b1, param_addr(77, 1) + 16'(offset), T_NONSEQ, 1'b0, 3'b010, 32'h0, 0));
    end
    ahb_batch();
    for (int j = 0; j < xn; j++)
      if (!x_err[j]) fail($sformatf("size %0d access to %h (write %0b) got OKAY, expected ERROR",
                                    xq[j].size, xq[j].addr, xq[j].write));
    expect_param_word(77, image_p[77], "parameter word after rejected accesses");
    write_ok(param_addr(77, 1), 32'h2222_0001, "parameter commit");
    image_p[77] = 64'h2222_0001_2222_0000;
    sh_param[77] = image_p[77];
    expect_param_word(77, image_p[77], "parameter word staged around rejected writes");

    // Registers with bad sizes and offsets
    write_ok(A_LAYER, 32'h0003_0011, "LAYER");
    xclear();
    void'(xadd(1'b1, A_LAYER, T_NONSEQ, 1'b1, 3'b000, 32'h0004_0000, 0));
    void'(xadd(1'b1, A_LAYER + 2, T_NONSEQ, 1'b1, 3'b010, 32'h0004_0000, 0));
    void'(xadd(1'b1, A_LAYER + 1, T_NONSEQ, 1'b0, 3'b010, 32'h0, 0));
    void'(xadd(1'b1, A_CTRL, T_NONSEQ, 1'b1, 3'b001, 32'h0000_0001, 0));
    void'(xadd(1'b1, A_CTRL + 3, T_NONSEQ, 1'b1, 3'b010, 32'h0000_0001, 0));
    void'(xadd(1'b1, A_STATUS, T_NONSEQ, 1'b0, 3'b011, 32'h0, 0));
    void'(xadd(1'b1, A_STATUS, T_NONSEQ, 1'b1, 3'b000, 32'h0000_0004, 0));
    void'(xadd(1'b1, A_ROWS_DONE, T_NONSEQ, 1'b0, 3'b001, 32'h0, 0));
    void'(xadd(1'b1, A_BUSY_CYC + 1, T_NONSEQ, 1'b0, 3'b010, 32'h0, 0));
    ahb_batch();
    for (int j = 0; j < xn; j++)
      if (!x_err[j]) fail($sformatf("size %0d access to register %h got OKAY, expected ERROR", xq[j].size, xq[j].addr));
    read_expect(A_LAYER, 32'h0003_0011, "LAYER after rejected writes");
    read_expect(A_STATUS, 32'h2, "STATUS after rejected CTRL writes");

    // Unmapped addresses
    xclear();
    begin
      logic [15:0] unmapped [0:11];
      unmapped = '{16'h1800, 16'h1C04, 16'h1FFC, 16'h2014, 16'h2018, 16'h20FC, 16'h2FF0, 16'h3000, 16'h4010,
                   16'h8000, 16'hC008, 16'hFFFC};
      for (int j = 0; j < 12; j++) begin
        void'(xadd(1'b1, unmapped[j], T_NONSEQ, 1'b1, 3'b010, 32'hFFFF_FFFF, rand_range(0, 1)));
        void'(xadd(1'b1, unmapped[j], T_NONSEQ, 1'b0, 3'b010, 32'h0, 0));
      end
    end
    ahb_batch();
    for (int j = 0; j < xn; j++)
      if (!x_err[j]) fail($sformatf("access to unmapped address %h (write %0b) got OKAY", xq[j].addr, xq[j].write));
    expect_weight_word(0, image_w[0], "weight word 0 after unmapped writes");
    expect_param_word(0, image_p[0], "parameter word 0 after unmapped writes");
    expect_param_word(255, image_p[255], "parameter word 255 after unmapped writes");
    read_expect(A_LAYER, 32'h0003_0011, "LAYER after unmapped writes");
    read_expect(A_STATUS, 32'h2, "STATUS after unmapped writes");
    note("sizes, offsets and unmapped addresses rejected");

    // LAYER limits
    write_error(A_LAYER, 32'h0000_0000, "LAYER with 0 rows");
    write_error(A_LAYER, 32'h0011_0077, "LAYER with 17 rows");
    write_error(A_LAYER, 32'h001F_0000, "LAYER with 31 rows");
    write_error(A_LAYER, 32'h0009_0100, "LAYER with stride 2 and 9 rows");
    write_error(A_LAYER, 32'h0010_0177, "LAYER with stride 2 and 16 rows");
    write_error(A_LAYER, 32'hFFE0_FEFF, "LAYER with 0 rows and stray bits");
    read_expect(A_LAYER, 32'h0003_0011, "LAYER after rejected values");
    write_layer(32'h0010_0077);
    write_layer(32'h0008_0100);
    write_layer(32'h0001_0000);
    write_layer(32'hFFE5_FE88 | 32'h0000_0177);
    write_layer(32'h000C_0025);
    note("LAYER limits checked");

    // Read-only counters, CTRL without a start
    write_error(A_ROWS_DONE, 32'h0000_0005, "write to ROWS_DONE");
    write_error(A_BUSY_CYC, 32'h0000_0100, "write to BUSY_CYCLES");
    read_expect(A_ROWS_DONE, 32'h0, "ROWS_DONE after the rejected write");
    read_expect(A_BUSY_CYC, 32'h0, "BUSY_CYCLES after the rejected write");
    write_ok(A_CTRL, 32'h0000_0000, "CTRL without bit 0");
    write_ok(A_CTRL, 32'hFFFF_FFFE, "CTRL without bit 0");
    read_expect(A_CTRL, 32'h0, "CTRL read");
    read_expect(A_STATUS, 32'h2, "STATUS after CTRL writes without bit 0");
    write_ok(A_STATUS, 32'hFFFF_FFFF, "STATUS write");
    read_expect(A_STATUS, 32'h2, "STATUS after writing ones");

    // IDLE and BUSY transfers, and another slave's transfer with wait states
    xclear();
    void'(xadd(1'b1, A_CTRL, T_IDLE, 1'b1, 3'b010, 32'h0000_0001, 0));
    void'(xadd(1'b1, A_LAYER, T_BUSY, 1'b1, 3'b010, 32'h0002_0011, 0));
    void'(xadd(1'b1, weight_addr(5, 3), T_IDLE, 1'b1, 3'b010, 32'hDDDD_0003, 0));
    void'(xadd(1'b1, param_addr(5, 1), T_BUSY, 1'b1, 3'b010, 32'hDDDD_0001, 1));
    void'(xadd(1'b1, A_CTRL, T_BUSY, 1'b1, 3'b000, 32'h0000_0001, 0));
    i = xadd(1'b0, A_CTRL, T_NONSEQ, 1'b1, 3'b010, 32'h0000_0001, 0);
    xq[i].other = 3;
    void'(xrd(A_LAYER));
    i = xadd(1'b0, A_LAYER, T_NONSEQ, 1'b1, 3'b010, 32'h0004_0022, 0);
    xq[i].other = 5;
    void'(xrd(A_STATUS));
    void'(xadd(1'b1, A_STATUS, T_IDLE, 1'b0, 3'b010, 32'h0, 0));
    ahb_batch();
    if (x_err[6] || x_rdata[6] !== 32'h000C_0025) fail($sformatf("LAYER read behind another slave's waits: %h", x_rdata[6]));
    if (x_err[8] || x_rdata[8] !== 32'h2) fail($sformatf("STATUS read behind another slave's waits: %h", x_rdata[8]));
    read_expect(A_LAYER, 32'h000C_0025, "LAYER after IDLE, BUSY and unselected transfers");
    expect_weight_word(5, image_w[5], "weight word after IDLE transfers");
    expect_param_word(5, image_p[5], "parameter word after BUSY transfers");
    note("IDLE, BUSY and unselected transfers ignored");

    // tlast checks: an extra tlast, then a missing one, then none
    read_case("mini");
    load_case(1'b0, 1);
    write_layer(c_layer[0]);
    k = queue_case(5, -1);
    tlast_state = 2;
    start_layer(k);
    finish_layer(k, 200.0);
    write_ok(A_STATUS, 32'h0000_0003, "STATUS write without bit 2");
    read_expect(A_STATUS, 32'h6, "STATUS keeps tlast_error");
    write_ok(A_STATUS, 32'h0000_0004, "STATUS clear of tlast_error");
    tlast_state = 0;
    read_expect(A_STATUS, 32'h2, "STATUS after the clear");
    k = queue_case(18 * c_cin / 8 - 1, -1);
    tlast_state = 2;
    start_layer(k);
    finish_layer(k, 200.0);
    write_ok(A_STATUS, 32'h0000_0004, "STATUS clear of tlast_error");
    tlast_state = 0;
    k = queue_case(-1, -1);
    start_layer(k);
    finish_layer(k, 200.0);
    note("tlast_error set by an extra and by a missing tlast, cleared by writing 1");

    // Beats offered for a long time while idle
    k = queue_case(-1, -1);
    idle_ns(3000.0);
    if (act_rd != lay_act_start[k]) fail("activation beats were taken while idle");
    start_layer(k);
    finish_layer(k, 200.0);

    // Accesses while a layer runs
    read_case("small16");
    load_case(1'b0, 0);
    write_layer(c_layer[0]);
    write_ok(param_addr(200, 0), 32'h5151_0000, "parameter staging before the layer");
    for (int lane = 0; lane < 3; lane++) write_ok(weight_addr(250, lane), 32'h5252_0000 + lane, "weight staging");
    word_w = sh_weight[250];
    word_p = sh_param[200];
    k = queue_case(-1, -1);
    res_reserve = 24;
    res_gap_pct = 50;
    res_gap_max = 4;
    start_layer(k);
    read_expect(A_ROWS_DONE, 32'h0, "ROWS_DONE just after the start");
    read_value(A_BUSY_CYC, cycles_prev, "BUSY_CYCLES just after the start");
    if (cycles_prev > 200) fail($sformatf("BUSY_CYCLES is %0d just after the start", cycles_prev));
    rows_prev = 0;
    for (int round = 0; round < 3; round++) begin
      xclear();
      void'(xwr(weight_addr(250, 3), 32'hBAD8_0003));
      void'(xwr(weight_addr(251, 0), 32'hBAD8_0000));
      void'(xwr(param_addr(200, 1), 32'hBAD9_0001));
      void'(xwr(param_addr(201, 0), 32'hBAD9_0000));
      void'(xwr(A_CTRL, 32'h0000_0001));
      void'(xwr(A_LAYER, 32'h0001_0000));
      void'(xrd(weight_addr(3, round)));
      void'(xrd(param_addr(9, round % 2)));
      void'(xwr(A_ROWS_DONE, 32'h0));
      void'(xwr(A_BUSY_CYC, 32'h0));
      void'(xadd(1'b1, A_STATUS, T_NONSEQ, 1'b0, 3'b000, 32'h0, 0));
      void'(xadd(1'b1, A_LAYER + 2, T_NONSEQ, 1'b1, 3'b010, 32'h0001_0000, 0));
      void'(xwr(16'h3000, 32'h0));
      void'(xrd(16'h1900));
      for (int j = 0; j < xn; j++) xq[j].gap = rand_range(0, 2);
      i = xn;
      void'(xrd(A_STATUS));
      void'(xrd(A_ROWS_DONE));
      void'(xrd(A_BUSY_CYC));
      void'(xrd(A_LAYER));
      void'(xrd(A_CTRL));
      void'(xwr(A_CTRL, 32'h0000_0000));
      void'(xwr(A_STATUS, 32'h0000_0004));
      ahb_batch();
      for (int j = 0; j < i; j++)
        if (!x_err[j]) fail($sformatf("access to %h (write %0b) while busy got OKAY, expected ERROR", xq[j].addr, xq[j].write));
      for (int j = i; j < xn; j++)
        if (x_err[j]) fail($sformatf("access to %h (write %0b) while busy got ERROR, expected OKAY", xq[j].addr, xq[j].write));
      if (x_rdata[i] !== 32'h3) fail($sformatf("STATUS while busy reads %h, expected 00000003", x_rdata[i]));
      if (x_rdata[i+1] < rows_prev || x_rdata[i+1] > lay_rows[k])
        fail($sformatf("ROWS_DONE while busy reads %0d after %0d", x_rdata[i+1], rows_prev));
      if (x_rdata[i+2] <= cycles_prev) fail($sformatf("BUSY_CYCLES while busy reads %0d after %0d", x_rdata[i+2], cycles_prev));
      if (x_rdata[i+3] !== (lay_word[k] & LAYER_MASK)) fail($sformatf("LAYER while busy reads %h", x_rdata[i+3]));
      if (x_rdata[i+4] !== 32'h0) fail($sformatf("CTRL while busy reads %h", x_rdata[i+4]));
      rows_prev = x_rdata[i+1];
      cycles_prev = x_rdata[i+2];
      idle_ns(150.0);
    end
    if (lay_done[k]) fail("bench: the layer ended before the accesses while busy were made");
    res_reserve = 0;
    finish_layer(k, 200.0);
    res_gap_pct = 0;
    read_expect(A_STATUS, 32'h2, "STATUS after the layer");
    expect_weight_word(250, word_w, "weight word written while busy");
    expect_param_word(200, word_p, "parameter word written while busy");
    write_ok(param_addr(200, 1), 32'h5151_0001, "parameter commit after the layer");
    expect_param_word(200, 64'h5151_0001_5151_0000, "parameter staging kept over rejected writes");
    sh_param[200] = 64'h5151_0001_5151_0000;
    write_ok(weight_addr(250, 3), 32'h5252_0003, "weight commit after the layer");
    expect_weight_word(250, 128'h5252_0003_5252_0002_5252_0001_5252_0000, "weight staging kept over rejected writes");
    sh_weight[250] = 128'h5252_0003_5252_0002_5252_0001_5252_0000;
    read_value(A_BUSY_CYC, value, "BUSY_CYCLES while idle");
    idle_ns(500.0);
    read_expect(A_BUSY_CYC, value, "BUSY_CYCLES holds while idle");
    if (exp_rd != exp_wr) fail("results left over after the layer");
    note("accesses while busy checked");
    busy_edge_commits();
  endtask

  // Parameter commits whose request is taken on the edges around the one that ends the layer. The
  // request rises on the hclk edge that ends the commit's first data phase cycle, and the engine
  // takes it in the cycle after its second npu_clk edge after that. The commit gets ERROR exactly
  // when the last result beat is accepted on or after the third edge.
  task automatic busy_edge_commits();
    int k;
    int word;
    int offset;
    int landed [0:3];
    longint request_ps;
    longint first_ps;
    longint take_ps;
    longint release_ps;
    longint done_ps;
    logic [63:0] word_before;
    bit expect_error;
    bit err;

    read_case("mini");
    load_case(1'b0, 0);
    write_layer(c_layer[0]);
    for (int j = 0; j < 4; j++) landed[j] = 0;
    for (int trial = 0; trial < 16; trial++) begin
      word = 100 + trial;
      offset = trial % 4 - 1;
      write_ok(param_addr(word, 0), 32'h6D00_0000 + trial, "parameter staging before the layer");
      word_before = sh_param[word];
      k = queue_case(-1, -1);
      res_reserve = 1;
      start_layer(k);

      // Hold the last result beat until the chosen edge
      while (!(exp_rd == lay_res_end[k] - 1 && res_tvalid === 1'b1)) @(posedge npu_clk);
      // The request's hclk edge lies at least 40 ps from each npu_clk edge
      idle_hclk(1 + trial % 3);
      hclk_phase_window(40, npu_period_ps - 39, 2 * HCLK_PS);
      request_ps = now_ps() - longint'(AHB_DRIVE * 1000.0) + 2 * HCLK_PS;
      first_ps = request_ps + npu_phase_after(request_ps);
      take_ps = first_ps + 2 * npu_period_ps;
      release_ps = first_ps + longint'(offset) * npu_period_ps - npu_period_ps / 2;
      fork
        begin
          #(real'(release_ps - now_ps()) / 1000.0);
          res_reserve = 0;
        end
      join_none
      xclear();
      void'(xwr(param_addr(word, 1), 32'h6D01_0000 + trial));
      ahb_batch();
      err = x_err[0];
      wait (lay_done[k]);
      done_ps = longint'(lay_done_time[k] * 1000.0);
      if (done_ps > take_ps - npu_period_ps / 2 - 1 && done_ps < take_ps + npu_period_ps / 2)
        landed[1]++;
      else if (done_ps > take_ps - 3 * npu_period_ps / 2 - 1 && done_ps < take_ps - npu_period_ps / 2)
        landed[0]++;
      else if (done_ps < take_ps)
        landed[2]++;
      else
        landed[3]++;
      expect_error = done_ps > take_ps - npu_period_ps / 2;
      if (err != expect_error)
        fail($sformatf("commit taken in the npu_clk cycle that ends at %0d ps, last result beat accepted at %0d ps: %s, expected %s",
                       take_ps, done_ps, response(err), response(expect_error)));
      finish_layer(k, 100.0);
      if (err) begin
        expect_param_word(word, word_before, "parameter word of a commit that got ERROR at the end of a layer");
      end else begin
        sh_param[word] = {32'h6D01_0000 + trial, 32'h6D00_0000 + trial};
        expect_param_word(word, sh_param[word], "parameter word of a commit that got OKAY at the end of a layer");
      end
    end
    note($sformatf("commits around the end of a layer: the last beat fell on the taking edge %0d times, one edge before %0d times, earlier %0d and later %0d times",
                   landed[1], landed[0], landed[2], landed[3]));
    if (landed[0] == 0 || landed[1] == 0) fail("bench: no commit met the edges on either side of the one that ends the layer");
  endtask

  // ---------------------------------------------------------------------------
  // Engine reset tests
  // ---------------------------------------------------------------------------

  // Wait for the first edge after npu_rst_n fell plus four, then drop what the aborted layer left
  task automatic abort_streams();
    wait (reset_fall_edges >= 4 && reset_fall_edges < 1000);
    act_flush_req = 1'b1;
    res_flush_req = 1'b1;
    wait (!act_flush_req && !res_flush_req);
    for (int j = 0; j < lay_count; j++) lay_done[j] = 1'b1;
    lay_count = 0;
    res_layer = 0;
    act_layer = 0;
    act_hold_from = -1;
    hold_count = 0;
    res_reserve = 0;
    act_wr = 0;
    act_rd = 0;
    act_limit = 0;
    exp_wr = 0;
    exp_rd = 0;
    exp_limit = 0;
  endtask

  task automatic after_engine_reset(input string what);
    wait (npu_rst_n === 1'b1);
    wait_engine_ready(what);
    check_reset_values({what, ": values after reset"});
    tlast_state = 0;
  endtask

  task automatic run_mini(input string what);
    int k;
    read_case("mini");
    k = queue_case(-1, -1);
    write_layer(c_layer[0]);
    start_layer(k);
    finish_layer(k, 150.0);
    note($sformatf("mini case bit-exact %s", what));
  endtask

  // Reset while both streams move: pick one of the cycles in which both moved recently
  task automatic reset_mid_traffic(input realtime width, input string what);
    int k;
    int skip;
    longint give_up;
    read_case("stride2");
    load_case(1'b0, 0);
    write_layer(c_layer[0]);
    k = queue_case(40, -1);
    tlast_state = 2;
    act_gap_pct = 20;
    act_gap_max = 3;
    res_gap_pct = 20;
    res_gap_max = 3;
    start_layer(k);
    skip = rand_range(0, 30);
    give_up = npu_cycle + 20000;
    while (npu_cycle < give_up && !lay_done[k]) begin
      @(negedge npu_clk);
      if (exp_rd > lay_res_start[k] + 8 && npu_cycle - act_last_cycle < 4 && npu_cycle - res_last_cycle < 4) begin
        if (skip == 0) break;
        skip--;
      end
    end
    if (npu_cycle >= give_up || lay_done[k]) fail("bench: no cycle with both streams moving was found");
    else note($sformatf("%s: both streams moving (%0d input and %0d result beats so far)", what,
                        act_rd - lay_act_start[k], exp_rd - lay_res_start[k]));
    act_gap_pct = 0;
    res_gap_pct = 0;
    pulse_delay = real'(rand_range(1, 900)) / 1000.0;
    pulse_width = width;
    ->pulse_event;
    abort_streams();
    after_engine_reset(what);
    note($sformatf("%s: %0.3f ns reset in mid-traffic applied", what, width));
  endtask

  // A lane 3 weight write in flight when npu_rst_n falls; advance is the time before its data phase edge
  task automatic reset_pending_write(input int word, input realtime advance, input realtime width, input string what);
    logic [127:0] prior;
    logic [127:0] after;
    bit err;
    bit werr;
    prior = sh_weight[word];
    for (int lane = 0; lane < 3; lane++) write_ok(weight_addr(word, lane), 32'hC0DE_0000 + lane, "weight staging");
    @(posedge hclk);
    #(AHB_DRIVE);
    pulse_delay = 5.0 - AHB_DRIVE - advance;
    pulse_width = width;
    ->pulse_event;
    xclear();
    void'(xwr(weight_addr(word, 3), 32'hC0DE_0003));
    ahb_batch();
    werr = x_err[0];
    if (!werr) fail($sformatf("%s: weight write pending over an engine reset got OKAY", what));
    note($sformatf("%s: pending write ended with %s after %0d wait cycles", what, response(werr), x_waits[0]));
    after_engine_reset(what);
    read_weight_word(word, after, err);
    if (err) fail($sformatf("%s: read-back of weight word %0d got ERROR", what, word));
    else if (after !== prior)
      fail($sformatf("%s: weight word %0d changed by a write that got ERROR: %h, was %h", what, word, after, prior));
  endtask

  task automatic reset_pending_read(input int word, input realtime advance, input realtime width, input string what);
    @(posedge hclk);
    #(AHB_DRIVE);
    pulse_delay = 2.5 - AHB_DRIVE - advance;
    pulse_width = width;
    ->pulse_event;
    xclear();
    void'(xrd(param_addr(word, 1)));
    void'(xrd(param_addr(word, 0)));
    ahb_batch();
    for (int j = 0; j < 2; j++) begin
      if (!x_err[j] && x_rdata[j] !== sh_param[word][32*(1-j) +: 32])
        fail($sformatf("%s: read over an engine reset returned %h with OKAY, expected %h", what, x_rdata[j],
                       sh_param[word][32*(1-j) +: 32]));
    end
    note($sformatf("%s: pending reads ended with %s and %s", what, response(x_err[0]),
                   response(x_err[1])));
    after_engine_reset(what);
    expect_param_word(word, sh_param[word], {what, ": parameter word after the reset"});
  endtask

  // Accesses queued one behind the other while the reset is taken: the STATUS offset in every region
  task automatic reset_behind_handshake();
    logic [15:0] weight_alias;
    logic [15:0] param_alias;
    logic [31:0] expected;
    string kind;
    bit must_fail;
    int late_status_writes;
    int late_aliases;
    int iter;

    // Lane 2 of an even weight word and lane 0 of parameter word 4n + 1 share STATUS's low address bits
    init_weight_word(200, {rand32(), rand32() | 32'h1, rand32(), rand32()});
    init_param_word(101, {rand32(), rand32() | 32'h1});
    weight_alias = weight_addr(200, 2);
    param_alias = param_addr(101, 0);
    write_layer(LAYER_RESET);
    late_status_writes = 0;
    late_aliases = 0;
    for (iter = 0; iter < 24; iter++) begin
      @(posedge hclk);
      #(AHB_DRIVE);
      pulse_delay = 0.37 + 1.93 * iter;
      pulse_width = 20.0;
      ->pulse_event;
      xclear();
      void'(xrd(A_LAYER));
      void'(xwr(A_STATUS, 32'h4));
      void'(xrd(weight_alias));
      void'(xwr(A_STATUS, 32'h4));
      void'(xrd(param_alias));
      void'(xwr(A_STATUS, 32'h0));
      void'(xrd(weight_alias));
      void'(xrd(A_STATUS));
      ahb_batch();

      // Only a STATUS read started after npu_rst_n fell may get OKAY during the reset. Such an access
      // raises its request at least one hclk cycle later, so the npu side can see the request only after
      // its own reset has asserted at the third edge.
      for (int j = 0; j < xn; j++) begin
        kind = xq[j].write ? "write to" : "read of";
        must_fail = x_addr_ps[j] > reset_fell_ps && x_addr_ps[j] < reset_rose_ps && !(xq[j].addr == A_STATUS && !xq[j].write);
        if (must_fail && xq[j].addr == A_STATUS) late_status_writes++;
        if (must_fail && xq[j].addr != A_STATUS) late_aliases++;
        if (must_fail && !x_err[j])
          fail($sformatf("reset %0d: %s %h started %0d ps after npu_rst_n fell got OKAY (%h), expected ERROR", iter, kind,
                         xq[j].addr, x_addr_ps[j] - reset_fell_ps, x_rdata[j]));
        if (x_err[j] || xq[j].write) continue;

        // A read that gets OKAY around the reset returns the true value, and STATUS reads 0 in reset
        if (xq[j].addr == A_STATUS) begin
          if (x_rdata[j] !== 32'h0 && x_rdata[j] !== 32'h2)
            fail($sformatf("reset %0d: STATUS read around npu_rst_n returned %h", iter, x_rdata[j]));
          continue;
        end
        expected = LAYER_RESET;
        if (xq[j].addr == weight_alias) expected = sh_weight[200][95:64];
        if (xq[j].addr == param_alias) expected = sh_param[101][31:0];
        if (x_rdata[j] !== expected)
          fail($sformatf("reset %0d: read of %h around npu_rst_n got OKAY with %h, expected %h", iter, xq[j].addr,
                         x_rdata[j], expected));
      end
      after_engine_reset("accesses queued over a reset");
    end
    note($sformatf("%0d resets over queued accesses: %0d STATUS writes and %0d reads at STATUS's offset started in reset, all refused",
                   iter, late_status_writes, late_aliases));
    if (late_status_writes == 0 || late_aliases == 0) fail("bench: no access at STATUS's offset started during a reset");
  endtask

  // An access a few bus cycles after npu_rst_n rises: ERROR while the reset is still seen, performed after
  task automatic access_after_release();
    longint settled_ps;
    longint after_ps;
    logic [31:0] layer_value;
    logic [31:0] value;
    bit err;
    longint first_okay_ps;
    longint last_error_ps;
    int okay_count;
    int error_count;
    int iter;

    // The internal reset ends within 4 npu_clk cycles, and the bus side sees that within 3 more hclk cycles
    settled_ps = 4 * npu_period_ps + 3 * HCLK_PS;
    okay_count = 0;
    error_count = 0;
    first_okay_ps = 1000000;
    last_error_ps = 0;
    for (iter = 0; iter < 14; iter++) begin
      layer_value = 32'h0000_0032 | ((2 + iter) << 16);
      @(posedge hclk);
      #(AHB_DRIVE);
      pulse_delay = 0.211 + 0.137 * iter;
      pulse_width = 6.0 + 0.3 * iter;
      ->pulse_event;
      wait (npu_rst_n === 1'b0);
      wait (npu_rst_n === 1'b1);
      repeat (iter / 2) @(posedge hclk);
      xclear();
      if (iter % 2) void'(xrd(weight_addr(7, 1)));
      else void'(xwr(A_LAYER, layer_value));
      ahb_batch();
      err = x_err[0];
      after_ps = x_addr_ps[0] - reset_rose_ps;
      if (err) error_count++;
      else okay_count++;
      if (err && after_ps > last_error_ps) last_error_ps = after_ps;
      if (!err && after_ps < first_okay_ps) first_okay_ps = after_ps;
      if (err && after_ps > settled_ps)
        fail($sformatf("access to %h %0d ps after npu_rst_n rose got ERROR, expected OKAY", xq[0].addr, after_ps));
      if (iter % 2) begin
        if (!err && x_rdata[0] !== sh_weight[7][63:32])
          fail($sformatf("read %0d ps after npu_rst_n rose returned %h, expected %h", after_ps, x_rdata[0],
                         sh_weight[7][63:32]));
        wait_engine_ready("access after the reset ended");
      end else begin
        wait_engine_ready("access after the reset ended");
        read_value(A_LAYER, value, "LAYER after the reset ended");
        if (!err && value !== (layer_value & LAYER_MASK))
          fail($sformatf("LAYER write %0d ps after npu_rst_n rose got OKAY but LAYER is %h", after_ps, value));
        if (err && value !== LAYER_RESET)
          fail($sformatf("LAYER write %0d ps after npu_rst_n rose got ERROR but LAYER is %h", after_ps, value));
      end
    end
    note($sformatf("accesses 0 to 6 bus cycles after a reset: %0d OKAY (from %0d ps), %0d ERROR (up to %0d ps), OKAY required from %0d ps",
                   okay_count, first_okay_ps, error_count, last_error_ps, settled_ps));
    if (okay_count == 0 || error_count == 0) fail("bench: accesses after the reset did not span its end");
  endtask

  task automatic test_npu_reset();
    bit first_err;
    logic [31:0] value;
    int k;

    // Mid-traffic, short then long
    reset_mid_traffic(1.0, "short reset in mid-traffic");
    read_case("mini");
    load_case(1'b0, 0);
    run_mini("after a short reset in mid-traffic");
    reset_mid_traffic(37.3, "long reset in mid-traffic");
    read_case("mini");
    load_case(1'b0, 0);
    run_mini("after a long reset in mid-traffic");

    // Pending writes and reads, words outside the mini case
    for (int w = 240; w < 244; w++) init_weight_word(w, {rand32(), rand32(), rand32(), rand32()});
    for (int w = 100; w < 103; w++) init_param_word(w, {rand32(), rand32()});
    init_param_word(120, {rand32(), rand32()});
    init_weight_word(7, {rand32(), rand32(), rand32(), rand32()});
    reset_pending_write(240, 1.0, 1.0, "short reset, pending write A");
    reset_pending_write(241, 1.4, 1.0, "short reset, pending write B");
    reset_pending_write(242, 1.2, 1.5, "short reset, pending write C");
    reset_pending_write(243, 1.1, 30.0, "long reset, pending write");
    reset_pending_read(100, 0.3, 1.0, "short reset, pending read");
    reset_pending_read(101, 0.9, 1.1, "short reset, pending read B");
    reset_pending_read(102, 0.6, 25.0, "long reset, pending read");
    run_mini("after resets during pending accesses");

    // During a long reset: STATUS reads zero, every other access gets ERROR
    @(posedge hclk);
    #(AHB_DRIVE);
    pulse_delay = 0.311;
    pulse_width = 80.0;
    ->pulse_event;
    idle_ns(20.0);
    xclear();
    void'(xrd(A_STATUS));
    void'(xrd(A_LAYER));
    void'(xrd(A_ROWS_DONE));
    void'(xwr(A_LAYER, 32'h0002_0000));
    void'(xwr(A_CTRL, 32'h1));
    void'(xrd(weight_addr(1, 1)));
    void'(xwr(param_addr(120, 0), 32'h0));
    void'(xwr(param_addr(120, 1), 32'h0));
    void'(xrd(A_STATUS));
    ahb_batch();
    if (x_err[0] || x_rdata[0] !== 32'h0) fail($sformatf("STATUS during an engine reset: %s %h", response(x_err[0]), x_rdata[0]));
    if (x_err[8] || x_rdata[8] !== 32'h0) fail($sformatf("STATUS during an engine reset: %s %h", response(x_err[8]), x_rdata[8]));
    for (int j = 1; j < 8; j++)
      if (!x_err[j]) fail($sformatf("access to %h (write %0b) during an engine reset got OKAY", xq[j].addr, xq[j].write));
    after_engine_reset("long reset while idle");
    expect_param_word(120, sh_param[120], "parameter word written during reset");

    // An access and a beat in the first cycle after the reset ends
    read_case("mini");
    for (int variant = 0; variant < 3; variant++) begin
      @(posedge hclk);
      #(AHB_DRIVE);
      pulse_delay = 0.123 + 0.4 * variant;
      pulse_width = (variant == 1) ? 1.0 : 12.0;
      ->pulse_event;
      wait (npu_rst_n === 1'b0);
      wait (npu_rst_n === 1'b1);
      k = queue_case(-1, -1);
      xclear();
      if (variant == 2) begin
        void'(xrd(weight_addr(7, 2)));
      end else begin
        void'(xwr(A_LAYER, c_layer[0]));
      end
      ahb_batch();
      first_err = x_err[0];
      if (variant == 2) begin
        if (!first_err && x_rdata[0] !== sh_weight[7][95:64])
          fail($sformatf("read in the first cycle after a reset returned %h, expected %h", x_rdata[0], sh_weight[7][95:64]));
      end
      note($sformatf("access in the first cycle after the reset: %s", response(first_err)));
      wait_engine_ready("first cycle after reset");
      read_value(A_LAYER, value, "LAYER after the reset");
      if (variant != 2) begin
        if (!first_err && value !== (c_layer[0] & LAYER_MASK))
          fail($sformatf("LAYER write in the first cycle after a reset got OKAY but LAYER is %h", value));
        if (first_err && value !== LAYER_RESET)
          fail($sformatf("LAYER write in the first cycle after a reset got ERROR but LAYER is %h", value));
      end
      if (act_rd != lay_act_start[k]) fail("activation beat offered after the reset was taken while idle");
      write_layer(c_layer[0]);
      start_layer(k);
      finish_layer(k, 150.0);
    end
    note("access and beat in the first cycle after the reset checked");
    access_after_release();
    reset_behind_handshake();
    run_mini("after the resets over queued accesses");

    // Scan mode keeps the engine out of reset
    write_layer(32'h0002_0011);
    scan_mode = 1'b1;
    reset_bypassed = 1'b1;
    idle_ns(5.0);
    pulse_delay = 0.2;
    pulse_width = 20.0;
    ->pulse_event;
    idle_ns(40.0);
    read_expect(A_LAYER, 32'h0002_0011, "LAYER after a reset in scan mode");
    read_expect(A_STATUS, 32'h2, "STATUS after a reset in scan mode");
    scan_mode = 1'b0;
    idle_ns(10.0);
    reset_bypassed = 1'b0;
    read_expect(A_LAYER, 32'h0002_0011, "LAYER after scan mode");
    run_mini("after scan mode");
  endtask

  // A scan shift scrambles every flop on the chains and leaves the SRAMs alone, and both resets
  // bring the engine back
  task automatic test_scan_exit();
    read_case("mini");
    load_case(1'b0, 0);
    run_mini("before the scan shift");

    // Shift with both clocks running, the buses idle and random data on every chain
    checks_on = 1'b0;
    @(negedge npu_clk);
    scan_mode = 1'b1;
    scan_en = 1'b1;
    repeat (400) @(posedge npu_clk);
    @(negedge npu_clk);
    scan_en = 1'b0;
    scan_mode = 1'b0;
    note("400 shift cycles with random scan data");

    // Apply both resets
    @(posedge hclk);
    #(AHB_DRIVE);
    hresetn = 1'b0;
    pulse_delay = 0.0;
    pulse_width = 20.0;
    ->pulse_event;
    wait (npu_rst_n === 1'b0);
    wait (npu_rst_n === 1'b1);
    @(posedge hclk);
    #(AHB_DRIVE);
    hresetn = 1'b1;
    repeat (8) @(posedge npu_clk);
    checks_on = 1'b1;
    after_engine_reset("after the scan shift");

    // Check that the SRAMs kept their words and that a layer runs bit-exact
    list_weight_words(1'b0);
    check_weights("weights after the scan shift");
    list_param_words(1'b0);
    check_params("parameters after the scan shift");
    run_mini("after the scan shift and both resets");
  endtask

  // ---------------------------------------------------------------------------
  // Bus reset tests
  // ---------------------------------------------------------------------------

  // Accesses while the layer runs, each with an answer that differs from the others
  function automatic void busy_access(input int kind, input logic [31:0] layer_word, output logic [15:0] addr,
                                      output bit write, output logic [31:0] wdata, output bit error,
                                      output logic [31:0] value);
    write = 1'b0;
    wdata = rand32();
    error = 1'b0;
    value = 32'h0;
    case (kind % 4)
      0: begin
        addr = A_STATUS;
        value = 32'h3;
      end
      1: begin
        addr = A_LAYER;
        value = layer_word & LAYER_MASK;
      end
      2: begin
        addr = (kind / 4) % 2 ? param_addr(rand_range(0, 255), rand_range(0, 1)) : weight_addr(rand_range(0, 255), rand_range(0, 3));
        error = 1'b1;
      end
      default: begin
        addr = A_CTRL;
        write = (kind / 4) % 2;
        wdata = 32'h0;
      end
    endcase
  endfunction

  // Waits for an hclk rising edge E at which the first npu_clk edge at or after E + ahead comes
  // low to high - 1 ps after E + ahead, then for AHB_DRIVE. If the next rising edge misses that
  // window, the bus clock's low phase after it is stretched by less than one npu_clk period, so
  // that the edge after falls in the middle of the window. Every search thus ends on the first or
  // second rising edge, at any ratio of the two periods, and the phase reached is checked.
  task automatic hclk_phase_window(input longint low, input longint high, input longint ahead);
    longint phase;
    longint natural;
    longint stretch;
    @(posedge hclk);
    phase = npu_phase_after(now_ps() + ahead);
    if (phase < low || phase >= high) begin
      natural = npu_phase_after(now_ps() + HCLK_PS + ahead);
      stretch = (natural - (low + high) / 2) % npu_period_ps;
      if (stretch < 0) stretch += npu_period_ps;
      hclk_stretch_ps = stretch;
      @(posedge hclk);
      phase = npu_phase_after(now_ps() + ahead);
      phase_stretches++;
      if (stretch > phase_stretch_max_ps) phase_stretch_max_ps = stretch;
    end
    phase_searches++;
    if (phase < low || phase >= high)
      fail($sformatf("bench: phase search reached %0d ps, outside its window of %0d to %0d ps", phase, low, high - 1));
    #(AHB_DRIVE);
  endtask

  // An hclk edge at which the npu_clk edge after E + ahead comes target to target + 29 ps later
  task automatic wait_hclk_phase(input longint target, input longint ahead);
    hclk_phase_window(target, target + 30, ahead);
  endtask

  // Both resets: hresetn held over the cycles in which the bus side sees the npu side leave its reset
  task automatic both_resets();
    logic [31:0] layer_value;
    int iter;
    for (iter = 0; iter < 20; iter++) begin
      // The last access carried into the resets is a LAYER write, which the npu reset must undo
      layer_value = 32'h0000_0044 | ((3 + iter % 12) << 16);
      write_ok(A_LAYER, layer_value, "LAYER before both resets");
      @(posedge hclk);
      #(AHB_DRIVE);
      pulse_delay = 0.29 + 0.113 * iter;
      pulse_width = 8.0;
      ->pulse_event;
      wait (npu_rst_n === 1'b0);
      wait (npu_rst_n === 1'b1);
      repeat (1 + iter % 5) @(posedge hclk);
      #(AHB_DRIVE);
      hresetn = 1'b0;
      repeat (1 + iter % 2) begin
        @(posedge hclk);
        #(AHB_DRIVE);
        if (hreadyout !== 1'b1 || hresp !== 1'b0)
          fail($sformatf("hreadyout/hresp are %b/%b during hresetn instead of 1/0", hreadyout, hresp));
      end
      hresetn = 1'b1;
      wait_engine_ready("after both resets");
      check_reset_values($sformatf("both resets, hresetn from the bus clock edge %0d after npu_rst_n rose", 2 + iter % 5));
    end
    note($sformatf("%0d npu resets with hresetn over their end: registers at their reset values, no access performed twice",
                   iter));
  endtask

  task automatic test_hclk_reset();
    int k;
    int offsets_hit [0:15];
    int distinct;
    bit error [0:2];
    logic [31:0] value [0:2];
    logic [15:0] addr;
    bit write;
    logic [31:0] wdata;
    int aborted;
    int base_waits;
    int iter;
    logic [63:0] word_p;
    logic [63:0] later;
    bit err;
    bit kept_abort [0:3];
    bit kept_err [0:3];
    logic [31:0] kept_data [0:3];
    logic [15:0] kept_addr [0:3];

    for (int j = 0; j < 16; j++) offsets_hit[j] = 0;
    read_case("sparse");
    k = queue_case(-1, -1);
    load_case(1'b0, 0);
    write_layer(c_layer[0]);
    res_reserve = 30;
    res_gap_pct = 60;
    res_gap_max = 6;
    start_layer(k);

    // Length of a plain register read while busy
    xclear();
    void'(xrd(A_STATUS));
    ahb_batch();
    base_waits = x_waits[0];
    note($sformatf("a STATUS read while busy takes %0d wait cycles", base_waits));

    // hresetn at each offset inside an access, each length, eight engine clock phases
    iter = 0;
    for (int offset = 1; offset <= base_waits + 2; offset++) begin
      for (int length = 1; length <= 2; length++) begin
        for (int phase = 0; phase < 8; phase++) begin
          xclear();
          for (int j = 0; j < 3; j++) begin
            busy_access(iter + j, lay_word[k], addr, write, wdata, error[j], value[j]);
            void'(xadd(1'b1, addr, T_NONSEQ, write, 3'b010, wdata, 0));
          end
          hrst_xfer = 0;
          hrst_delay = offset;
          hrst_len = length;
          wait_hclk_phase(longint'(phase) * npu_period_ps / 8, 2 * HCLK_PS);
          ahb_batch();
          aborted = -1;
          for (int j = 0; j < 3; j++) if (x_abort[j]) aborted = j;
          if (aborted < 0) fail("bench: hresetn pulse hit no transfer");
          if (aborted == 0) offsets_hit[offset]++;
          for (int j = 0; j < 3; j++) begin
            if (x_abort[j]) continue;
            if (error[j] && !x_err[j])
              fail($sformatf("hresetn %0d cycles into an access (length %0d): access %0d to %h got OKAY (%h), expected ERROR",
                             offset, length, j, xq[j].addr, x_rdata[j]));
            else if (!error[j] && x_err[j])
              fail($sformatf("hresetn %0d cycles into an access (length %0d): access %0d to %h got ERROR, expected OKAY",
                             offset, length, j, xq[j].addr));
            else if (!error[j] && !xq[j].write && x_rdata[j] !== value[j])
              fail($sformatf("hresetn %0d cycles into an access (length %0d): read %0d of %h returned %h, expected %h",
                             offset, length, j, xq[j].addr, x_rdata[j], value[j]));
          end
          if (lay_done[k]) fail("bench: the layer ended during the hresetn tests");
          iter++;
        end
      end
    end
    distinct = 0;
    for (int j = 1; j < 16; j++) if (offsets_hit[j] > 0) distinct++;
    note($sformatf("hresetn hit an access in flight at %0d different offsets, %0d pulses", distinct, iter));
    if (distinct < 4) fail("hresetn reached fewer than 4 offsets inside an access");

    res_reserve = 0;
    res_gap_pct = 0;
    finish_layer(k, 300.0);

    // While idle: a write is performed once or not at all, and a later read sees the outcome
    for (int round = 0; round < 12; round++) begin
      int word;
      word = 130 + round;
      write_ok(param_addr(word, 0), 32'hE0E0_0000 + round, "parameter staging");
      word_p = sh_param[word];
      xclear();
      void'(xwr(param_addr(word, 1), 32'hE1E1_0000 + round));
      void'(xrd(param_addr(word, 1)));
      void'(xrd(param_addr(word, 0)));
      void'(xrd(weight_addr(round, 1)));
      hrst_xfer = 0;
      hrst_delay = 1 + round % 6;
      hrst_len = 1 + round % 2;
      ahb_batch();
      for (int j = 0; j < 4; j++) begin
        kept_abort[j] = x_abort[j];
        kept_err[j] = x_err[j];
        kept_data[j] = x_rdata[j];
        kept_addr[j] = xq[j].addr;
      end
      read_param_word(word, later, err);
      if (err) fail("read-back after hresetn got ERROR");
      if (later !== word_p && later !== {32'hE1E1_0000 + round, 32'hE0E0_0000 + round})
        fail($sformatf("parameter word %0d is %h after hresetn, neither the old nor the new value", word, later));
      for (int j = 1; j < 4; j++) begin
        logic [31:0] expected;
        if (kept_abort[j]) continue;
        expected = (j == 1) ? later[63:32] : (j == 2) ? later[31:0] : sh_weight[round][63:32];
        if (kept_err[j] || (kept_data[j] !== expected && (j != 3 || sh_weight_known[round])))
          fail($sformatf("hresetn at offset %0d: read of %h after it returned %s %h, expected OKAY %h", hrst_delay,
                         kept_addr[j], response(kept_err[j]), kept_data[j], expected));
      end
      sh_param[word] = later;
      if (!kept_abort[0] && !kept_err[0] && later === word_p)
        fail($sformatf("parameter write got OKAY but word %0d kept its old value", word));
    end
    note("hresetn while idle: writes performed once or not at all, later reads get their own answers");
    both_resets();
  endtask

  // ---------------------------------------------------------------------------
  // Short engine reset during a pending write, then the next write
  // ---------------------------------------------------------------------------

  task automatic test_reset_ack();
    int word;
    int iter;
    realtime advance;
    logic [31:0] layer_value;
    logic [31:0] value;
    logic [127:0] prior;
    bit err [0:3];
    logic [31:0] data [0:3];
    int okay_count;
    int error_count;
    realtime widths [0:3];

    widths = '{0.8, 1.0, 1.3, 2.0};
    okay_count = 0;
    error_count = 0;
    iter = 0;
    for (int width = 0; width < 4; width++) begin
      for (int advance_step = 0; advance_step < 2; advance_step++) begin
        for (int phase = 0; phase < 12; phase++) begin
          word = 192 + iter % 64;
          init_weight_word(word, {rand32(), rand32(), rand32(), rand32()});
          init_param_word(word, {rand32(), rand32()});
          prior = sh_weight[word];
          for (int lane = 0; lane < 3; lane++) write_ok(weight_addr(word, lane), 32'hAC00_0000 + 16 * iter + lane, "staging");

          // The write's data phase edge comes two cycles after the chosen edge
          wait_hclk_phase(longint'(phase) * npu_period_ps / 12, 2 * HCLK_PS);
          advance = 1.0 + 0.3 * advance_step;
          pulse_delay = 5.0 - AHB_DRIVE - advance;
          pulse_width = widths[width];
          ->pulse_event;
          layer_value = 32'h0000_0011 | ((1 + iter % 16) << 16);
          // Odd iterations read before the next write
          xclear();
          void'(xwr(weight_addr(word, 3), 32'hAC00_0003 + 16 * iter));
          if (iter % 2) void'(xrd(param_addr(word, 1)));
          void'(xwr(A_LAYER, layer_value));
          void'(xrd(A_LAYER));
          if (!(iter % 2)) void'(xrd(param_addr(word, 1)));
          ahb_batch();
          for (int j = 0; j < 4; j++) begin
            err[j] = x_err[j];
            data[j] = x_rdata[j];
          end
          if (iter % 2) begin
            err[3] = x_err[1];
            data[3] = x_rdata[1];
            err[1] = x_err[2];
            err[2] = x_err[3];
            data[2] = x_rdata[3];
          end

          // The pending write is refused, every later access has its own answer
          if (!err[0]) fail($sformatf("iteration %0d: write pending over a %0.1f ns reset got OKAY", iter, widths[width]));
          if (err[1]) error_count++;
          else okay_count++;
          if (!err[2] && data[2] !== (err[1] ? LAYER_RESET : layer_value & LAYER_MASK))
            fail($sformatf("iteration %0d: LAYER read after the next write returned %h (write answered %s)", iter, data[2],
                           response(err[1])));
          if (!err[3] && data[3] !== sh_param[word][63:32])
            fail($sformatf("iteration %0d: parameter read returned %h, expected %h", iter, data[3], sh_param[word][63:32]));
          wait_engine_ready("after a short reset");
          read_value(A_LAYER, value, "LAYER after the next write");
          if (!err[1] && value !== (layer_value & LAYER_MASK))
            fail($sformatf("iteration %0d: next write got OKAY but LAYER is %h, expected %h", iter, value,
                           layer_value & LAYER_MASK));
          if (err[1] && value !== LAYER_RESET)
            fail($sformatf("iteration %0d: next write got ERROR but LAYER is %h (the write was performed)", iter, value));
          // The check assumes req rises at the edge that ends the write's first data phase cycle
          expect_weight_word(word, prior, $sformatf("iteration %0d: word of the write that got ERROR", iter));

          // A read pending over a short reset, then more reads
          xclear();
          void'(xrd(param_addr(word, 0)));
          void'(xrd(A_LAYER));
          void'(xrd(param_addr(word, 1)));
          void'(xrd(A_STATUS));
          wait_hclk_phase(longint'(11 - phase) * npu_period_ps / 12, HCLK_PS);
          pulse_delay = 2.5 - AHB_DRIVE - 0.2 * advance_step;
          pulse_width = widths[width];
          ->pulse_event;
          ahb_batch();
          if (!x_err[0] && x_rdata[0] !== sh_param[word][31:0])
            fail($sformatf("iteration %0d: read over a short reset got OKAY with %h", iter, x_rdata[0]));
          if (!x_err[1] && x_rdata[1] !== LAYER_RESET && x_rdata[1] !== value)
            fail($sformatf("iteration %0d: LAYER read after a short reset got OKAY with %h", iter, x_rdata[1]));
          if (!x_err[2] && x_rdata[2] !== sh_param[word][63:32])
            fail($sformatf("iteration %0d: parameter read after a short reset got OKAY with %h", iter, x_rdata[2]));
          if (x_err[3] || (x_rdata[3] !== 32'h0 && x_rdata[3] !== 32'h2))
            fail($sformatf("iteration %0d: STATUS read after a short reset got %s %h", iter, response(x_err[3]),
                           x_rdata[3]));
          wait_engine_ready("after a short reset during reads");
          iter++;
        end
      end
    end
    note($sformatf("%0d short resets over a pending write: the next write got OKAY and was performed %0d times, ERROR and not performed %0d times",
                   iter, okay_count, error_count));

    // Both resets over a pending write. The request is cleared while the npu side may still
    // refuse it, and the next write, in the first cycles after hresetn, must get its own answer.
    okay_count = 0;
    error_count = 0;
    for (int width = 0; width < 2; width++) begin
      for (int delay = 2; delay <= 4; delay++) begin
        for (int step = 0; step < 12; step++) begin
          word = 192 + iter % 64;
          write_ok(A_LAYER, 32'h0004_0022, "LAYER before both resets");
          init_weight_word(word, {rand32(), rand32(), rand32(), rand32()});
          prior = sh_weight[word];
          for (int lane = 0; lane < 3; lane++) write_ok(weight_addr(word, lane), 32'hBD00_0000 + 16 * iter + lane, "staging");
          wait_hclk_phase(longint'(step) * npu_period_ps / 12, 2 * HCLK_PS);
          pulse_delay = 0.2 * step;
          pulse_width = (width == 0) ? 0.8 : 1.2;
          ->pulse_event;
          layer_value = 32'h0000_0011 | ((1 + iter % 16) << 16);
          xclear();
          void'(xwr(weight_addr(word, 3), 32'hBD00_0003 + 16 * iter));
          void'(xwr(A_LAYER, layer_value));
          void'(xrd(A_LAYER));
          hrst_xfer = 0;
          hrst_delay = delay;
          hrst_len = 1;
          ahb_batch();
          for (int j = 0; j < 3; j++) begin
            err[j] = x_err[j];
            data[j] = x_rdata[j];
          end
          wait (npu_rst_n === 1'b1);
          wait_engine_ready("after both resets over a pending write");
          read_value(A_LAYER, value, "LAYER after both resets");
          if (!x_abort[1]) begin
            if (err[1]) error_count++;
            else okay_count++;
            if (!err[1] && value !== (layer_value & LAYER_MASK))
              fail($sformatf("iteration %0d: write after both resets got OKAY but LAYER is %h, expected %h", iter, value,
                             layer_value & LAYER_MASK));
            if (err[1] && value === (layer_value & LAYER_MASK))
              fail($sformatf("iteration %0d: write after both resets got ERROR but LAYER is %h (the write was performed)",
                             iter, value));
            if (!x_abort[2] && !err[2] && data[2] !== value)
              fail($sformatf("iteration %0d: LAYER read after both resets returned %h, later %h", iter, data[2], value));
          end
          if (!x_abort[0] && err[0]) expect_weight_word(word, prior, $sformatf("iteration %0d: word of the write that got ERROR", iter));
          sh_weight_known[word] = 1'b0;
          iter++;
        end
      end
    end
    note($sformatf("both resets over a pending write: the next write got OKAY %0d times and ERROR %0d times, each matching LAYER",
                   okay_count, error_count));
    late_answer_sweep();
  endtask

  // Both resets clear a commit that the npu side, out of a short reset, still performs and
  // answers after the clear. The npu reset is released around the edges on which the engine sees
  // the request, at several phases between the clocks, and the next request follows the clear at
  // once or a cycle later, so that a late answer meets it. That request must get its own answer.
  task automatic late_answer_sweep();
    int word;
    int iter;
    int performed;
    int okay_count;
    int error_count;
    longint first_ps;
    longint fall_ps;
    logic [31:0] layer_value;
    logic [31:0] value;
    logic [127:0] prior;
    logic [127:0] written;
    logic [127:0] after;
    bit abort [0:2];
    bit err [0:2];
    bit read_err;
    logic [31:0] data [0:2];

    iter = 0;
    performed = 0;
    okay_count = 0;
    error_count = 0;
    for (int phase = 0; phase < 8; phase++) begin
      for (int width_step = 0; width_step < 20; width_step++) begin
        for (int length = 1; length <= 2; length++) begin
          word = 128 + iter % 64;
          write_ok(A_LAYER, 32'h0004_0022, "LAYER before both resets");
          init_weight_word(word, {rand32(), rand32(), rand32(), rand32()});
          prior = sh_weight[word];
          written = {32'hCE00_0003 + 16 * iter, 32'hCE00_0002 + 16 * iter, 32'hCE00_0001 + 16 * iter,
                     32'hCE00_0000 + 16 * iter};
          for (int lane = 0; lane < 3; lane++) write_ok(weight_addr(word, lane), written[32*lane +: 32], "staging");

          // The commit starts a bus cycle after this point and its request rises 7.5 ns after the
          // edge. npu_rst_n falls half a period before the fifth npu_clk edge ahead of the first
          // edge that sees the request, so the hclk side sees the reset in the request's cycle.
          wait_hclk_phase(longint'(phase) * npu_period_ps / 8, 3 * HCLK_PS);
          first_ps = now_ps() - longint'(AHB_DRIVE * 1000.0) + 3 * HCLK_PS;
          first_ps += npu_phase_after(first_ps);
          fall_ps = first_ps - 11 * npu_period_ps / 2;
          pulse_delay = real'(fall_ps - now_ps()) / 1000.0;
          pulse_width = 0.1 + 0.2 * width_step;
          ->pulse_event;
          idle_hclk(1);
          layer_value = 32'h0000_0011 | ((1 + iter % 16) << 16);
          xclear();
          void'(xwr(weight_addr(word, 3), written[127:96]));
          void'(xwr(A_LAYER, layer_value));
          void'(xrd(A_LAYER));
          hrst_xfer = 0;
          hrst_delay = 2;
          hrst_len = length;
          ahb_batch();
          for (int j = 0; j < 3; j++) begin
            abort[j] = x_abort[j];
            err[j] = x_err[j];
            data[j] = x_rdata[j];
          end
          wait (npu_rst_n === 1'b1);
          wait_engine_ready("after both resets over a commit");
          read_value(A_LAYER, value, "LAYER after both resets");
          read_weight_word(word, after, read_err);
          if (read_err) fail($sformatf("iteration %0d: weight read-back after both resets got ERROR", iter));

          // The commit is performed once or not at all, and each later access has its own answer
          if (after !== prior && after !== written)
            fail($sformatf("iteration %0d: weight word %0d is %h after both resets, neither the old nor the new value",
                           iter, word, after));
          if (after === written) performed++;
          sh_weight[word] = after;
          sh_weight_known[word] = 1'b1;
          if (abort[1]) fail($sformatf("iteration %0d: the write after hresetn was aborted", iter));
          if (!err[1] && value !== (layer_value & LAYER_MASK))
            fail($sformatf("iteration %0d: write after both resets got OKAY but LAYER is %h, expected %h", iter, value,
                           layer_value & LAYER_MASK));
          if (err[1] && value === (layer_value & LAYER_MASK))
            fail($sformatf("iteration %0d: write after both resets got ERROR but LAYER is %h (the write was performed)",
                           iter, value));
          if (!abort[2] && !err[2] && data[2] !== value)
            fail($sformatf("iteration %0d: LAYER read after both resets returned %h, later %h", iter, data[2], value));
          if (err[1]) error_count++;
          else okay_count++;
          iter++;
        end
      end
    end
    note($sformatf("%0d commits cleared by both resets: %0d performed, next write OKAY %0d times and ERROR %0d times",
                   iter, performed, okay_count, error_count));
    if (performed == 0) fail("bench: no commit cleared by both resets was performed");
  endtask

  // ---------------------------------------------------------------------------
  // Random sequence of cases
  // ---------------------------------------------------------------------------

  task automatic test_random();
    string names [0:5];
    int k;
    int pick;
    int flip;
    names = '{"mini", "small8", "small16", "stride2", "sparse", "zero"};
    for (int iter = 0; iter < 7; iter++) begin
      pick = rand_range(0, 5);
      act_gap_pct = rand_range(0, 50);
      act_gap_max = rand_range(1, 12);
      res_gap_pct = rand_range(0, 60);
      res_gap_max = rand_range(1, 20);
      read_case(names[pick]);
      flip = chance(40) ? rand_range(0, c_in_beats - 1) : -1;
      k = queue_case(flip, -1);
      if (chance(50)) add_hold(k, rand_range(0, c_rows - 1), rand_range(0, 15), rand_range(50, 500));
      load_case(1'b0, 3);
      write_layer(c_layer[0]);
      tlast_state = (flip >= 0) ? 2 : tlast_state;
      start_layer(k);
      finish_layer(k, real'(rand_range(100, 900)));
      if (tlast_state == 1 && chance(60)) begin
        write_ok(A_STATUS, 32'h4, "clear tlast_error");
        tlast_state = 0;
      end
    end
    act_gap_pct = 0;
    res_gap_pct = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence and watchdogs
  // ---------------------------------------------------------------------------

  // A hang detector, the same at every npu_clk period: no run comes near it (section Bench at
  // other clock periods of the specification)
  localparam realtime WATCHDOG_US = 300.0;

  initial begin : watchdog
    realtime limit;
    #1;
    limit = WATCHDOG_US;
    #(limit * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, limit));
  end

  initial begin : progress_watch
    longint last_act;
    longint last_res;
    longint last_ahb;
    int idle_checks;
    idle_checks = 0;
    last_act = 0;
    last_res = 0;
    last_ahb = 0;
    forever begin
      repeat (2000) @(posedge npu_clk);
      if (act_rd == last_act && exp_rd == last_res && ahb_completed == last_ahb) idle_checks++;
      else idle_checks = 0;
      last_act = act_rd;
      last_res = exp_rd;
      last_ahb = ahb_completed;
      if (idle_checks >= 10) fail("no progress on either stream or the bus for 20000 cycles");
    end
  end

  // One process a test
  bit tests_go = 1'b0;
  bit test_done = 1'b0;

  initial begin : run_workload
    wait (tests_go);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1'b1;
    end
  end

  initial begin : run_stride2
    wait (tests_go);
    if (test_name == "stride2") begin
      test_stride2();
      test_done = 1'b1;
    end
  end

  initial begin : run_small
    wait (tests_go);
    if (test_name == "small") begin
      test_small();
      test_done = 1'b1;
    end
  end

  initial begin : run_sparse
    wait (tests_go);
    if (test_name == "sparse") begin
      test_sparse();
      test_done = 1'b1;
    end
  end

  initial begin : run_backpressure
    wait (tests_go);
    if (test_name == "backpressure") begin
      test_backpressure();
      test_done = 1'b1;
    end
  end

  initial begin : run_ahb
    wait (tests_go);
    if (test_name == "ahb") begin
      test_ahb();
      test_done = 1'b1;
    end
  end

  initial begin : run_npu_reset
    wait (tests_go);
    if (test_name == "npu_reset") begin
      test_npu_reset();
      test_done = 1'b1;
    end
  end

  initial begin : run_hclk_reset
    wait (tests_go);
    if (test_name == "hclk_reset") begin
      test_hclk_reset();
      test_done = 1'b1;
    end
  end

  initial begin : run_reset_ack
    wait (tests_go);
    if (test_name == "reset_ack") begin
      test_reset_ack();
      test_done = 1'b1;
    end
  end

  initial begin : run_scan_exit
    wait (tests_go);
    if (test_name == "scan_exit") begin
      test_scan_exit();
      test_done = 1'b1;
    end
  end

  initial begin : run_random
    wait (tests_go);
    if (test_name == "random") begin
      test_random();
      test_done = 1'b1;
    end
  end

  function automatic bit known_test(input string name);
    return name inside {"workload", "stride2", "small", "sparse", "backpressure", "ahb", "npu_reset", "hclk_reset", "reset_ack", "scan_exit", "random"};
  endfunction

  initial begin : main
    int seed;
    if ($value$plusargs("test=%s", test_name)) begin end
    if ($value$plusargs("cases=%s", cases_dir)) begin end
    if ($value$plusargs("max_errors=%d", max_errors)) begin end
    if ($value$plusargs("seed=%d", seed)) rng_state = 32'h9E37_79B9 ^ (seed * 32'h0100_0193);
    if (rng_state == 0) rng_state = 1;
    for (int j = 0; j < 256; j++) begin
      sh_weight[j] = '0;
      sh_weight_known[j] = 1'b0;
      sh_param[j] = '0;
      sh_param_known[j] = 1'b0;
    end
    for (int j = 0; j < 4; j++) begin
      hold_layer[j] = 0;
      hold_index[j] = 0;
      hold_len[j] = 0;
      hold_used[j] = 1'b0;
    end
    note($sformatf("test %s, npu_clk %0.3f ns, hclk 2.500 ns", test_name, real'(npu_period_ps) / 1000.0));
    if (!known_test(test_name)) begin
      fail($sformatf("unknown test %s", test_name));
      wait (0);
    end
    start_up();
    tests_go = 1'b1;
    wait (test_done);
    idle_hclk(20);
    if (exp_rd != exp_limit || exp_wr != exp_limit) fail("results still due at the end of the test");
    param_reads_check("end of the test");
    note($sformatf("parameter SRAM reads of words 0 to 191 matched in %0d windows, %0d restarted after a reset or an aborted read",
                   prm_judged, prm_restarts));
    note($sformatf("activation beats were offered to the idle engine in %0d cycles, none taken", act_idle_offers));
    note($sformatf("act_tready was low in all %0d cycles after the started layers' last input beat", act_closed_cycles));
    if (phase_searches > 0)
      note($sformatf("%0d phase searches reached their windows, %0d of them after one stretched hclk low phase (at most %0d ps)",
                     phase_searches, phase_stretches, phase_stretch_max_ps));
    wait (fail_count == errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
