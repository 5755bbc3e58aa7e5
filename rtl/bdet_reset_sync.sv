// ============================================================================
// bdet_reset_sync.sv
// Reset synchronizer with early flag and test bypass
// ============================================================================

module bdet_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b0,
  parameter int STAGES       = 2
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n,
  output logic rst_early_n
);

  logic              first_stage;
  logic [STAGES-2:0] later_stages;

  if (ASYNC_ASSERT) begin : g_async_assert

    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        first_stage  <= 1'b0;
        later_stages <= '0;
      end else begin
        first_stage  <= 1'b1;
        later_stages <= (STAGES-1)'({later_stages, first_stage});
      end
    end

  end else begin : g_sync_assert

    // Assertion is taken on a clock edge as well, so the stages reach a
    // neighbour domain on timed paths. Timing analysis does not follow the
    // clears that the last stage drives, so a neighbour reads a stage as data
    // and stops reading this domain's cleared registers before the clears
    // can arrive.
    always_ff @(posedge clk) begin
      first_stage  <= rst_in_n;
      later_stages <= (STAGES-1)'({later_stages, first_stage});
    end

  end

  // tester drives the reset in shift mode
  assign rst_out_n = test_mode ? rst_in_n : later_stages[STAGES-2];

  // Low from the second stage on until the last stage is released. The first
  // stage stays out, because it may go metastable.
  assign rst_early_n = test_mode ? rst_in_n : &later_stages;

endmodule
