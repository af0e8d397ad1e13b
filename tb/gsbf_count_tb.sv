`timescale 1ns/1ps

module gsbf_count_tb;
  import gsbf_pkg::*;

  localparam real CLK_PERIOD = 7.142;
  localparam logic [13:2] WORD_COUNT_LO = 12'h806;   // 0x2018
  localparam logic [13:2] WORD_COUNT_HI = 12'h807;   // 0x201C
  localparam logic [47:0] COUNT_MASK = '1;
  localparam int PASSES = 12;                        // start offsets swept at each carry
  localparam int HANDSHAKE_LIMIT = 40;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  // SAMPLE INPUT
  logic smp_valid = 1'b0;
  logic smp_first = 1'b0;
  logic [BEAT_BITS-1:0] smp_data = '0;
  logic slot_issue;
  logic [COUNT_BITS-1:0] sample_count;
  logic [31:0] framing_errors;
  logic fd_valid;
  logic [TILES-1:0][FEED_BITS-1:0] fd_data;

  gsbf_sample_in u_sample_in (
    .clk            (clk),
    .rst_n          (rst_n),
    .smp_valid      (smp_valid),
    .smp_first      (smp_first),
    .smp_data       (smp_data),
    .slot_issue     (slot_issue),
    .sample_count   (sample_count),
    .framing_errors (framing_errors),
    .fd_valid       (fd_valid),
    .fd_data        (fd_data)
  );

  // REGISTERS
  logic request = 1'b0;
  logic [13:2] request_address = '0;
  logic [31:0] response_data;
  logic acknowledge;
  logic core_ready;
  logic weight_start;
  logic weight_write;
  logic [12:2] weight_address;
  logic [31:0] weight_data;
  logic arm;
  logic [5:0] next_pointing;
  logic [47:0] switch_count;
  logic enable;
  logic [2:0] shift;

  gsbf_regs u_regs (
    .clk              (clk),
    .rst_n            (rst_n),
    .request          (request),
    .request_address  (request_address),
    .request_write    (1'b0),
    .request_data     (32'h0),
    .acknowledge      (acknowledge),
    .response_data    (response_data),
    .core_ready       (core_ready),
    .weight_start     (weight_start),
    .weight_write     (weight_write),
    .weight_address   (weight_address),
    .weight_data      (weight_data),
    .weight_done      (1'b0),
    .weight_read_data (32'h0),
    .arm              (arm),
    .next_pointing    (next_pointing),
    .switch_count     (switch_count),
    .active_pointing  (6'd0),
    .armed            (1'b0),
    .staged           (1'b0),
    .late             (1'b0),
    .enable           (enable),
    .shift            (shift),
    .sample_count     (sample_count),
    .dropped_frames   (32'd0),
    .framing_errors   (framing_errors)
  );

  // FAILURES
  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL: at %0.3f ns: %s", $realtime, text);
    if (errors >= 8)
      $fatal(1, "gsbf_count_tb: too many errors");
  endtask

  // EXPECTED COUNT
  // A beat 1 taken at one edge issues its slot in the next cycle, and the count steps at the
  // end of that cycle.
  logic [47:0] expected = '0;
  bit beat_one_taken = 1'b0;
  bit checking = 1'b0;

  always @(posedge clk) begin
    if (beat_one_taken)
      expected <= (expected + 48'd1) & COUNT_MASK;
    beat_one_taken <= smp_valid && !smp_first;
  end

  always @(negedge clk)
    if (checking) begin
      if (sample_count !== expected)
        fail($sformatf("sample count %012h, expected %012h", sample_count, expected));
      if (framing_errors !== 32'd0)
        fail($sformatf("%0d framing errors from well-formed beats", framing_errors));
    end

  // SAMPLE STREAM
  bit stream_on = 1'b0;

  always @(negedge clk) begin
    if (stream_on) begin
      smp_valid <= 1'b1;
      smp_first <= !smp_first || !smp_valid;
      smp_data <= {$urandom, $urandom, $urandom, $urandom};
    end
    else if (smp_valid && smp_first) begin
      smp_first <= 1'b0;
    end
    else begin
      smp_valid <= 1'b0;
      smp_first <= 1'b0;
    end
  end

  task automatic stop_stream();
    stream_on = 1'b0;
    repeat (4)
      @(posedge clk);
  endtask

  // PRELOAD
  // The count is deposited just below each carry, because 2^32 slots are about a minute of
  // chip time. The carry flags follow the count by one edge, so they are deposited to match.
  task automatic preload(input logic [47:0] count);
    @(negedge clk);
    #1.0;
    u_sample_in.count_group = count;
    u_sample_in.count_ones = {&count[31:0], &count[15:0]};
    expected = count;
  endtask

  // REGISTER READ
  task automatic read_register(input logic [13:2] address, output logic [31:0] value,
                               output logic [47:0] first_count, output logic [47:0] last_count);
    int waited;
    @(negedge clk);
    request_address = address;
    request = 1'b1;
    first_count = expected;
    waited = 0;
    while (!acknowledge && waited < HANDSHAKE_LIMIT) begin
      @(posedge clk);
      #0.1;
      waited++;
    end
    if (!acknowledge)
      fail($sformatf("no acknowledge for the read of word %03h", address));
    value = response_data;
    last_count = expected;
    @(negedge clk);
    request = 1'b0;
    waited = 0;
    while (acknowledge && waited < HANDSHAKE_LIMIT) begin
      @(posedge clk);
      waited++;
    end
  endtask

  // PAIR READ
  // The low word is read first and the high word after a gap. The pair must be one count
  // that the unit held while the low read was in flight, wherever the carry fell.
  int pairs = 0;
  int straddled = 0;

  task automatic read_pair(input int gap);
    logic [31:0] low;
    logic [31:0] high;
    logic [47:0] first_count;
    logic [47:0] last_count;
    logic [47:0] high_first;
    logic [47:0] high_last;
    logic [47:0] pair;
    read_register(WORD_COUNT_LO, low, first_count, last_count);
    repeat (gap)
      @(posedge clk);
    read_register(WORD_COUNT_HI, high, high_first, high_last);
    pair = {high[15:0], low};
    if (high[31:16] != 16'h0)
      fail($sformatf("SAMPLE_COUNT_HI reads %08h with bits above 15 set", high));
    if (((pair - first_count) & COUNT_MASK) > ((last_count - first_count) & COUNT_MASK))
      fail($sformatf("count pair reads %012h, expected %012h to %012h", pair, first_count, last_count));
    if (last_count[47:32] != high_last[47:32])
      straddled++;
    pairs++;
  endtask

  // CARRY SWEEP
  // Each pass starts the stream a different number of cycles before the first read, so
  // that low reads land on every count around the carry.
  task automatic sweep_carry(input logic [47:0] carry);
    for (int pass = 0; pass < PASSES; pass++) begin
      preload((carry - 48'd10) & COUNT_MASK);
      stream_on = 1'b1;
      repeat (pass)
        @(posedge clk);
      while (((expected - carry + 48'd10) & COUNT_MASK) < 48'd20)
        read_pair(pass % 4);
      stop_stream();
    end
  endtask

  // MAIN
  initial begin : MAIN
    logic [31:0] value;
    logic [47:0] first_count;
    logic [47:0] last_count;
    int straddled_carry;

    #(2.3 * CLK_PERIOD);
    rst_n = 1'b1;
    repeat (4)
      @(posedge clk);
    checking = 1'b1;

    // CAPTURED WORD AFTER RESET
    // Nothing has been captured yet, so the high word reads 0 even with a high count.
    preload(48'h1234_0000_0000);
    read_register(WORD_COUNT_HI, value, first_count, last_count);
    if (value != 32'h0)
      fail($sformatf("SAMPLE_COUNT_HI reads %08h before any low read, expected 0", value));

    // CARRIES
    sweep_carry(48'h0000_0001_0000);
    sweep_carry(48'h0001_0000_0000);
    straddled_carry = straddled;
    if (straddled_carry == 0)
      fail("no pair had its low read before the carry of bit 32 and its high read after it");
    sweep_carry(48'h0000_0000_0000);

    // HELD ACROSS A RESET
    // The low read captures 0x1234 and rst_n clears it.
    preload(48'h1234_5678_9ABC);
    read_register(WORD_COUNT_LO, value, first_count, last_count);
    read_register(WORD_COUNT_HI, value, first_count, last_count);
    if (value != 32'h1234)
      fail($sformatf("SAMPLE_COUNT_HI reads %08h after a low read of count 1234_5678_9ABC", value));
    checking = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    expected = '0;
    repeat (3)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4)
      @(posedge clk);
    checking = 1'b1;
    read_register(WORD_COUNT_HI, value, first_count, last_count);
    if (value != 32'h0)
      fail($sformatf("SAMPLE_COUNT_HI reads %08h after rst_n, expected 0", value));

    $display("sample count: %0d pairs read around the carries of bits 16 and 32 and the 48-bit wrap, with the carry of bit 32 between the low and the high read in %0d and the wrap in %0d",
             pairs, straddled_carry, straddled - straddled_carry);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $fatal(1, "gsbf_count_tb: %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin : WATCHDOG
    #200000.0;
    $fatal(1, "gsbf_count_tb: watchdog");
  end

endmodule
