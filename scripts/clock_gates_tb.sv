// ============================================================================
// clock_gates_tb.sv
// Block testbench with edge counts at every clock gate
// ============================================================================

`timescale 1ns/1ps

module clock_gates_tb;

  bdet_tb bench ();

  // Gated edges count in the idle run from the first sample taken, once the
  // start-up writes and resets are over.
  string test_name;
  logic  idle_window = 1'b0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
  end

  always @(posedge bench.sample_clk) begin
    if (test_name == "idle" && bench.smp_valid && bench.smp_ready) idle_window <= 1'b1;
  end

endmodule

module clock_gates_probe (
  input logic clk,
  input logic gclk
);

  longint idle_edges      = 0;
  longint test_clk_edges  = 0;
  longint test_gclk_edges = 0;
  logic   armed           = 1'b0;

  // In test mode the gate must pass every clock edge. An edge counts only
  // when test_mode was high through the low phase before it, which is when
  // the gate's latch takes the test enable.
  always @(negedge clk) begin
    armed <= clock_gates_tb.bench.test_mode;
  end

  always @(posedge clk) begin
    if (armed && clock_gates_tb.bench.test_mode) test_clk_edges <= test_clk_edges + 1;
  end

  always @(posedge gclk) begin
    if (armed && clock_gates_tb.bench.test_mode) test_gclk_edges <= test_gclk_edges + 1;
    if (clock_gates_tb.idle_window) idle_edges <= idle_edges + 1;
  end

  final begin
    $display("CLOCK_GATE %m idle %0d test_mode %0d of %0d", idle_edges, test_gclk_edges, test_clk_edges);
  end

endmodule

bind bdet_clock_gate clock_gates_probe probe (.clk (clk), .gclk (gclk));
