// Partial-sum capture, exact four-way beam sums and requantization.
module gsbf_combine
  import gsbf_pkg::*;
(
  input  logic                                clk,

  input  logic                                slot_issue,
  input  logic [2:0]                          shift,

  input  logic [TILES-1:0][PARTIAL_BITS-1:0]  ps_data,
  output logic [BEAM_UNITS-1:0][7:0]          beam_bytes
);

  localparam int SUM_MAX = 7;

  // SHIFT TAG

  // The shift taken one edge after issue (edge 3) is held for the whole slot, which
  // lasts at least two cycles, so one tap at edge 9 serves both cycles of the slot.
  localparam int SHIFT_STAGES = 7;

  logic [SHIFT_STAGES-1:0][2:0] slot_shift;

  always_ff @(posedge clk) begin
    if (slot_issue) begin
      slot_shift[0] <= shift;
    end
  end

  always_ff @(posedge clk) begin
    slot_shift[SHIFT_STAGES-1:1] <= slot_shift[SHIFT_STAGES-2:0];
  end

  // CAPTURE, EDGE 8

  /* verilator lint_off UNUSEDSIGNAL */
  logic [TILES-1:0][PARTIAL_BITS-1:0] partial;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    partial <= ps_data;
  end

  // FOUR-WAY SUMS, EDGE 9

  logic signed [CORE_SUM_BITS-1:0] beam_sum [BEAM_UNITS][2];   // index 0 is I, 1 is Q

  for (genvar unit = 0; unit < BEAM_UNITS; unit++) begin : g_sum
    for (genvar part = 0; part < 2; part++) begin : g_part
      localparam int LSB = 2 * TILE_SUM_BITS * unit + TILE_SUM_BITS * part;

      logic signed [TILE_SUM_BITS-1:0] tile_sum [TILES];
      logic signed [CORE_SUM_BITS-1:0] total;

      // Every rotated element is even, so bit 0 of a partial sum is 0 and is not read.
      for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
        assign tile_sum[tile] = {partial[tile][LSB+1 +: TILE_SUM_BITS-1], 1'b0};
      end

      assign total = CORE_SUM_BITS'(tile_sum[0]) + CORE_SUM_BITS'(tile_sum[1]) + CORE_SUM_BITS'(tile_sum[2]) + CORE_SUM_BITS'(tile_sum[3]);

      always_ff @(posedge clk) begin
        beam_sum[unit][part] <= total;
      end
    end
  end

  // REQUANTIZER, EDGE 10

  // floor((v + 2^(s-1)) / 2^s) equals v >>> s plus bit s-1 of v, which needs no
  // wider adder than the sum itself.
  function automatic logic [3:0] requantize(input logic signed [CORE_SUM_BITS-1:0] sum,
                                            input logic [2:0] amount);
    logic [7:0]                      round_bits;
    logic signed [CORE_SUM_BITS-1:0] shifted;
    logic signed [CORE_SUM_BITS-1:0] rounded;
    round_bits = {sum[6:0], 1'b0};
    shifted = sum >>> amount;
    rounded = shifted + CORE_SUM_BITS'(round_bits[amount]);
    if (rounded > CORE_SUM_BITS'(SUM_MAX)) begin
      return 4'(SUM_MAX);
    end
    if (rounded < -CORE_SUM_BITS'(SUM_MAX)) begin
      return 4'(-SUM_MAX);
    end
    return rounded[3:0];
  endfunction

  for (genvar unit = 0; unit < BEAM_UNITS; unit++) begin : g_byte
    always_ff @(posedge clk) begin
      beam_bytes[unit] <= {requantize(beam_sum[unit][1], slot_shift[SHIFT_STAGES-1]),
                           requantize(beam_sum[unit][0], slot_shift[SHIFT_STAGES-1])};
    end
  end

endmodule
