// Reset synchronizer with a test-mode bypass.
module gsbf_reset_sync #(
  parameter bit SYNC_ASSERT = 1'b0               // 1: enter reset on clock edges too
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [1:0] stages;

  // Synchronous entry, with the weight SRAMs' enable and write registers taking the reset
  // synchronously, keeps every weight SRAM pin clean around its clock edge while the reset
  // asserts, so the weight SRAM contents survive the reset.
  if (SYNC_ASSERT) begin : g_sync_assert
    always_ff @(posedge clk) begin
      stages <= {stages[0], rst_in_n};
    end
  end else begin : g_async_assert
    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        stages <= 2'b00;
      end else begin
        stages <= {stages[0], 1'b1};
      end
    end
  end

  // Scan shift must never reset a flop, so test mode takes the pin directly.
  assign rst_out_n = test_mode ? rst_in_n : stages[1];

endmodule
