// ============================================================================
// bdet.sv
// Burst detector top level
// ============================================================================

module bdet
  import bdet_pkg::*;
#(
  parameter int LANES = 8
) (
  // clocks and resets
  input  logic        core_clk,
  input  logic        axi_clk,
  input  logic        sample_clk,
  input  logic        core_rst_n,
  input  logic        axi_rst_n,
  input  logic        sample_rst_n,

  // samples
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [7:0]  smp_i,
  input  logic [7:0]  smp_q,
  input  logic [3:0]  smp_chan,
  input  logic        smp_slot_start,

  // packets
  output logic        pkt_valid,
  input  logic        pkt_ready,
  output logic [63:0] pkt_data,
  output logic        pkt_first,
  output logic        pkt_last,

  // AXI4-Lite
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ==========================================================================
  // Test controls and resets
  // ==========================================================================

  logic test_en;
  logic core_rst_sync_n;
  logic core_rst_early_n;
  logic axi_rst_sync_n;

  assign test_en  = scan_en | test_mode;

  // scan chains are stitched in the layout
  assign scan_out = 8'h00;

  // The core enters reset five core cycles after the AXI slave stops raising
  // its ready outputs (rst_early_n), so that a transfer readied before then,
  // and its read of a core register, end a full cycle before the edge that
  // launches the core's clears.
  bdet_reset_sync #(.ASYNC_ASSERT(1'b0), .STAGES(7)) u_core_reset (
    .clk         (core_clk),
    .rst_in_n    (core_rst_n),
    .test_mode   (test_mode),
    .rst_out_n   (core_rst_sync_n),
    .rst_early_n (core_rst_early_n)
  );

  bdet_reset_sync #(.ASYNC_ASSERT(1'b0)) u_axi_reset (
    .clk         (axi_clk),
    .rst_in_n    (axi_rst_n),
    .test_mode   (test_mode),
    .rst_out_n   (axi_rst_sync_n),
    .rst_early_n ()
  );

  // ==========================================================================
  // Internal nets
  // ==========================================================================

  // sample FIFO to slot writer
  logic        fifo_valid;
  logic        fifo_ready;
  logic [20:0] fifo_data;
  logic        sample_in_reset;

  // slot writer to slot buffer and candidate table
  logic        wr_req;
  logic [3:0]  wr_chan;
  logic        wr_half;
  logic [7:0]  wr_index;
  logic [15:0] wr_sample;
  logic        wr_ack;
  logic        close_req;
  logic [3:0]  close_chan;
  logic        close_half;
  logic        close_empty;
  logic        close_done;
  logic [31:0] slot_errors;

  // slot buffer reads
  logic [1:0]  frame_phase;
  logic        lane_rd_en;
  logic [3:0]  lane_rd_chan;
  logic        lane_rd_half;
  logic [5:0]  lane_rd_word;
  logic [63:0] lane_rd_data;
  logic        dm_rd_en;
  logic [3:0]  dm_rd_chan;
  logic        dm_rd_half;
  logic [5:0]  dm_rd_word;
  logic [63:0] dm_rd_data;

  // AXI commands and status
  logic        cmd_toggle;
  logic [4:0]  cmd_index;
  logic [31:0] cmd_select;
  logic [4:0]  cmd_queue_index;
  logic        cmd_enable;
  logic [15:0] cmd_seed;
  logic [7:0]  cmd_offset;
  logic [23:0] cmd_freq;
  logic [15:0] cmd_rate;
  logic        cmd_ack_toggle;
  logic        cand_command;
  logic        core_in_reset;
  logic        core_reset_pending;
  logic [15:0] margin;
  logic [4:0]  status_index;
  logic        status_active;
  logic [1:0]  status_frag;
  logic        status_parity;
  logic [5:0]  status_best_hyp;
  logic [15:0] status_best_metric;

  // candidate writes
  logic        cand_write;
  logic [4:0]  cand_write_index;

  // candidate configuration reads
  logic [4:0]  cfg_lane_index;
  logic [7:0]  cfg_lane_offset;
  logic [23:0] cfg_lane_freq;
  logic [15:0] cfg_lane_rate;
  logic [4:0]  cfg_dm_index;
  logic [7:0]  cfg_dm_offset;
  logic [23:0] cfg_dm_freq;
  logic [15:0] cfg_dm_rate;

  // claim queue
  logic        push_valid;
  claim_t      push_claim;
  logic [6:0]  queue_room;
  logic [31:0] half_busy;
  logic [15:0] carry_busy;
  logic        test_valid;
  logic [5:0]  test_index;
  claim_t      test_claim;
  logic        test_stale;
  logic        test_take;
  logic        tested_valid;
  logic [5:0]  tested_index;
  logic [5:0]  tested_hyp;
  logic [5:0]  dm_scan_index;
  logic [63:0] dm_scan_one_hot;
  entry_t      dm_scan_entry;
  logic        dm_done_valid;
  logic [5:0]  dm_done_index;
  logic        dm_carry_done;
  logic [3:0]  dm_carry_done_chan;

  // combiner to decoder
  logic [4:0]  er_rd_cand;
  logic        er_rd_parity;
  logic [3:0]  er_rd_flags;
  logic        er_clear;
  logic [4:0]  er_clear_cand;
  logic        er_clear_parity;
  logic [7:0]  done_seq;
  logic        done_seq_valid;
  logic        done_seq_new;

  // demodulator to decoder
  logic        dec_req_valid;
  logic        dec_req_ready;
  logic [4:0]  dec_req_cand;
  logic        dec_req_parity;
  logic [7:0]  dec_req_seq;
  logic [5:0]  dec_req_hyp;
  logic        dec_busy;
  logic [4:0]  dec_cand;
  logic        dec_release;
  logic [4:0]  dec_release_cand;
  logic        frag_wr_en;
  logic        frag_wr_sel;
  logic [8:0]  frag_wr_addr;
  logic [63:0] frag_wr_data;
  logic [7:0]  frag_wr_be;

  // decoder to packet output
  logic        out_valid;
  logic        out_ready;
  logic [63:0] out_data;
  logic        out_first;
  logic        out_last;

  // counters
  logic [31:0] tests_done;
  logic [31:0] lane_busy_cycles;
  logic [31:0] claims_stale;
  logic [31:0] claims_queued;
  logic [31:0] slots_collided;
  logic [31:0] slot_time;
  logic [31:0] packets_sent;
  logic [31:0] packets_erased;
  logic [31:0] packets_crc_failed;
  logic [31:0] packets_rebuilt;

  assign core_in_reset      = ~core_rst_sync_n;
  assign core_reset_pending = ~core_rst_early_n;

  // ==========================================================================
  // Sample path
  // ==========================================================================

  bdet_sample_fifo u_sample_fifo (
    .sample_clk      (sample_clk),
    .sample_rst_n    (sample_rst_n),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_sync_n),
    .test_mode       (test_mode),
    .test_en         (test_en),
    .smp_valid       (smp_valid),
    .smp_ready       (smp_ready),
    .smp_i           (smp_i),
    .smp_q           (smp_q),
    .smp_chan        (smp_chan),
    .smp_slot_start  (smp_slot_start),
    .rd_valid        (fifo_valid),
    .rd_ready        (fifo_ready),
    .rd_data         (fifo_data),
    .sample_in_reset (sample_in_reset)
  );

  bdet_slot_writer u_slot_writer (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .test_en     (test_en),
    .in_valid    (fifo_valid),
    .in_ready    (fifo_ready),
    .in_data     (fifo_data),
    .wr_req      (wr_req),
    .wr_chan     (wr_chan),
    .wr_half     (wr_half),
    .wr_index    (wr_index),
    .wr_sample   (wr_sample),
    .wr_ack      (wr_ack),
    .half_busy   (half_busy),
    .carry_busy  (carry_busy),
    .close_req   (close_req),
    .close_chan  (close_chan),
    .close_half  (close_half),
    .close_empty (close_empty),
    .close_done  (close_done),
    .slot_errors (slot_errors)
  );

  bdet_slot_buffer u_slot_buffer (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .test_en      (test_en),
    .frame_phase  (frame_phase),
    .wr_req       (wr_req),
    .wr_chan      (wr_chan),
    .wr_half      (wr_half),
    .wr_index     (wr_index),
    .wr_sample    (wr_sample),
    .wr_ack       (wr_ack),
    .lane_rd_en   (lane_rd_en),
    .lane_rd_chan (lane_rd_chan),
    .lane_rd_half (lane_rd_half),
    .lane_rd_word (lane_rd_word),
    .lane_rd_data (lane_rd_data),
    .dm_rd_en     (dm_rd_en),
    .dm_rd_chan   (dm_rd_chan),
    .dm_rd_half   (dm_rd_half),
    .dm_rd_word   (dm_rd_word),
    .dm_rd_data   (dm_rd_data)
  );

  // ==========================================================================
  // Candidates and claims
  // ==========================================================================

  bdet_cand_table u_cand_table (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .test_en          (test_en),
    .cmd_toggle       (cmd_toggle),
    .cmd_index        (cmd_index),
    .cmd_select       (cmd_select),
    .cmd_enable       (cmd_enable),
    .cmd_seed         (cmd_seed),
    .cmd_offset       (cmd_offset),
    .cmd_freq         (cmd_freq),
    .cmd_rate         (cmd_rate),
    .axi_rst_n        (axi_rst_sync_n),
    .cmd_ack_toggle   (cmd_ack_toggle),
    .cand_write       (cand_write),
    .cand_write_index (cand_write_index),
    .cand_command     (cand_command),
    .close_req        (close_req),
    .close_chan       (close_chan),
    .close_half       (close_half),
    .close_empty      (close_empty),
    .close_done       (close_done),
    .queue_room       (queue_room),
    .push_valid       (push_valid),
    .push_claim       (push_claim),
    .cfg_a_index      (cfg_lane_index),
    .cfg_a_offset     (cfg_lane_offset),
    .cfg_a_freq       (cfg_lane_freq),
    .cfg_a_rate       (cfg_lane_rate),
    .cfg_b_index      (cfg_dm_index),
    .cfg_b_offset     (cfg_dm_offset),
    .cfg_b_freq       (cfg_dm_freq),
    .cfg_b_rate       (cfg_dm_rate),
    .status_index     (status_index),
    .status_active    (status_active),
    .status_frag      (status_frag),
    .status_parity    (status_parity),
    .claims_queued    (claims_queued),
    .slots_collided   (slots_collided),
    .slot_time        (slot_time)
  );

  bdet_claim_queue u_claim_queue (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .test_en          (test_en),
    .push_valid       (push_valid),
    .push_claim       (push_claim),
    .room             (queue_room),
    .half_busy        (half_busy),
    .carry_busy       (carry_busy),
    .cand_write       (cand_write),
    .cand_write_index (cmd_queue_index),
    .test_valid       (test_valid),
    .test_index       (test_index),
    .test_claim       (test_claim),
    .test_stale       (test_stale),
    .test_take        (test_take),
    .tested_valid     (tested_valid),
    .tested_index     (tested_index),
    .tested_hyp       (tested_hyp),
    .scan_index       (dm_scan_index),
    .scan_one_hot     (dm_scan_one_hot),
    .scan_entry       (dm_scan_entry),
    .done_valid       (dm_done_valid),
    .done_index       (dm_done_index),
    .carry_done       (dm_carry_done),
    .carry_done_chan  (dm_carry_done_chan)
  );

  // ==========================================================================
  // Fragment tests
  // ==========================================================================

  bdet_lane_array #(.LANES(LANES)) u_lane_array (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .test_en            (test_en),
    .margin             (margin),
    .cand_write         (cand_write),
    .cand_write_index   (cand_write_index),
    .test_valid         (test_valid),
    .test_index         (test_index),
    .test_claim         (test_claim),
    .test_stale         (test_stale),
    .test_take          (test_take),
    .cfg_index          (cfg_lane_index),
    .cfg_offset         (cfg_lane_offset),
    .cfg_freq           (cfg_lane_freq),
    .cfg_rate           (cfg_lane_rate),
    .frame_phase        (frame_phase),
    .rd_en              (lane_rd_en),
    .rd_chan            (lane_rd_chan),
    .rd_half            (lane_rd_half),
    .rd_word            (lane_rd_word),
    .rd_data            (lane_rd_data),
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
    .lane_busy_cycles   (lane_busy_cycles),
    .claims_stale       (claims_stale)
  );

  // ==========================================================================
  // Demodulation, decoding and packet output
  // ==========================================================================

  bdet_demod u_demod (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .test_en          (test_en),
    .cand_write       (cand_write),
    .cand_write_index (cand_write_index),
    .scan_index       (dm_scan_index),
    .scan_one_hot     (dm_scan_one_hot),
    .scan_entry       (dm_scan_entry),
    .done_valid       (dm_done_valid),
    .done_index       (dm_done_index),
    .carry_done       (dm_carry_done),
    .carry_done_chan  (dm_carry_done_chan),
    .cfg_index        (cfg_dm_index),
    .cfg_offset       (cfg_dm_offset),
    .cfg_freq         (cfg_dm_freq),
    .cfg_rate         (cfg_dm_rate),
    .frame_phase      (frame_phase),
    .rd_en            (dm_rd_en),
    .rd_chan          (dm_rd_chan),
    .rd_half          (dm_rd_half),
    .rd_word          (dm_rd_word),
    .rd_data          (dm_rd_data),
    .frag_wr_en       (frag_wr_en),
    .frag_wr_sel      (frag_wr_sel),
    .frag_wr_addr     (frag_wr_addr),
    .frag_wr_data     (frag_wr_data),
    .frag_wr_be       (frag_wr_be),
    .dec_req_valid    (dec_req_valid),
    .dec_req_ready    (dec_req_ready),
    .dec_req_cand     (dec_req_cand),
    .dec_req_parity   (dec_req_parity),
    .dec_req_seq      (dec_req_seq),
    .dec_req_hyp      (dec_req_hyp),
    .dec_busy         (dec_busy),
    .dec_cand         (dec_cand),
    .dec_release      (dec_release),
    .dec_release_cand (dec_release_cand)
  );

  bdet_erasure_dec u_erasure_dec (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .test_en            (test_en),
    .cand_write         (cand_write),
    .cand_write_index   (cand_write_index),
    .cand_command       (cand_command),
    .req_valid          (dec_req_valid),
    .req_ready          (dec_req_ready),
    .req_cand           (dec_req_cand),
    .req_parity         (dec_req_parity),
    .req_seq            (dec_req_seq),
    .req_hyp            (dec_req_hyp),
    .busy               (dec_busy),
    .busy_cand          (dec_cand),
    .release_valid      (dec_release),
    .release_cand       (dec_release_cand),
    .done_seq           (done_seq),
    .done_seq_valid     (done_seq_valid),
    .done_seq_new       (done_seq_new),
    .er_rd_cand         (er_rd_cand),
    .er_rd_parity       (er_rd_parity),
    .er_rd_flags        (er_rd_flags),
    .er_clear           (er_clear),
    .er_clear_cand      (er_clear_cand),
    .er_clear_parity    (er_clear_parity),
    .frag_wr_en         (frag_wr_en),
    .frag_wr_sel        (frag_wr_sel),
    .frag_wr_addr       (frag_wr_addr),
    .frag_wr_data       (frag_wr_data),
    .frag_wr_be         (frag_wr_be),
    .out_valid          (out_valid),
    .out_ready          (out_ready),
    .out_data           (out_data),
    .out_first          (out_first),
    .out_last           (out_last),
    .packets_sent       (packets_sent),
    .packets_erased     (packets_erased),
    .packets_crc_failed (packets_crc_failed),
    .packets_rebuilt    (packets_rebuilt)
  );

  bdet_pkt_out u_pkt_out (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .closing   (core_reset_pending),
    .test_en   (test_en),
    .in_valid  (out_valid),
    .in_ready  (out_ready),
    .in_data   (out_data),
    .in_first  (out_first),
    .in_last   (out_last),
    .pkt_valid (pkt_valid),
    .pkt_ready (pkt_ready),
    .pkt_data  (pkt_data),
    .pkt_first (pkt_first),
    .pkt_last  (pkt_last)
  );

  // ==========================================================================
  // Configuration and status
  // ==========================================================================

  bdet_axi_regs u_axi_regs (
    .axi_clk            (axi_clk),
    .axi_rst_n          (axi_rst_sync_n),
    .test_en            (test_en),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .core_in_reset      (core_in_reset),
    .core_reset_pending (core_reset_pending),
    .sample_in_reset    (sample_in_reset),
    .margin             (margin),
    .cmd_toggle         (cmd_toggle),
    .cmd_index          (cmd_index),
    .cmd_select         (cmd_select),
    .cmd_queue_index    (cmd_queue_index),
    .cmd_enable         (cmd_enable),
    .cmd_seed           (cmd_seed),
    .cmd_offset         (cmd_offset),
    .cmd_freq           (cmd_freq),
    .cmd_rate           (cmd_rate),
    .cmd_ack_toggle     (cmd_ack_toggle),
    .status_index       (status_index),
    .status_active      (status_active),
    .status_frag        (status_frag),
    .status_parity      (status_parity),
    .status_best_hyp    (status_best_hyp),
    .status_best_metric (status_best_metric),
    .tests_done         (tests_done),
    .lane_busy_cycles   (lane_busy_cycles),
    .packets_sent       (packets_sent),
    .packets_erased     (packets_erased),
    .packets_crc_failed (packets_crc_failed),
    .claims_stale       (claims_stale),
    .claims_queued      (claims_queued),
    .slots_collided     (slots_collided),
    .slot_time          (slot_time),
    .slot_errors        (slot_errors),
    .packets_rebuilt    (packets_rebuilt)
  );

endmodule
