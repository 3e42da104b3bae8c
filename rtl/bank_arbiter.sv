// Entry bank arbiter

module bank_arbiter (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        layer_start,

  // Compactor words
  input  logic        cw_valid,
  input  logic [31:0] cw_data,
  input  logic        cw_row_end,
  output logic        cw_ready,

  // Pointwise pair reads, banks 0 and 1 or banks 2 and 3
  input  logic [1:0]  read_select,
  input  logic [8:0]  read_pair,
  output logic [63:0] read_data,
  output logic        row_ready,
  output logic [8:0]  row_last_pair,
  input  logic        row_release
);

  localparam int BANKS = 4;
  localparam int ROWS = 4;

  logic restart;

  logic [10:0] write_word;
  logic [10:0] write_word_plus;
  logic        write_clock;
  logic [9:0]  free_pair;
  logic        free_clock;
  logic        full_if_held;
  logic        full_if_taken;
  logic        ready_if_held;
  logic        ready_if_taken;
  logic [1:0]  write_bank;
  logic        accept;

  logic [BANKS-1:0] slot_valid;
  logic [BANKS-1:0] slot_valid_next;
  logic [BANKS-1:0] slot_kept;
  logic [BANKS-1:0] slot_load;
  logic [7:0]       slot_addr [BANKS];
  logic [31:0]      slot_data [BANKS];

  logic [9:0]      row_end_pair [ROWS];
  logic [ROWS-1:0] row_entry_load;
  logic [2:0]      row_count;
  logic            row_push;

  logic [BANKS-1:0] bank_read;
  logic [BANKS-1:0] bank_write;
  logic [BANKS-1:0] bank_ce;
  logic [BANKS-1:0] bank_we;
  logic [7:0]       bank_addr [BANKS];
  logic [31:0]      bank_rdata [BANKS];
  logic             read_group;

  assign restart = rst | layer_start;

  // Select the banks of the pair being read
  // The selects come straight from flops, so each bank pin sits behind one
  // multiplexer. Even pairs live in banks 0 and 1, odd pairs in banks 2 and 3.
  assign bank_read = {read_select[1], read_select[1], read_select[0], read_select[0]};

  // Drive bank pins, reads first
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_write[b] = slot_valid[b] & ~bank_read[b];
      bank_ce[b] = bank_read[b] | slot_valid[b];
      bank_we[b] = ~bank_read[b];
      bank_addr[b] = bank_read[b] ? read_pair[8:1] : slot_addr[b];
    end
  end

  sram_256x32 u_bank0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[0]),
    .we      (bank_we[0]),
    .addr    (bank_addr[0]),
    .wdata   (slot_data[0]),
    .rdata   (bank_rdata[0])
  );

  sram_256x32 u_bank1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[1]),
    .we      (bank_we[1]),
    .addr    (bank_addr[1]),
    .wdata   (slot_data[1]),
    .rdata   (bank_rdata[1])
  );

  sram_256x32 u_bank2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[2]),
    .we      (bank_we[2]),
    .addr    (bank_addr[2]),
    .wdata   (slot_data[2]),
    .rdata   (bank_rdata[2])
  );

  sram_256x32 u_bank3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[3]),
    .we      (bank_we[3]),
    .addr    (bank_addr[3]),
    .wdata   (slot_data[3]),
    .rdata   (bank_rdata[3])
  );

  // Return the pair, even word low
  always_ff @(posedge clk) begin
    read_group <= read_pair[0];
  end

  assign read_data = read_group ? {bank_rdata[3], bank_rdata[2]} : {bank_rdata[1], bank_rdata[0]};

  // Accept a word when its bank slot is empty and the ring word is free
  // The ready flag is a flop. Its next value is worked out for both outcomes
  // of this cycle's handshake, so the handshake only picks one. A row freed in
  // this cycle counts from the next one. Ring words carry one wrap bit to tell
  // a full ring from an empty one.
  assign write_bank = write_word[1:0];
  assign accept = cw_valid & cw_ready;
  assign row_push = accept & cw_row_end;
  assign write_word_plus = write_word + 11'd1;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      slot_kept[b] = slot_valid[b] & ~bank_write[b];
      slot_valid_next[b] = slot_load[b] | slot_kept[b];
    end
  end

  assign full_if_held = (write_word[10] != free_pair[9]) & (write_word[9:0] == {free_pair[8:0], 1'b0});
  assign full_if_taken = (write_word_plus[10] != free_pair[9]) & (write_word_plus[9:0] == {free_pair[8:0], 1'b0});
  assign ready_if_held = ~slot_kept[write_bank] & ~full_if_held & (row_count != 3'(ROWS));
  assign ready_if_taken = ~slot_kept[write_bank + 2'd1] & ~full_if_taken & (row_count + 3'(cw_row_end) != 3'(ROWS));

  always_ff @(posedge clk) begin
    if (restart) begin
      cw_ready <= 1'b0;
    end else begin
      cw_ready <= accept ? ready_if_taken : ready_if_held;
    end
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (restart | accept),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    if (restart) begin
      write_word <= '0;
    end else begin
      write_word <= write_word_plus;
    end
  end

  // Hold one pending word per bank
  // Four consecutive ring words always fall in four different banks.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      slot_load[b] = accept & (write_bank == 2'(b));
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= slot_valid_next;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : gen_slot
    logic        slot_clock;
    logic [7:0]  held_addr;
    logic [31:0] held_data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_load[b]),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      held_addr <= write_word[9:2];
      held_data <= cw_data;
    end

    assign slot_addr[b] = held_addr;
    assign slot_data[b] = held_data;
  end

  // Queue the last pair of every ended row, the oldest in entry 0
  always_comb begin
    for (int i = 0; i < ROWS; i++) begin
      row_entry_load[i] = row_release | (row_push & (row_count == 3'(i)));
    end
  end

  for (genvar i = 0; i < ROWS; i++) begin : gen_row_entry
    logic       entry_clock;
    logic [9:0] held;
    logic [9:0] behind;

    if (i < ROWS - 1) begin : gen_behind
      assign behind = row_end_pair[i+1];
    end else begin : gen_last
      assign behind = held;
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (row_entry_load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (row_release & ~(row_push & (row_count == 3'(i + 1)))) begin
        held <= behind;
      end else begin
        held <= write_word[10:1];
      end
    end

    assign row_end_pair[i] = held;
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      row_count <= '0;
    end else begin
      row_count <= row_count + 3'(row_push) - 3'(row_release);
    end
  end

  // Offer a row as soon as its end is queued
  // A slot waits at most two cycles behind reads, and the last pair of a row
  // (at least eight pairs) is read no sooner than nine cycles after its end.
  assign row_ready = row_count != 3'd0;
  assign row_last_pair = row_end_pair[0][8:0];

  // Free the released row's words
  clock_gate u_free_gate (
    .clk         (clk),
    .enable      (restart | row_release),
    .test_enable (scan_en),
    .gated_clk   (free_clock)
  );

  always_ff @(posedge free_clock) begin
    if (restart) begin
      free_pair <= '0;
    end else begin
      free_pair <= row_end_pair[0] + 10'd1;
    end
  end

  // Protocol checks
  assert property (@(posedge clk) disable iff (restart !== 1'b0) row_release |-> row_ready);
  assert property (@(posedge clk) disable iff (restart !== 1'b0) read_select != 2'b00 |-> row_ready);
  assert property (@(posedge clk) disable iff (restart !== 1'b0) read_select != 2'b11);
  assert property (@(posedge clk) disable iff (restart !== 1'b0)
    read_select[0] |-> !read_pair[0]);
  assert property (@(posedge clk) disable iff (restart !== 1'b0)
    read_select != 2'b00 |-> 9'(read_pair - free_pair[8:0]) <= 9'(row_last_pair - free_pair[8:0]));

  // A read never meets a word still waiting in its slot
  for (genvar b = 0; b < BANKS; b++) begin : gen_order_check
    assert property (@(posedge clk) disable iff (restart !== 1'b0)
      bank_read[b] |-> !(slot_valid[b] && slot_addr[b] == read_pair[8:1]));
  end

endmodule
