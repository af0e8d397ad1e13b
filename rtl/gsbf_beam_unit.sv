// Beam unit that forms the quadrant partial sum of one beam a cycle.
module gsbf_beam_unit
  import gsbf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic tile_qx,
  input  logic tile_qy,
  input  logic [BROADCAST_BITS-1:0] broadcast,
  output logic [TILE_ELEMENTS-1:0][$clog2(HISTORY_DEPTH)-1:0] tap,
  input  logic [TILE_ELEMENTS-1:0][ELEMENT_BITS-1:0] sample,
  output logic [TILE_SUM_BITS-1:0] partial_i,
  output logic [TILE_SUM_BITS-1:0] partial_q
);

  localparam int TAP_BITS = $clog2(HISTORY_DEPTH);
  localparam int SIDE = 4;                                // quadrant is SIDE x SIDE elements
  localparam int PHASE_BITS = PHASE_GX_LSB - PHASE_LSB;   // 1/4096 turn
  localparam int INDEX_BITS = 3;                          // eighths of a turn
  localparam int DELAY_FIELD_BITS = DELAY_GX_LSB - DELAY_LSB;
  localparam int GRADIENT_BITS = DELAY_GY_LSB - DELAY_GX_LSB;
  localparam int FRACTION_BITS = 4;                       // 1/16 sample
  localparam int DELAY_BITS = 11;                         // -440 to 697 after the offset
  localparam int HALF_BITS = TILE_SUM_BITS - 1;           // half a partial sum, -48 to +48
  localparam int GROUP_BITS = 5;                          // four elements, 0 to 24
  localparam logic [DELAY_BITS-1:0] HALF_SAMPLE = DELAY_BITS'(1) << (FRACTION_BITS - 1);
  localparam logic [PHASE_BITS-1:0] HALF_INDEX = PHASE_BITS'(1) << (PHASE_BITS - INDEX_BITS - 1);
  localparam logic [HALF_BITS-1:0] TREE_OFFSET = HALF_BITS'(-3 * TILE_ELEMENTS);

  typedef struct packed {
    logic [HALF_BITS-1:0] carry;
    logic [HALF_BITS-1:0] sum;
  } carry_save_t;

  // 3:2 counter on every bit of a word
  function automatic carry_save_t compress(
    input logic [HALF_BITS-1:0] a,
    input logic [HALF_BITS-1:0] b,
    input logic [HALF_BITS-1:0] c
  );
    carry_save_t result;

    result.sum = a ^ b ^ c;
    result.carry = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  // Sum of eight 2-bit codes
  function automatic logic [GROUP_BITS-1:0] add_group(input logic [2*SIDE-1:0][1:0] codes);
    carry_save_t first_a;
    carry_save_t first_b;
    carry_save_t second_a;
    carry_save_t second_b;
    carry_save_t third;
    carry_save_t fourth;

    first_a = compress(HALF_BITS'(codes[0]), HALF_BITS'(codes[1]), HALF_BITS'(codes[2]));
    first_b = compress(HALF_BITS'(codes[3]), HALF_BITS'(codes[4]), HALF_BITS'(codes[5]));
    second_a = compress(first_a.sum, first_a.carry, first_b.sum);
    second_b = compress(first_b.carry, HALF_BITS'(codes[6]), HALF_BITS'(codes[7]));
    third = compress(second_a.sum, second_a.carry, second_b.sum);
    fourth = compress(third.sum, third.carry, second_b.carry);
    return GROUP_BITS'(fourth.sum + fourth.carry);
  endfunction

  // Sum of the four groups less the code offset
  function automatic logic [HALF_BITS-1:0] add_quadrant(
    input logic [SIDE-1:0][GROUP_BITS-1:0] groups
  );
    carry_save_t first;
    carry_save_t second;
    carry_save_t third;

    first = compress(HALF_BITS'(groups[0]), HALF_BITS'(groups[1]), HALF_BITS'(groups[2]));
    second = compress(first.sum, first.carry, HALF_BITS'(groups[3]));
    third = compress(second.sum, second.carry, TREE_OFFSET);
    return third.sum + third.carry;
  endfunction

  // BROADCAST FIELDS
  logic [PHASE_BITS-1:0] phase;
  logic [PHASE_BITS-1:0] phase_gx;
  logic [PHASE_BITS-1:0] phase_gy;
  logic [DELAY_FIELD_BITS-1:0] delay;
  logic [GRADIENT_BITS-1:0] delay_gx_field;
  logic [GRADIENT_BITS-1:0] delay_gy_field;
  logic [DELAY_BITS-1:0] delay_gx;
  logic [DELAY_BITS-1:0] delay_gy;

  assign phase = broadcast[PHASE_LSB +: PHASE_BITS];
  assign phase_gx = broadcast[PHASE_GX_LSB +: PHASE_BITS];
  assign phase_gy = broadcast[PHASE_GY_LSB +: PHASE_BITS];
  assign delay = broadcast[DELAY_LSB +: DELAY_FIELD_BITS];
  assign delay_gx_field = broadcast[DELAY_GX_LSB +: GRADIENT_BITS];
  assign delay_gy_field = broadcast[DELAY_GY_LSB +: GRADIENT_BITS];
  assign delay_gx = {{(DELAY_BITS - GRADIENT_BITS){delay_gx_field[GRADIENT_BITS-1]}}, delay_gx_field};
  assign delay_gy = {{(DELAY_BITS - GRADIENT_BITS){delay_gy_field[GRADIENT_BITS-1]}}, delay_gy_field};

  // DELAY ROW AND COLUMN TERMS
  // Element (xl, yl) sits at x = 4 qx + xl and y = 4 qy + yl, so its delay is the start of row yl
  // plus the step of column xl. Half a sample is added once here, and the tap is then a floor.
  logic [DELAY_BITS-1:0] delay_base;
  logic [DELAY_BITS-1:0] delay_gx_triple;
  logic [DELAY_BITS-1:0] delay_gy_triple;
  logic [SIDE-1:0][DELAY_BITS-1:0] delay_row;
  logic [SIDE-1:0][DELAY_BITS-1:0] delay_column;

  assign delay_base = DELAY_BITS'(delay) + HALF_SAMPLE + (tile_qx ? delay_gx << 2 : '0)
                    + (tile_qy ? delay_gy << 2 : '0);
  assign delay_gx_triple = delay_gx + (delay_gx << 1);
  assign delay_gy_triple = delay_gy + (delay_gy << 1);

  assign delay_row[0] = delay_base;
  assign delay_row[1] = delay_base + delay_gy;
  assign delay_row[2] = delay_base + (delay_gy << 1);
  assign delay_row[3] = delay_base + delay_gy_triple;

  assign delay_column[0] = '0;
  assign delay_column[1] = delay_gx;
  assign delay_column[2] = delay_gx << 1;
  assign delay_column[3] = delay_gx_triple;

  // PHASE START AND STEPS
  // Half an eighth of a turn is added once here, so the phase index is the top three bits and
  // wraps to 0 just below one turn.
  logic [PHASE_BITS-1:0] phase_start_next;
  logic [PHASE_BITS-1:0] phase_gx_triple_next;
  logic [PHASE_BITS-1:0] phase_gy_triple_next;

  assign phase_start_next = phase + HALF_INDEX + (tile_qx ? phase_gx << 2 : '0)
                          + (tile_qy ? phase_gy << 2 : '0);
  assign phase_gx_triple_next = phase_gx + (phase_gx << 1);
  assign phase_gy_triple_next = phase_gy + (phase_gy << 1);

  // ELEMENT TAPS
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TILE_ELEMENTS-1:0][DELAY_BITS-1:0] delay_element;  // bits 3:0 only carry
  /* verilator lint_on UNUSEDSIGNAL */
  logic [TILE_ELEMENTS-1:0] tap_negative;
  logic [TILE_ELEMENTS-1:0] tap_over;
  logic [TILE_ELEMENTS-1:0][TAP_BITS-1:0] tap_next;

  for (genvar element = 0; element < TILE_ELEMENTS; element++) begin : g_tap
    assign delay_element[element] = delay_row[element / SIDE] + delay_column[element % SIDE];
    assign tap_negative[element] = delay_element[element][DELAY_BITS-1];
    assign tap_over[element] = |delay_element[element][DELAY_BITS-2:FRACTION_BITS+TAP_BITS];
    assign tap_next[element] = tap_negative[element] ? '0
                             : tap_over[element] ? '1
                             : delay_element[element][FRACTION_BITS +: TAP_BITS];
  end

  // TAP AND PHASE REGISTERS
  logic [PHASE_BITS-1:0] phase_start;
  logic [PHASE_BITS-1:0] phase_gx_held;
  logic [PHASE_BITS-1:0] phase_gy_held;
  logic [PHASE_BITS-1:0] phase_gx_triple;
  logic [PHASE_BITS-1:0] phase_gy_triple;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap <= '0;
      phase_start <= '0;
      phase_gx_held <= '0;
      phase_gy_held <= '0;
      phase_gx_triple <= '0;
      phase_gy_triple <= '0;
    end else begin
      tap <= tap_next;
      phase_start <= phase_start_next;
      phase_gx_held <= phase_gx;
      phase_gy_held <= phase_gy;
      phase_gx_triple <= phase_gx_triple_next;
      phase_gy_triple <= phase_gy_triple_next;
    end
  end

  // PHASE ROW AND COLUMN TERMS
  // The phase index is not needed before the rotation, so the element phases are formed in the
  // history read cycle from the registered start and steps. This keeps the broadcast cycle to the
  // tap adders, and two adders for the history read cycle.
  logic [SIDE-1:0][PHASE_BITS-1:0] phase_row;
  logic [SIDE-1:0][PHASE_BITS-1:0] phase_column;

  assign phase_row[0] = phase_start;
  assign phase_row[1] = phase_start + phase_gy_held;
  assign phase_row[2] = phase_start + (phase_gy_held << 1);
  assign phase_row[3] = phase_start + phase_gy_triple;

  assign phase_column[0] = '0;
  assign phase_column[1] = phase_gx_held;
  assign phase_column[2] = phase_gx_held << 1;
  assign phase_column[3] = phase_gx_triple;

  // ELEMENT PHASES
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TILE_ELEMENTS-1:0][PHASE_BITS-1:0] phase_element;  // bits 8:0 only carry
  /* verilator lint_on UNUSEDSIGNAL */
  logic [TILE_ELEMENTS-1:0][INDEX_BITS-1:0] phase_index;  // aligned with the history read

  for (genvar element = 0; element < TILE_ELEMENTS; element++) begin : g_phase
    assign phase_element[element] = phase_row[element / SIDE] + phase_column[element % SIDE];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_index <= '0;
    end else begin
      for (int element = 0; element < TILE_ELEMENTS; element++) begin
        phase_index[element] <= phase_element[element][PHASE_BITS-1 -: INDEX_BITS];
      end
    end
  end

  // ROTATION
  // Every rotated element is even, and half of it plus 3 is the sum of two level codes, each used
  // as it is or inverted, since negating a level inverts its code. The counters add these codes
  // and remove the offset of 3 an element at the end. Index k is a quarter turn by k[2:1] and, for
  // odd k, an eighth turn that takes (I, Q) to (I - Q, I + Q) where even k gives (2I, 2Q).
  logic [TILE_ELEMENTS-1:0][1:0][1:0] operand_i;
  logic [TILE_ELEMENTS-1:0][1:0][1:0] operand_q;

  for (genvar element = 0; element < TILE_ELEMENTS; element++) begin : g_rotate
    logic [1:0] code_i;
    logic [1:0] code_q;
    logic [1:0] quarter;
    logic odd;
    logic [1:0] turned_i;
    logic [1:0] turned_q;

    assign code_i = sample[element][1:0];
    assign code_q = sample[element][3:2];
    assign quarter = phase_index[element][2:1];
    assign odd = phase_index[element][0];

    // A quarter turn takes (I, Q) to (-Q, I).
    assign turned_i = (quarter[0] ? code_q : code_i) ^ {2{quarter[0] ^ quarter[1]}};
    assign turned_q = (quarter[0] ? code_i : code_q) ^ {2{quarter[1]}};

    assign operand_i[element] = {turned_i, odd ? ~turned_q : turned_i};
    assign operand_q[element] = {odd ? turned_i : turned_q, turned_q};
  end

  // GROUP COUNTERS
  logic [SIDE-1:0][GROUP_BITS-1:0] group_i;
  logic [SIDE-1:0][GROUP_BITS-1:0] group_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_i <= '0;
      group_q <= '0;
    end else begin
      for (int group = 0; group < SIDE; group++) begin
        group_i[group] <= add_group(operand_i[SIDE*group +: SIDE]);
        group_q[group] <= add_group(operand_q[SIDE*group +: SIDE]);
      end
    end
  end

  // QUADRANT SUM
  logic [HALF_BITS-1:0] half_i;
  logic [HALF_BITS-1:0] half_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_i <= '0;
      half_q <= '0;
    end else begin
      half_i <= add_quadrant(group_i);
      half_q <= add_quadrant(group_q);
    end
  end

  // Bit 0 of a partial sum is always zero because every rotated element is even.
  assign partial_i = {half_i, 1'b0};
  assign partial_q = {half_q, 1'b0};

endmodule
