// ============================================================================
// bdet_lane_array.sv
// Lane sequencer, derotation lanes and combiner
// ============================================================================

module bdet_lane_array
  import bdet_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic [15:0] margin,

  // candidate writes
  input  logic        cand_write,
  input  logic [4:0]  cand_write_index,

  // claim queue
  input  logic        test_valid,
  input  logic [5:0]  test_index,
  input  claim_t      test_claim,
  input  logic        test_stale,
  output logic        test_take,
  output logic        tested_valid,
  output logic [5:0]  tested_index,
  output logic [5:0]  tested_hyp,

  // candidate configuration
  output logic [4:0]  cfg_index,
  input  logic [7:0]  cfg_offset,
  input  logic [23:0] cfg_freq,
  input  logic [15:0] cfg_rate,

  // slot reads
  input  logic [1:0]  frame_phase,
  output logic        rd_en,
  output logic [3:0]  rd_chan,
  output logic        rd_half,
  output logic [5:0]  rd_word,
  input  logic [63:0] rd_data,

  // erasure flags and completed slots
  input  logic [4:0]  er_rd_cand,
  input  logic        er_rd_parity,
  output logic [3:0]  er_rd_flags,
  input  logic        er_clear,
  input  logic [4:0]  er_clear_cand,
  input  logic        er_clear_parity,
  output logic [7:0]  done_seq,
  output logic        done_seq_valid,
  output logic        done_seq_new,

  // status and counters
  input  logic [4:0]  status_index,
  output logic [5:0]  status_best_hyp,
  output logic [15:0] status_best_metric,
  output logic [31:0] tests_done,
  output logic [31:0] lane_busy_cycles,
  output logic [31:0] claims_stale
);

  // ==========================================================================
  // Internal nets
  // ==========================================================================

  // broadcast
  logic        lane_en;
  logic [15:0] bc_sample;
  logic        bc_first;
  logic        bc_last;
  logic        bc_in_part_next;
  logic        bc_pilot;
  logic        bc_pilot_i;
  logic        bc_pilot_q;
  logic        bc_load_next;
  logic        chain_shift;

  // start state chain, entering at the highest lane
  logic [65:0] chain [LANES+1];

  // lane results
  logic [LANES-1:0]    result_valid;
  logic [LANES*13-1:0] result_metric;

  // sequencer to combiner
  logic        pass_open;
  logic        pass_close;
  logic [2:0]  pass_number;
  logic        stale_valid;
  logic [5:0]  claim_index;
  logic [4:0]  claim_cand;
  logic [1:0]  claim_frag;
  logic        claim_parity;
  logic        claim_part;
  logic        claim_collided;
  logic        claim_last;
  logic [7:0]  claim_seq;
  logic        claim_written;
  logic        claim_short;
  logic        claim_single;
  logic        comb_idle;

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  bdet_lane_seq #(.LANES(LANES)) u_lane_seq (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_en          (test_en),
    .cand_write       (cand_write),
    .cand_write_index (cand_write_index),
    .test_valid       (test_valid),
    .test_index       (test_index),
    .test_claim       (test_claim),
    .test_stale       (test_stale),
    .test_take        (test_take),
    .cfg_index        (cfg_index),
    .cfg_offset       (cfg_offset),
    .cfg_freq         (cfg_freq),
    .cfg_rate         (cfg_rate),
    .frame_phase      (frame_phase),
    .rd_en            (rd_en),
    .rd_chan          (rd_chan),
    .rd_half          (rd_half),
    .rd_word          (rd_word),
    .rd_data          (rd_data),
    .lane_en          (lane_en),
    .bc_sample        (bc_sample),
    .bc_first         (bc_first),
    .bc_last          (bc_last),
    .bc_in_part_next  (bc_in_part_next),
    .bc_pilot         (bc_pilot),
    .bc_pilot_i       (bc_pilot_i),
    .bc_pilot_q       (bc_pilot_q),
    .bc_load_next     (bc_load_next),
    .chain_shift      (chain_shift),
    .chain_data       (chain[LANES]),
    .pass_open        (pass_open),
    .pass_close       (pass_close),
    .pass_number      (pass_number),
    .stale_valid      (stale_valid),
    .claim_index      (claim_index),
    .claim_cand       (claim_cand),
    .claim_frag       (claim_frag),
    .claim_parity     (claim_parity),
    .claim_part       (claim_part),
    .claim_collided   (claim_collided),
    .claim_last       (claim_last),
    .claim_seq        (claim_seq),
    .claim_written    (claim_written),
    .claim_short      (claim_short),
    .claim_single     (claim_single),
    .comb_idle        (comb_idle),
    .lane_busy_cycles (lane_busy_cycles)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  for (genvar k = 0; k < LANES; k++) begin : u_lane
    bdet_lane u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .test_en         (test_en),
      .en              (lane_en),
      .bc_sample       (bc_sample),
      .bc_first        (bc_first),
      .bc_last         (bc_last),
      .bc_in_part_next (bc_in_part_next),
      .bc_pilot        (bc_pilot),
      .bc_pilot_i      (bc_pilot_i),
      .bc_pilot_q      (bc_pilot_q),
      .bc_load_next    (bc_load_next),
      .chain_shift     (chain_shift),
      .chain_in        (chain[k+1]),
      .chain_out       (chain[k]),
      .result_valid    (result_valid[k]),
      .result_metric   (result_metric[13*k +: 13])
    );
  end

  // ==========================================================================
  // Combiner
  // ==========================================================================

  bdet_combiner #(.LANES(LANES)) u_combiner (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_en            (test_en),
    .margin             (margin),
    .cand_write         (cand_write),
    .cand_write_index   (cand_write_index),
    .pass_open          (pass_open),
    .pass_close         (pass_close),
    .pass_number        (pass_number),
    .stale_valid        (stale_valid),
    .claim_index        (claim_index),
    .claim_cand         (claim_cand),
    .claim_frag         (claim_frag),
    .claim_parity       (claim_parity),
    .claim_part         (claim_part),
    .claim_collided     (claim_collided),
    .claim_last         (claim_last),
    .claim_seq          (claim_seq),
    .claim_written      (claim_written),
    .claim_short        (claim_short),
    .claim_single       (claim_single),
    .comb_idle          (comb_idle),
    .result_valid       (result_valid),
    .result_metric      (result_metric),
    .tested_valid       (tested_valid),
    .tested_index       (tested_index),
    .tested_hyp         (tested_hyp),
    .er_rd_cand         (er_rd_cand),
    .er_rd_parity       (er_rd_parity),
    .er_rd_flags        (er_rd_flags),
    .er_clear           (er_clear),
    .er_clear_cand      (er_clear_cand),
    .er_clear_parity    (er_clear_parity),
    .done_seq           (done_seq),
    .done_seq_valid     (done_seq_valid),
    .done_seq_new       (done_seq_new),
    .status_index       (status_index),
    .status_best_hyp    (status_best_hyp),
    .status_best_metric (status_best_metric),
    .tests_done         (tests_done),
    .claims_stale       (claims_stale)
  );

endmodule
