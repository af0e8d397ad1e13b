`timescale 1ns/1ps

module xprop_tb;

  localparam real CLK_PERIOD = 7.142;
  localparam real HCLK_PERIOD = 20.0;
  localparam real HCLK_PHASE = 4.3;              // hclk is asynchronous to clk
  localparam real RESET_AT = 31.7;               // away from both clocks' edges
  localparam real CORE_RESET_LENGTH = 4.0 * HCLK_PERIOD + 4.0 * CLK_PERIOD;
  localparam real AHB_RESET_LENGTH = 4.0 * HCLK_PERIOD;
  localparam integer RUN_CYCLES = 1000;          // clk cycles after rst_n rises
  localparam integer READY_HOLD = 40;            // clk cycles with bo_ready low after reset

  // CLOCKS AND RESETS
  reg clk = 1'b0;
  reg hclk = 1'b0;
  reg rst_n = 1'b1;
  reg hresetn = 1'b1;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(HCLK_PHASE);
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  initial begin
    #(RESET_AT);
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(AHB_RESET_LENGTH);
    hresetn = 1'b1;
    #(CORE_RESET_LENGTH - AHB_RESET_LENGTH);
    rst_n = 1'b1;
  end

  // PORTS
  reg smp_valid = 1'b0;
  reg smp_first = 1'b0;
  reg [127:0] smp_data = 128'd0;
  reg bo_ready = 1'b0;
  reg ahb_hsel = 1'b0;
  reg [15:0] ahb_haddr = 16'd0;
  reg [1:0] ahb_htrans = 2'b00;
  reg ahb_hwrite = 1'b0;
  reg [2:0] ahb_hsize = 3'd2;
  reg [31:0] ahb_hwdata = 32'd0;
  wire bo_valid;
  wire [127:0] bo_data;
  wire bo_last;
  wire [15:0] bo_frame;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;
  wire [5:0] scan_out;

  gsbf_core dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .smp_valid     (smp_valid),
    .smp_first     (smp_first),
    .smp_data      (smp_data),
    .bo_valid      (bo_valid),
    .bo_ready      (bo_ready),
    .bo_data       (bo_data),
    .bo_last       (bo_last),
    .bo_frame      (bo_frame),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (6'd0),
    .scan_out      (scan_out)
  );

  // CHECK WINDOWS
  // The core is in reset from the second clk edge after rst_n falls, and the AHB side as soon
  // as hresetn falls, so each side is checked from there on and not only after the release.
  integer core_edges_in_reset = 0;
  integer clk_cycles = 0;
  reg core_check = 1'b0;
  reg weight_check = 1'b0;
  reg ahb_check = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0 && core_edges_in_reset < 3) begin
      core_edges_in_reset = core_edges_in_reset + 1;
      if (core_edges_in_reset == 2) begin
        core_check = 1'b1;
      end
      if (core_edges_in_reset == 3) begin
        weight_check = 1'b1;
      end
    end
    if (rst_n === 1'b1 && core_check) begin
      clk_cycles = clk_cycles + 1;
    end
  end

  always @(negedge hresetn) begin
    ahb_check = 1'b1;
  end

  // CONTROL OUTPUTS
  integer clk_checked = 0;
  integer hclk_checked = 0;
  integer x_bo_valid = 0;
  integer x_bo_last = 0;
  integer x_bo_frame = 0;
  integer x_hreadyout = 0;
  integer x_hresp = 0;
  integer x_sram = 0;
  integer valid_beats = 0;
  integer unknown_data_beats = 0;
  integer last_beats = 0;
  integer error_responses = 0;
  integer okay_responses = 0;

  task report_x(input [8*16-1:0] name, inout integer count);
    begin
      if (count < 5) begin
        $display("UNKNOWN %0s at %0t ps%0s", name, $time, rst_n === 1'b0 ? " (core in reset)" : "");
      end
      count = count + 1;
    end
  endtask

  always @(negedge clk) begin
    if (core_check) begin
      clk_checked = clk_checked + 1;
      if (^bo_valid === 1'bx) report_x("bo_valid", x_bo_valid);
      if (^bo_last === 1'bx) report_x("bo_last", x_bo_last);
      if (^bo_frame === 1'bx) report_x("bo_frame", x_bo_frame);
      if (bo_valid === 1'b1 && bo_ready === 1'b1) valid_beats = valid_beats + 1;
      if (bo_valid === 1'b1 && bo_ready === 1'b1 && ^bo_data === 1'bx) unknown_data_beats = unknown_data_beats + 1;
      if (bo_valid === 1'b1 && bo_ready === 1'b1 && bo_last === 1'b1) last_beats = last_beats + 1;
    end
  end

  always @(negedge hclk) begin
    if (ahb_check) begin
      hclk_checked = hclk_checked + 1;
      if (^ahb_hreadyout === 1'bx) report_x("ahb_hreadyout", x_hreadyout);
      if (^ahb_hresp === 1'bx) report_x("ahb_hresp", x_hresp);
    end
  end

  // SRAM CONTROL PINS
  // The kit's SRAM model takes an unknown enable as a disabled access, so an unknown enable,
  // direction or address would never reach an output. They are checked at the SRAM pins, output
  // SRAMs 0 to 3 (bank 0 low, bank 0 high, bank 1 low, bank 1 high) and weight SRAMs 4 to 7.
  wire [7:0] sram_enable = {
    dut.\u_weight_mem.g_sram[3].u_sram.u_macro .A_MEN,
    dut.\u_weight_mem.g_sram[2].u_sram.u_macro .A_MEN,
    dut.\u_weight_mem.g_sram[1].u_sram.u_macro .A_MEN,
    dut.\u_weight_mem.g_sram[0].u_sram.u_macro .A_MEN,
    dut.\u_out_buffer.u_sram1_high.u_macro .A_MEN,
    dut.\u_out_buffer.u_sram1_low.u_macro .A_MEN,
    dut.\u_out_buffer.u_sram0_high.u_macro .A_MEN,
    dut.\u_out_buffer.u_sram0_low.u_macro .A_MEN
  };
  wire [7:0] sram_write = {
    dut.\u_weight_mem.g_sram[3].u_sram.u_macro .A_WEN,
    dut.\u_weight_mem.g_sram[2].u_sram.u_macro .A_WEN,
    dut.\u_weight_mem.g_sram[1].u_sram.u_macro .A_WEN,
    dut.\u_weight_mem.g_sram[0].u_sram.u_macro .A_WEN,
    dut.\u_out_buffer.u_sram1_high.u_macro .A_WEN,
    dut.\u_out_buffer.u_sram1_low.u_macro .A_WEN,
    dut.\u_out_buffer.u_sram0_high.u_macro .A_WEN,
    dut.\u_out_buffer.u_sram0_low.u_macro .A_WEN
  };
  wire [7:0] sram_read = {
    dut.\u_weight_mem.g_sram[3].u_sram.u_macro .A_REN,
    dut.\u_weight_mem.g_sram[2].u_sram.u_macro .A_REN,
    dut.\u_weight_mem.g_sram[1].u_sram.u_macro .A_REN,
    dut.\u_weight_mem.g_sram[0].u_sram.u_macro .A_REN,
    dut.\u_out_buffer.u_sram1_high.u_macro .A_REN,
    dut.\u_out_buffer.u_sram1_low.u_macro .A_REN,
    dut.\u_out_buffer.u_sram0_high.u_macro .A_REN,
    dut.\u_out_buffer.u_sram0_low.u_macro .A_REN
  };
  wire [63:0] sram_address = {
    dut.\u_weight_mem.g_sram[3].u_sram.u_macro .A_ADDR,
    dut.\u_weight_mem.g_sram[2].u_sram.u_macro .A_ADDR,
    dut.\u_weight_mem.g_sram[1].u_sram.u_macro .A_ADDR,
    dut.\u_weight_mem.g_sram[0].u_sram.u_macro .A_ADDR,
    dut.\u_out_buffer.u_sram1_high.u_macro .A_ADDR,
    dut.\u_out_buffer.u_sram1_low.u_macro .A_ADDR,
    dut.\u_out_buffer.u_sram0_high.u_macro .A_ADDR,
    dut.\u_out_buffer.u_sram0_low.u_macro .A_ADDR
  };

  // The weight SRAMs' enable and write registers take the core reset synchronously, so they
  // are known from the third clk edge after rst_n falls, one edge after the rest.
  integer sram;

  always @(negedge clk) begin
    if (core_check) begin
      for (sram = 0; sram < 8; sram = sram + 1) begin
        if ((sram < 4 || weight_check) && (sram_enable[sram] === 1'bx ||
            sram_enable[sram] !== 1'b0 && ^{sram_write[sram], sram_read[sram], sram_address[8*sram +: 8]} === 1'bx)) begin
          if (x_sram < 5) $display("UNKNOWN SRAM %0d control at %0t ps", sram, $time);
          x_sram = x_sram + 1;
        end
      end
    end
  end

  // SAMPLES
  // Beat pairs run from the start and through the reset, with a one-cycle gap now and then.
  // They pause from the release until enable is set, so that the first frame is taken.
  reg [31:0] lfsr = 32'h1234_5678;
  reg beat_one = 1'b0;
  reg streaming = 1'b1;

  always @(posedge rst_n) begin
    streaming = 1'b0;
  end

  always @(posedge clk) begin
    lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    if (!streaming || lfsr[4:0] == 5'd0) begin
      smp_valid <= 1'b0;
    end else begin
      smp_valid <= 1'b1;
      smp_first <= ~beat_one;
      smp_data <= {4{lfsr}};
      beat_one <= ~beat_one;
    end
    if (clk_cycles > READY_HOLD) begin
      bo_ready <= lfsr[9:8] != 2'b00;
    end
  end

  // AHB-LITE
  task ahb_access(input write, input [15:0] address, input [31:0] data, input [2:0] size);
    begin
      @(posedge hclk);
      ahb_hsel <= 1'b1;
      ahb_htrans <= 2'b10;
      ahb_hwrite <= write;
      ahb_haddr <= address;
      ahb_hsize <= size;
      @(posedge hclk);
      while (ahb_hreadyout !== 1'b1) @(posedge hclk);
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
      ahb_hwdata <= data;
      @(posedge hclk);
      while (ahb_hreadyout !== 1'b1) @(posedge hclk);
      if (ahb_hresp === 1'b1) error_responses = error_responses + 1;
      if (ahb_hresp === 1'b0) okay_responses = okay_responses + 1;
    end
  endtask

  integer word;

  initial begin
    wait (hresetn === 1'b0);
    wait (hresetn === 1'b1);

    // An access at the first edge after the release is ignored, and one soon after is
    // refused until the AHB side has seen the core leave reset.
    ahb_access(1'b1, 16'h2000, 32'h1, 3'd2);
    ahb_access(1'b0, 16'h2014, 32'h0, 3'd2);
    repeat (10) @(posedge hclk);

    ahb_access(1'b1, 16'h2000, 32'h1, 3'd2);
    streaming = 1'b1;
    ahb_access(1'b1, 16'h2004, 32'h2, 3'd2);
    for (word = 0; word < 4; word = word + 1) begin
      ahb_access(1'b1, 16'h0080 + 4 * word, 32'h0101_0101 * word, 3'd2);
    end
    ahb_access(1'b0, 16'h0080, 32'h0, 3'd2);
    ahb_access(1'b0, 16'h0100, 32'h0, 3'd2);
    ahb_access(1'b0, 16'h3000, 32'h0, 3'd2);
    ahb_access(1'b1, 16'h2004, 32'h1, 3'd0);

    // Pointing 1 is only partly written, so the switch brings unknown weights into the data
    // path, which must stay off the control outputs.
    ahb_access(1'b1, 16'h2008, 32'h1, 3'd2);
    ahb_access(1'b1, 16'h200C, 32'd200, 3'd2);
    ahb_access(1'b1, 16'h2010, 32'h0, 3'd2);
    ahb_access(1'b1, 16'h2000, 32'h3, 3'd2);
    while (clk_cycles < RUN_CYCLES) begin
      ahb_access(1'b0, 16'h2014, 32'h0, 3'd2);
      ahb_access(1'b0, 16'h2018, 32'h0, 3'd2);
      ahb_access(1'b0, 16'h201C, 32'h0, 3'd2);
      repeat (20) @(posedge hclk);
    end

    // REPORT
    $display("checked %0d clk cycles and %0d hclk cycles from reset entry, %0d clk cycles after release",
             clk_checked, hclk_checked, clk_cycles);
    $display("traffic: %0d beam beats out (%0d with unknown data), %0d frame ends, %0d AHB OKAY, %0d AHB ERROR",
             valid_beats, unknown_data_beats, last_beats, okay_responses, error_responses);
    $display("unknown cycles: bo_valid %0d, bo_last %0d, bo_frame %0d, ahb_hreadyout %0d, ahb_hresp %0d, SRAM control %0d",
             x_bo_valid, x_bo_last, x_bo_frame, x_hreadyout, x_hresp, x_sram);
    $display("not checked: bo_data and ahb_hrdata (data buses), scan_out (scan data)");
    if (x_bo_valid + x_bo_last + x_bo_frame + x_hreadyout + x_hresp + x_sram > 0) begin
      $display("XPROP FAIL: unknown control values after reset");
    end else if (last_beats == 0 || okay_responses == 0 || error_responses == 0) begin
      $display("XPROP FAIL: traffic did not reach a frame end and both AHB responses");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
