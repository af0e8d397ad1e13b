// Control and status registers, and the core side of the AHB handshake.
module gsbf_regs (
  input  logic        clk,
  input  logic        rst_n,

  // AHB HANDSHAKE
  input  logic        request,
  input  logic [13:2] request_address,
  input  logic        request_write,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic        core_ready,

  // WEIGHT MEMORY
  output logic        weight_start,
  output logic        weight_write,
  output logic [12:2] weight_address,
  output logic [31:0] weight_data,
  input  logic        weight_done,
  input  logic [31:0] weight_read_data,

  // POINTING
  output logic        arm,
  output logic [5:0]  next_pointing,
  output logic [47:0] switch_count,
  input  logic [5:0]  active_pointing,
  input  logic        armed,
  input  logic        staged,
  input  logic        late,

  // DATAPATH
  output logic        enable,
  output logic [2:0]  shift,
  input  logic [47:0] sample_count,
  input  logic [31:0] dropped_frames,
  input  logic [31:0] framing_errors
);

  localparam logic [3:0] CTRL = 4'd0;
  localparam logic [3:0] SHIFT = 4'd1;
  localparam logic [3:0] NEXT_POINTING = 4'd2;
  localparam logic [3:0] SWITCH_COUNT_LO = 4'd3;
  localparam logic [3:0] SWITCH_COUNT_HI = 4'd4;
  localparam logic [3:0] STATUS = 4'd5;
  localparam logic [3:0] SAMPLE_COUNT_LO = 4'd6;
  localparam logic [3:0] SAMPLE_COUNT_HI = 4'd7;
  localparam logic [3:0] DROPPED_FRAMES = 4'd8;
  localparam logic [3:0] FRAMING_ERRORS = 4'd9;

  logic        request_sync;
  logic        request_seen_low;               // request seen low since reset ended
  logic        accept;
  logic        access;                         // held transfer decoded in this cycle
  logic        weight_wait;
  logic [13:2] held_address;
  logic        held_write;
  logic [31:0] held_data;
  logic        register_access;
  logic [3:0]  register_index;
  logic        register_write;
  logic        register_read;
  logic [31:0] register_read_data;
  logic [15:0] sample_count_high;

  // REQUEST SYNCHRONIZER
  // The synchronizer is not reset and keeps sampling through rst_n, so its output is the live
  // request from the first cycle after reset. A request still high from before the reset is
  // therefore never mistaken for a new one.
  gsbf_sync u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (request),
    .sync_out (request_sync)
  );

  // HANDSHAKE STATE
  assign accept = request_sync && request_seen_low && !access && !weight_wait && !acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen_low <= 1'b0;
      access <= 1'b0;
      weight_wait <= 1'b0;
      acknowledge <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      request_seen_low <= request_seen_low || !request_sync;
      access <= accept;
      weight_wait <= (access && !register_access) || (weight_wait && !weight_done);
      acknowledge <= (access && register_access) || (weight_wait && weight_done) || (acknowledge && request_sync);
      core_ready <= 1'b1;
    end
  end

  // HELD TRANSFER
  // Copied once the synchronized request is seen, so the held AHB registers are only read
  // while they are stable.
  always_ff @(posedge clk) begin
    if (accept) begin
      held_address <= request_address;
      held_write <= request_write;
      held_data <= request_data;
    end
  end

  assign register_access = held_address[13];
  assign register_index = held_address[5:2];
  assign register_write = access && register_access && held_write;
  assign register_read = access && register_access && !held_write;

  assign weight_start = access && !register_access;
  assign weight_write = held_write;
  assign weight_address = held_address[12:2];
  assign weight_data = held_data;

  // CONTROL REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      arm <= 1'b0;
      shift <= '0;
      next_pointing <= '0;
      switch_count <= '0;
      sample_count_high <= '0;
    end else begin
      arm <= register_write && (register_index == CTRL) && held_data[1];
      if (register_write && (register_index == CTRL)) begin
        enable <= held_data[0];
      end
      if (register_write && (register_index == SHIFT)) begin
        shift <= held_data[2:0];
      end
      if (register_write && (register_index == NEXT_POINTING)) begin
        next_pointing <= held_data[5:0];
      end
      if (register_write && (register_index == SWITCH_COUNT_LO)) begin
        switch_count[31:0] <= held_data;
      end
      if (register_write && (register_index == SWITCH_COUNT_HI)) begin
        switch_count[47:32] <= held_data[15:0];
      end
      if (register_read && (register_index == SAMPLE_COUNT_LO)) begin
        sample_count_high <= sample_count[47:32];
      end
    end
  end

  // READ DATA
  always_comb begin
    register_read_data = '0;
    case (register_index)
      CTRL: begin
        register_read_data[0] = enable;
      end
      SHIFT: begin
        register_read_data[2:0] = shift;
      end
      NEXT_POINTING: begin
        register_read_data[5:0] = next_pointing;
      end
      SWITCH_COUNT_LO: begin
        register_read_data = switch_count[31:0];
      end
      SWITCH_COUNT_HI: begin
        register_read_data[15:0] = switch_count[47:32];
      end
      STATUS: begin
        register_read_data[5:0] = active_pointing;
        register_read_data[8] = armed;
        register_read_data[9] = staged;
        register_read_data[10] = late;
      end
      SAMPLE_COUNT_LO: begin
        register_read_data = sample_count[31:0];
      end
      SAMPLE_COUNT_HI: begin
        register_read_data[15:0] = sample_count_high;
      end
      DROPPED_FRAMES: begin
        register_read_data = dropped_frames;
      end
      FRAMING_ERRORS: begin
        register_read_data = framing_errors;
      end
      default: begin
        register_read_data = '0;
      end
    endcase
  end

  // No reset: a core reset after the acknowledge must not clear data the AHB side is taking.
  always_ff @(posedge clk) begin
    if (register_read) begin
      response_data <= register_read_data;
    end else if (weight_wait && weight_done && !held_write) begin
      response_data <= weight_read_data;
    end
  end

endmodule
