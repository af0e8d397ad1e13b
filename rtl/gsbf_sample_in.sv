// Sample beat pairing, slot issue and the tile feed.
module gsbf_sample_in
  import gsbf_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic                             smp_valid,
  input  logic                             smp_first,
  input  logic [BEAT_BITS-1:0]             smp_data,

  output logic                             slot_issue,
  output logic [COUNT_BITS-1:0]            sample_count,
  output logic [31:0]                      framing_errors,

  output logic                             fd_valid,
  output logic [TILES-1:0][FEED_BITS-1:0]  fd_data
);

  // BEAT REGISTER

  logic                 beat_valid;
  logic                 beat_first;
  logic [BEAT_BITS-1:0] beat_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_first <= smp_first;
    beat_data <= smp_data;
  end

  // BEAT PAIRING

  logic                 held;                    // beat 0 waits for its beat 1
  logic [BEAT_BITS-1:0] held_data;
  logic                 take_first;
  logic                 framing_error;

  assign take_first = beat_valid & beat_first;
  assign slot_issue = beat_valid & ~beat_first & held;

  // A lone beat 1 and a repeated beat 0 are both errors.
  assign framing_error = beat_valid & (beat_first == held);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (take_first) begin
      held <= 1'b1;
    end else if (slot_issue) begin
      held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_first) begin
      held_data <= beat_data;
    end
  end

  // COUNTS

  // Counts are kept in 16-bit groups. The carry into a group comes from a
  // registered flag that says the groups below it are all ones, so no carry
  // chain is longer than one group.
  localparam int GROUP_BITS = 16;
  localparam int COUNT_GROUPS = COUNT_BITS / GROUP_BITS;

  // The beat registers stand at the sample pins and the counters near their readers, so
  // slot_issue arrives late. The stepped count and its all-ones flags are formed from the
  // registers alone, and slot_issue only selects.
  logic [COUNT_GROUPS-1:0][GROUP_BITS-1:0] count_group;
  logic [COUNT_GROUPS-1:0][GROUP_BITS-1:0] count_stepped;
  logic [COUNT_GROUPS-1:0][GROUP_BITS-1:0] count_next;
  logic [COUNT_GROUPS-1:1]                 count_ones;   // every group below is all ones
  logic [COUNT_GROUPS-1:1]                 ones_next;

  assign count_stepped[0] = count_group[0] + 1'b1;

  for (genvar group = 1; group < COUNT_GROUPS; group++) begin : g_count
    assign count_stepped[group] = count_ones[group] ? count_group[group] + 1'b1 : count_group[group];
    assign ones_next[group] = slot_issue ? &count_stepped[group-1:0] : &count_group[group-1:0];
  end

  assign count_next = slot_issue ? count_stepped : count_group;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_group <= '0;
      count_ones <= '0;
    end else begin
      count_group <= count_next;
      count_ones <= ones_next;
    end
  end

  assign sample_count = count_group;

  logic [1:0][GROUP_BITS-1:0] error_group;
  logic [1:0][GROUP_BITS-1:0] error_stepped;
  logic                       error_ones;                // low group all ones

  assign error_stepped[0] = error_group[0] + 1'b1;
  assign error_stepped[1] = error_ones ? error_group[1] + 1'b1 : error_group[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_group <= '0;
      error_ones <= 1'b0;
    end else if (framing_error) begin
      error_group <= error_stepped;
      error_ones <= &error_stepped[0];
    end else begin
      error_ones <= &error_group[0];
    end
  end

  assign framing_errors = error_group;

  // TILE FEED

  // Rows 0 to 3 come from the held beat 0 and rows 4 to 7 from beat 1, so tiles
  // with qy = 0 read only held_data and tiles with qy = 1 only beat_data.
  logic [1:0][BEAT_BITS-1:0]       beats;
  logic [TILES-1:0][FEED_BITS-1:0] feed;

  assign beats[0] = held_data;
  assign beats[1] = beat_data;

  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    localparam int QX = tile / 2;
    localparam int QY = tile % 2;

    for (genvar element = 0; element < TILE_ELEMENTS; element++) begin : g_element
      localparam int XL = element % 4;
      localparam int YL = element / 4;
      localparam int BEAT_LSB = ELEMENT_BITS * (8 * YL + 4 * QX + XL);

      assign feed[tile][ELEMENT_BITS*element +: ELEMENT_BITS] = beats[QY][BEAT_LSB +: ELEMENT_BITS];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fd_valid <= 1'b0;
    end else begin
      fd_valid <= slot_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_issue) begin
      fd_data <= feed;
    end
  end

endmodule
