// Weight SRAMs, the pointing load into the staging registers, and AHB word access.
module gsbf_weight_mem
  import gsbf_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // AHB WORD ACCESS
  input  logic                         weight_start,
  input  logic                         weight_write,
  input  logic [12:2]                  weight_address,
  input  logic [31:0]                  weight_data,
  output logic                         weight_done,
  output logic [31:0]                  weight_read_data,

  // POINTING LOAD
  input  logic                         load_start,
  input  logic [5:0]                   load_pointing,
  output logic                         load_done,
  output logic [BEAMS*WEIGHT_BITS-1:0] staged_words
);

  localparam int SRAMS = 4;
  localparam int SRAM_BEAMS = 4;                 // beams of one pointing in each SRAM

  logic                   load_busy;             // words 1 to 3 still to be read
  logic [1:0]             load_word;
  logic [5:0]             load_pointing_held;
  logic                   load_issue;
  logic [1:0]             load_issue_word;
  logic [5:0]             load_issue_pointing;
  logic                   access_pending;
  logic                   access_waiting;
  logic                   access_issue;
  logic [2*SRAMS-1:0]     access_select;         // SRAM and half of the AHB word

  logic [SRAMS-1:0]       sram_enable;
  logic                   sram_write;
  logic [7:0]             sram_address;
  logic [63:0]            sram_write_data;
  logic [63:0]            sram_write_mask;
  logic [63:0]            sram_read_data [SRAMS];

  logic                   issued_load;           // tags of the access at the SRAM inputs
  logic [1:0]             issued_word;
  logic                   issued_access;
  logic                   issued_read;
  logic [2*SRAMS-1:0]     issued_select;
  logic                   returned_load;         // tags of the word at the SRAM outputs
  logic [1:0]             returned_word;
  logic                   returned_access;
  logic                   returned_read;
  logic [2*SRAMS-1:0]     returned_select;
  logic [31:0]            read_half;
  logic                   read_clock;

  // LOAD SEQUENCE
  assign load_issue = load_start || load_busy;
  assign load_issue_word = load_start ? 2'd0 : load_word;
  assign load_issue_pointing = load_start ? load_pointing : load_pointing_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_busy <= 1'b0;
      load_word <= '0;
    end else if (load_start) begin
      load_busy <= 1'b1;
      load_word <= 2'd1;
    end else if (load_busy) begin
      load_busy <= (load_word != 2'd3);
      load_word <= load_word + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load_start) begin
      load_pointing_held <= load_pointing;
    end
  end

  // AHB ACCESS
  // The load reads all four SRAMs, so an AHB access waits until the load has issued its reads.
  assign access_waiting = weight_start || access_pending;
  assign access_issue = access_waiting && !load_issue;
  assign access_select = (2*SRAMS)'(1) << {weight_address[6:5], weight_address[2]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
    end else begin
      access_pending <= access_waiting && load_issue;
    end
  end

  // SRAM INPUTS
  // The registers that drive the SRAMs' enable and write pins take rst_n synchronously, so a
  // reset reaches those pins through ordinary timed data paths and only just after an edge,
  // and the access sampled at the edge after reset entry is the one issued before it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_enable <= '0;
      sram_write <= 1'b0;
    end else begin
      if (load_issue) begin
        sram_enable <= '1;
      end else if (access_issue) begin
        sram_enable <= SRAMS'(1) << weight_address[6:5];
      end else begin
        sram_enable <= '0;
      end
      sram_write <= access_issue && weight_write;
    end
  end

  always_ff @(posedge clk) begin
    if (load_issue) begin
      sram_address <= {load_issue_pointing, load_issue_word};
    end else if (access_issue) begin
      sram_address <= {weight_address[12:7], weight_address[4:3]};
    end
  end

  // Write data and mask come straight from the held transfer, which is stable until acknowledged.
  assign sram_write_data = {weight_data, weight_data};
  assign sram_write_mask = {{32{weight_address[2]}}, {32{!weight_address[2]}}};

  for (genvar sram = 0; sram < SRAMS; sram++) begin : g_sram
    gsbf_sram_256x64 u_sram (
      .clk        (clk),
      .enable     (sram_enable[sram]),
      .write      (sram_write),
      .address    (sram_address),
      .write_data (sram_write_data),
      .write_mask (sram_write_mask),
      .read_data  (sram_read_data[sram])
    );
  end

  // ACCESS TAGS
  // A restarted load drops the read still in flight, so the old pointing never signals done.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_load <= 1'b0;
      issued_word <= '0;
      issued_access <= 1'b0;
      issued_read <= 1'b0;
      issued_select <= '0;
      returned_load <= 1'b0;
      returned_word <= '0;
      returned_access <= 1'b0;
      returned_read <= 1'b0;
      returned_select <= '0;
    end else begin
      issued_load <= load_issue;
      issued_word <= load_issue_word;
      issued_access <= access_issue;
      issued_read <= access_issue && !weight_write;
      issued_select <= access_select;
      returned_load <= issued_load && !load_start;
      returned_word <= issued_word;
      returned_access <= issued_access;
      returned_read <= issued_read;
      returned_select <= issued_select;
    end
  end

  assign load_done = returned_load && (returned_word == 2'd3);

  // STAGING REGISTERS
  // Loaded straight from the SRAM outputs through clock gates, since the SRAM read leaves
  // little of the period for logic.
  for (genvar beam = 0; beam < BEAMS; beam++) begin : g_staging
    logic                   stage_enable;
    logic                   stage_clock;
    logic [WEIGHT_BITS-1:0] stage_word;

    assign stage_enable = returned_load && (returned_word == 2'(beam % SRAM_BEAMS));

    gsbf_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable),
      .test_enable (scan_en),
      .gated_clk   (stage_clock)
    );

    always_ff @(posedge stage_clock) begin
      stage_word <= sram_read_data[beam / SRAM_BEAMS];
    end

    assign staged_words[beam*WEIGHT_BITS +: WEIGHT_BITS] = stage_word;
  end

  // AHB READ WORD
  // The four SRAMs lie along a row of over 3 mm, and an SRAM read leaves about 1 ns of the
  // period. Each SRAM's selected half is registered beside it first, and the four are merged
  // one cycle later, so the answer to the handshake comes one cycle later too.
  logic [31:0]      sram_half [SRAMS];
  logic [SRAMS-1:0] collected_sram;
  logic             collected_read;
  logic             collected_access;

  for (genvar sram = 0; sram < SRAMS; sram++) begin : g_read_half
    logic        half_enable;
    logic        half_clock;
    logic [31:0] half_word;

    assign half_enable = returned_read && (returned_select[2*sram] || returned_select[2*sram+1]);

    gsbf_clock_gate u_gate (
      .clk         (clk),
      .enable      (half_enable),
      .test_enable (scan_en),
      .gated_clk   (half_clock)
    );

    always_ff @(posedge half_clock) begin
      half_word <= returned_select[2*sram+1] ? sram_read_data[sram][63:32] : sram_read_data[sram][31:0];
    end

    assign sram_half[sram] = half_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collected_sram <= '0;
      collected_read <= 1'b0;
      collected_access <= 1'b0;
      weight_done <= 1'b0;
    end else begin
      for (int sram = 0; sram < SRAMS; sram++) begin
        collected_sram[sram] <= returned_select[2*sram] || returned_select[2*sram+1];
      end
      collected_read <= returned_read;
      collected_access <= returned_access;
      weight_done <= collected_access;
    end
  end

  always_comb begin
    read_half = '0;
    for (int sram = 0; sram < SRAMS; sram++) begin
      read_half = read_half | (sram_half[sram] & {32{collected_sram[sram]}});
    end
  end

  gsbf_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (collected_read),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    weight_read_data <= read_half;
  end

endmodule
