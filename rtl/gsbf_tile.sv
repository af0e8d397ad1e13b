// Beamforming tile with one quadrant's sample history and its beam units.
module gsbf_tile
  import gsbf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic tile_qx,
  input  logic tile_qy,
  input  logic [BROADCAST_BUS_BITS-1:0] bc_data,
  input  logic fd_valid,
  input  logic [FEED_BITS-1:0] fd_data,
  output logic [PARTIAL_BITS-1:0] ps_data,
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,    // stitched by scan insertion
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  localparam int TAP_BITS = $clog2(HISTORY_DEPTH);

  // INPUT REGISTERS
  logic [BEAM_UNITS-1:0][BROADCAST_BITS-1:0] broadcast;
  logic feed_valid;
  logic [TILE_ELEMENTS-1:0][ELEMENT_BITS-1:0] feed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      broadcast <= '0;
      feed_valid <= 1'b0;
      feed <= '0;
    end else begin
      broadcast <= bc_data;
      feed_valid <= fd_valid;
      feed <= fd_data;
    end
  end

  // HISTORY
  logic [BEAM_UNITS-1:0][TILE_ELEMENTS-1:0][TAP_BITS-1:0] tap;
  logic [BEAM_UNITS-1:0][TILE_ELEMENTS-1:0][ELEMENT_BITS-1:0] sample;

  gsbf_history u_history (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_valid (feed_valid),
    .write_data  (feed),
    .read_tap    (tap),
    .read_data   (sample)
  );

  // BEAM UNITS
  for (genvar unit = 0; unit < BEAM_UNITS; unit++) begin : g_unit
    gsbf_beam_unit u_beam_unit (
      .clk       (clk),
      .rst_n     (rst_n),
      .tile_qx   (tile_qx),
      .tile_qy   (tile_qy),
      .broadcast (broadcast[unit]),
      .tap       (tap[unit]),
      .sample    (sample[unit]),
      .partial_i (ps_data[2*TILE_SUM_BITS*unit +: TILE_SUM_BITS]),
      .partial_q (ps_data[2*TILE_SUM_BITS*unit + TILE_SUM_BITS +: TILE_SUM_BITS])
    );
  end

  // SCAN
  assign scan_out = '0;

endmodule
