// Eight-deep sample history of the tile's elements, with one registered read port per beam unit.
module gsbf_history
  import gsbf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic write_valid,
  input  logic [TILE_ELEMENTS-1:0][ELEMENT_BITS-1:0] write_data,
  input  logic [BEAM_UNITS-1:0][TILE_ELEMENTS-1:0][$clog2(HISTORY_DEPTH)-1:0] read_tap,
  output logic [BEAM_UNITS-1:0][TILE_ELEMENTS-1:0][ELEMENT_BITS-1:0] read_data
);

  logic write_clk;
  logic [TILE_ELEMENTS-1:0][HISTORY_DEPTH-1:0][ELEMENT_BITS-1:0] samples;  // [element][tap]

  // WRITE PORT
  // The gate is open during reset, so that the history is cleared on a clock edge even where
  // the reset was low from power-up and never fell.
  gsbf_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // A write ages every element by one sample and puts the new one at tap 0.
  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      samples <= '0;
    end else begin
      for (int element = 0; element < TILE_ELEMENTS; element++) begin
        samples[element] <= {samples[element][HISTORY_DEPTH-2:0], write_data[element]};
      end
    end
  end

  // READ PORTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      for (int port = 0; port < BEAM_UNITS; port++) begin
        for (int element = 0; element < TILE_ELEMENTS; element++) begin
          read_data[port][element] <= samples[element][read_tap[port][element]];
        end
      end
    end
  end

endmodule
