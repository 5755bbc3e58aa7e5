// ============================================================================
// bdet_pkt_out.sv
// Two-entry skid buffer on the packet port
// ============================================================================

module bdet_pkt_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        closing,
  input  logic        test_en,

  // decoder side
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic        in_first,
  input  logic        in_last,

  // packet port
  output logic        pkt_valid,
  input  logic        pkt_ready,
  output logic [63:0] pkt_data,
  output logic        pkt_first,
  output logic        pkt_last
);

  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_first;
  logic        skid_last;

  logic        in_take;
  logic        out_load;
  logic        out_word;
  logic        skid_load;
  logic        skid_next;

  // in_ready is high only while the skid entry is empty, so a word taken
  // during a stall always has a place.
  assign in_take   = in_valid & in_ready;
  assign out_load  = ~pkt_valid | pkt_ready;
  assign out_word  = skid_valid | in_take;
  assign skid_load = in_take & ~out_load;

  always_comb begin
    skid_next = skid_valid;
    if (skid_load) begin
      skid_next = 1'b1;
    end else if (out_load) begin
      skid_next = 1'b0;
    end
  end

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  // The data registers load only from an offered word or the skid entry.
  // The gate is also open during reset, because simulators apply an
  // asynchronous reset to a flop only on an edge of its reset or its clock.
  logic data_clk;

  bdet_clock_gate u_gate (
    .clk     (clk),
    .en      (~rst_n | closing | in_valid | skid_valid),
    .test_en (test_en),
    .gclk    (data_clk)
  );

  // ==========================================================================
  // Valid flags
  // ==========================================================================

  // closing rises on a core_clk edge before the core enters reset. The port
  // is cleared on a clock edge then, so that the consumer, which the core
  // reset does not reach, never sees an output change through a clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else if (closing) begin
      pkt_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      if (out_load) begin
        pkt_valid <= out_word;
      end
      skid_valid <= skid_next;
      in_ready   <= ~skid_next;
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  // pkt_data holds the last word while pkt_valid is low.
  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_data  <= '0;
      pkt_first <= 1'b0;
      pkt_last  <= 1'b0;
    end else if (closing) begin
      pkt_data  <= '0;
      pkt_first <= 1'b0;
      pkt_last  <= 1'b0;
    end else if (out_load && out_word) begin
      if (skid_valid) begin
        pkt_data  <= skid_data;
        pkt_first <= skid_first;
        pkt_last  <= skid_last;
      end else begin
        pkt_data  <= in_data;
        pkt_first <= in_first;
        pkt_last  <= in_last;
      end
    end
  end

  // ==========================================================================
  // Skid entry
  // ==========================================================================

  // The skid data loads on every accepted word, so that pkt_ready drives the
  // output register's load and skid_valid only.
  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data  <= '0;
      skid_first <= 1'b0;
      skid_last  <= 1'b0;
    end else if (closing) begin
      skid_data  <= '0;
      skid_first <= 1'b0;
      skid_last  <= 1'b0;
    end else if (in_take) begin
      skid_data  <= in_data;
      skid_first <= in_first;
      skid_last  <= in_last;
    end
  end

endmodule
