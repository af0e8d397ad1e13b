// Pointing arm and switch, active words, phase accumulators and the broadcast register.
module gsbf_pointing
  import gsbf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // REGISTERS
  input  logic                          arm,
  input  logic [5:0]                    next_pointing,
  input  logic [COUNT_BITS-1:0]         switch_count,
  output logic [5:0]                    active_pointing,
  output logic                          armed,
  output logic                          staged,
  output logic                          late,

  // WEIGHT MEMORY
  output logic                          load_start,
  output logic [5:0]                    load_pointing,
  input  logic                          load_done,
  input  logic [BEAMS*WEIGHT_BITS-1:0]  staged_words,

  // DATAPATH
  input  logic                          smp_valid,
  input  logic                          smp_first,
  input  logic [COUNT_BITS-1:0]         sample_count,
  output logic [BROADCAST_BUS_BITS-1:0] bc_data
);

  localparam int PHASE_BITS = PHASE_GX_LSB - PHASE_LSB;
  localparam int ACTIVE_BITS = WEIGHT_BITS - PHASE_BITS;     // the phase comes from the accumulator
  localparam int RATE_BITS = WEIGHT_BITS - RATE_LSB;
  localparam int FIELD_BITS = BROADCAST_BITS - PHASE_BITS;   // gradients and delays
  localparam int GROUP_BITS = 8;
  localparam int GROUPS = (COUNT_BITS - 1 + GROUP_BITS - 1) / GROUP_BITS;

  logic [5:0]                  armed_pointing;
  logic [COUNT_BITS-1:0]       armed_count;
  logic [GROUPS-1:0]           group_less;
  logic [GROUPS-1:0]           group_equal;
  logic                        low_less;          // n < S below the top bit
  logic                        difference_negative;
  logic                        count_reached;     // n - S >= 0, signed
  logic                        count_equal;
  logic                        switch_now;
  logic                        active_load;
  logic                        second_cycle;      // second broadcast cycle of a slot
  logic [ACTIVE_BITS-1:0]      active_word [BEAMS];
  logic [ACCUMULATOR_BITS-1:0] accumulator [BEAMS];
  logic                        issue_valid;
  logic                        issue_first;
  logic                        issue_held;
  logic                        slot_issue;

  // SLOT ISSUE
  // The slot issue is formed here again from copies of the beat registers. The sample input's
  // copy stands beside the sample pins, across the die from the accumulators and the broadcast
  // register, and the input budget leaves more room for that wire than the slot issue does.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_held <= 1'b0;
    end else begin
      issue_valid <= smp_valid;
      if (issue_valid && issue_first) begin
        issue_held <= 1'b1;
      end else if (slot_issue) begin
        issue_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    issue_first <= smp_first;
  end

  assign slot_issue = issue_valid & ~issue_first & issue_held;

  // COUNT COMPARISON
  // The sign of n - S is the top bits of n and S and the borrow from the bits below. The borrow
  // comes from byte compares and a short priority chain, because a 48-bit subtraction takes most
  // of the period at the slow corner.
  for (genvar group = 0; group < GROUPS; group++) begin : g_compare
    localparam int LSB = group * GROUP_BITS;
    localparam int WIDTH = (LSB + GROUP_BITS > COUNT_BITS - 1) ? COUNT_BITS - 1 - LSB : GROUP_BITS;

    assign group_less[group] = sample_count[LSB +: WIDTH] < armed_count[LSB +: WIDTH];
    assign group_equal[group] = sample_count[LSB +: WIDTH] == armed_count[LSB +: WIDTH];
  end

  always_comb begin
    low_less = 1'b0;
    for (int group = 0; group < GROUPS; group++) begin
      low_less = group_less[group] || (group_equal[group] && low_less);
    end
  end

  assign difference_negative = sample_count[COUNT_BITS-1] ^ armed_count[COUNT_BITS-1] ^ low_less;

  // ARM AND SWITCH
  // The comparison is registered. It is current whenever a slot issues, because the sample
  // count changes only when a slot issues and slots are at least two cycles apart, and the
  // armed count changes only at an arm, which clears staged for the length of a load.
  assign switch_now = slot_issue && armed && staged && count_reached;

  // The gates also open in reset, so that a simulator that acts only on a reset edge still
  // clears the active words when rst_n starts low. rst_n leaves reset on a clk edge, so the
  // gates are closed again at the first edge after it.
  assign active_load = switch_now || !rst_n;

  assign load_start = arm;
  assign load_pointing = next_pointing;

  // An arm in the cycle of a due switch lets the switch take the old staged words and keeps
  // the new arm, with late cleared as for every arm.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed_pointing <= '0;
      armed_count <= '0;
      count_reached <= 1'b0;
      count_equal <= 1'b0;
      armed <= 1'b0;
      staged <= 1'b0;
      late <= 1'b0;
      active_pointing <= '0;
      second_cycle <= 1'b0;
    end else begin
      if (arm) begin
        armed_pointing <= next_pointing;
        armed_count <= switch_count;
      end
      count_reached <= !difference_negative;
      count_equal <= (&group_equal) && (sample_count[COUNT_BITS-1] == armed_count[COUNT_BITS-1]);
      armed <= arm || (armed && !switch_now);
      staged <= !arm && !switch_now && (staged || load_done);
      if (arm) begin
        late <= 1'b0;
      end else if (switch_now) begin
        late <= !count_equal;
      end
      if (switch_now) begin
        active_pointing <= armed_pointing;
      end
      second_cycle <= slot_issue;
    end
  end

  // ACTIVE WORDS AND ACCUMULATORS
  // Accumulators advance at the edge that loads the second broadcast cycle, so both cycles of a
  // slot use A(n).
  for (genvar beam = 0; beam < BEAMS; beam++) begin : g_beam
    logic [WEIGHT_BITS-1:0] staged_word;
    logic [RATE_BITS-1:0]   rate;
    logic                   active_clock;
    logic [ACTIVE_BITS-1:0] active;

    assign staged_word = staged_words[beam*WEIGHT_BITS +: WEIGHT_BITS];
    assign rate = active_word[beam][ACTIVE_BITS-1 -: RATE_BITS];

    // Open during reset, as the history's gate is
    gsbf_clock_gate u_gate (
      .clk         (clk),
      .enable      (active_load | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (active_clock)
    );

    always_ff @(posedge active_clock or negedge rst_n) begin
      if (!rst_n) begin
        active <= '0;
      end else begin
        active <= staged_word[WEIGHT_BITS-1:PHASE_BITS];
      end
    end

    assign active_word[beam] = active;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        accumulator[beam] <= '0;
      end else if (switch_now) begin
        accumulator[beam] <= {staged_word[PHASE_BITS-1:0], (ACCUMULATOR_BITS-PHASE_BITS)'(0)};
      end else if (second_cycle) begin
        accumulator[beam] <= accumulator[beam] + {{(ACCUMULATOR_BITS-RATE_BITS){rate[RATE_BITS-1]}}, rate};
      end
    end
  end

  // BROADCAST
  // Loaded every cycle: the first cycle's beams at the edge that issues a slot, the second
  // cycle's beams at the next edge. Between slots the tiles ignore it.
  for (genvar unit = 0; unit < BEAM_UNITS; unit++) begin : g_broadcast
    logic [BROADCAST_BITS-1:0] first_word;
    logic [BROADCAST_BITS-1:0] second_word;

    assign second_word = {active_word[unit+BEAM_UNITS][FIELD_BITS-1:0], accumulator[unit+BEAM_UNITS][ACCUMULATOR_BITS-1 -: PHASE_BITS]};

    always_comb begin
      if (switch_now) begin
        first_word = staged_words[unit*WEIGHT_BITS +: BROADCAST_BITS];
      end else begin
        first_word = {active_word[unit][FIELD_BITS-1:0], accumulator[unit][ACCUMULATOR_BITS-1 -: PHASE_BITS]};
      end
    end

    always_ff @(posedge clk) begin
      bc_data[unit*BROADCAST_BITS +: BROADCAST_BITS] <= slot_issue ? first_word : second_word;
    end
  end

endmodule
