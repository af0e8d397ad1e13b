// AHB-Lite slave that hands one transfer at a time to the core.
module gsbf_ahb_slave (
  input  logic        hclk,
  input  logic        hrst_n,

  // AHB-LITE
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // CORE HANDSHAKE
  output logic        request,
  output logic [13:2] request_address,
  output logic        request_write,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        core_ready
);

  localparam logic [3:0] REGISTER_WORDS = 4'd10;

  typedef enum logic [2:0] {
    START,                                       // first edge after reset, takes no transfer
    IDLE,
    DATA_PHASE,                                  // write data is taken at the end of this cycle
    HANDSHAKE,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t state;
  state_t state_next;
  logic   request_next;
  logic   acknowledge_sync;
  logic   core_ready_sync;
  logic   selected;
  logic   mapped;
  logic   refused;
  logic   address_capture;
  logic   data_capture;
  logic   read_capture;

  // SYNCHRONIZERS
  // Neither synchronizer is reset, so the slave sees the live core state as soon as hrst_n
  // releases. This keeps a core that stayed out of reset from being answered ERROR after hresetn.
  gsbf_sync u_acknowledge_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  gsbf_sync u_core_ready_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .async_in (core_ready),
    .sync_out (core_ready_sync)
  );

  // ADDRESS DECODE
  assign selected = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign mapped = (ahb_haddr[15:13] == 3'b000) || ((ahb_haddr[15:6] == 10'h080) && (ahb_haddr[5:2] < REGISTER_WORDS));
  assign refused = (ahb_hsize != 3'b010) || (ahb_haddr[1:0] != 2'b00) || !mapped || !core_ready_sync;

  // TRANSFER STATE
  // A stale acknowledge can still be high after hresetn, so a request is raised only once the
  // synchronized acknowledge is low.
  always_comb begin
    state_next = state;
    request_next = request;
    address_capture = 1'b0;
    data_capture = 1'b0;
    read_capture = 1'b0;
    case (state)
      START: begin
        state_next = IDLE;
      end
      IDLE, ERROR_SECOND: begin
        state_next = IDLE;
        if (selected && refused) begin
          state_next = ERROR_FIRST;
        end else if (selected) begin
          state_next = DATA_PHASE;
          address_capture = 1'b1;
        end
      end
      DATA_PHASE: begin
        data_capture = request_write;
        state_next = HANDSHAKE;
      end
      HANDSHAKE: begin
        if (!core_ready_sync) begin
          state_next = ERROR_FIRST;
          request_next = 1'b0;
        end else if (request && acknowledge_sync) begin
          state_next = IDLE;
          request_next = 1'b0;
          read_capture = !request_write;
        end else if (!request && !acknowledge_sync) begin
          request_next = 1'b1;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_SECOND;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      state <= START;
      request <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
    end else begin
      state <= state_next;
      request <= request_next;
      ahb_hreadyout <= (state_next == IDLE) || (state_next == ERROR_SECOND) || (state_next == START);
      ahb_hresp <= (state_next == ERROR_FIRST) || (state_next == ERROR_SECOND);
      if (read_capture) begin
        ahb_hrdata <= response_data;
      end
    end
  end

  // HELD TRANSFER
  // No reset here: the core may still be copying these when hresetn arrives.
  always_ff @(posedge hclk) begin
    if (address_capture) begin
      request_address <= ahb_haddr[13:2];
      request_write <= ahb_hwrite;
    end
    if (data_capture) begin
      request_data <= ahb_hwdata;
    end
  end

endmodule
