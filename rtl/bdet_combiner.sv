// ============================================================================
// bdet_combiner.sv
// Metric store, running best and collision erasure
// ============================================================================

module bdet_combiner
  import bdet_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_en,
  input  logic [15:0]          margin,

  // candidate writes
  input  logic                 cand_write,
  input  logic [4:0]           cand_write_index,

  // passes and stale claims from the sequencer
  input  logic                 pass_open,
  input  logic                 pass_close,
  input  logic [2:0]           pass_number,
  input  logic                 stale_valid,
  input  logic [5:0]           claim_index,
  input  logic [4:0]           claim_cand,
  input  logic [1:0]           claim_frag,
  input  logic                 claim_parity,
  input  logic                 claim_part,
  input  logic                 claim_collided,
  input  logic                 claim_last,
  input  logic [7:0]           claim_seq,
  input  logic                 claim_written,
  input  logic                 claim_short,
  input  logic                 claim_single,
  output logic                 comb_idle,

  // lane results
  input  logic [LANES-1:0]     result_valid,
  input  logic [LANES*13-1:0]  result_metric,

  // claim queue
  output logic                 tested_valid,
  output logic [5:0]           tested_index,
  output logic [5:0]           tested_hyp,

  // erasure flags
  input  logic [4:0]           er_rd_cand,
  input  logic                 er_rd_parity,
  output logic [3:0]           er_rd_flags,
  input  logic                 er_clear,
  input  logic [4:0]           er_clear_cand,
  input  logic                 er_clear_parity,
  output logic [7:0]           done_seq,
  output logic                 done_seq_valid,
  output logic                 done_seq_new,

  // status
  input  logic [4:0]           status_index,
  output logic [5:0]           status_best_hyp,
  output logic [15:0]          status_best_metric,
  output logic [31:0]          tests_done,
  output logic [31:0]          claims_stale
);

  localparam logic [6:0] LANE_COUNT = 7'(LANES);
  localparam int         GROUPS     = (LANES + 3) / 4;

  // ==========================================================================
  // Control state, on the free-running clock
  // ==========================================================================

  logic       read_open;
  logic       read_busy;
  logic       read_done;
  logic [3:0] read_word;
  logic       read_pending_1;
  logic       read_pending_2;
  logic [3:0] read_word_1;
  logic [3:0] read_word_2;
  logic       combine_open;
  logic       combine_wait;
  logic       stage_max;
  logic       stage_update;
  logic       write_busy;
  logic [3:0] write_word;
  logic       end_valid;
  logic       finish_valid;

  logic       read_start;
  logic       read_issue;
  logic       result_in;
  logic       combine_done;

  // pass held for its reads, and pass waiting for its lane results
  logic [5:0] read_index;
  logic [4:0] read_cand;
  logic [1:0] read_frag;
  logic       read_parity;
  logic       read_part;
  logic       read_collided;
  logic       read_slot_last;
  logic [7:0] read_seq;
  logic       read_written;
  logic       read_short;
  logic       read_single;
  logic [5:0] read_base;
  logic       read_first;
  logic       read_last;
  logic [5:0] combine_index;
  logic [4:0] combine_cand;
  logic [1:0] combine_frag;
  logic       combine_parity;
  logic       combine_part;
  logic       combine_collided;
  logic       combine_slot_last;
  logic [7:0] combine_seq;
  logic       combine_written;
  logic [5:0] combine_base;
  logic       combine_first;
  logic       combine_last;
  logic       combine_reset;
  logic       combine_hold;

  // claim at its end
  logic [4:0] end_cand;
  logic       end_parity;
  logic [1:0] end_frag;
  logic       end_collided;
  logic       end_last;
  logic [7:0] end_seq;
  logic       end_stale;
  logic       end_written;

  logic [3:0] read_first_word;
  logic [3:0] read_last_word;
  logic [3:0] combine_first_word;
  logic [3:0] combine_last_word;

  // last COMB word of a pass, from its first hypothesis
  function automatic logic [3:0] last_word(input logic [5:0] base);
    logic [6:0] top;
    top = {1'b0, base} + LANE_COUNT - 7'd1;
    if (top > 7'd63) begin
      top = 7'd63;
    end
    return top[5:2];
  endfunction

  assign read_first_word = read_base[5:2];
  assign read_last_word  = last_word(read_base);
  assign combine_first_word = combine_base[5:2];
  assign combine_last_word  = last_word(combine_base);

  // reads wait until the previous pass has written its words back
  assign read_start   = read_open & ~read_busy & ~read_done & ~combine_open;
  assign read_issue   = read_busy;
  assign result_in    = combine_open & combine_wait & result_valid[0];
  assign combine_done = combine_open & ~combine_wait & ~stage_max & ~stage_update & ~write_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_open      <= 1'b0;
      read_busy      <= 1'b0;
      read_done      <= 1'b0;
      read_word      <= '0;
      read_pending_1 <= 1'b0;
      read_pending_2 <= 1'b0;
      read_word_1    <= '0;
      read_word_2    <= '0;
      combine_open   <= 1'b0;
      combine_wait   <= 1'b0;
      stage_max      <= 1'b0;
      stage_update   <= 1'b0;
      write_busy     <= 1'b0;
      write_word     <= '0;
      end_valid      <= 1'b0;
      finish_valid   <= 1'b0;
    end else begin

      // pass reads
      if (pass_open) begin
        read_open <= 1'b1;
        read_done <= 1'b0;
      end else if (pass_close) begin
        read_open <= 1'b0;
      end

      if (read_start) begin
        read_busy <= 1'b1;
        read_word <= read_first_word;
      end else if (read_busy) begin
        read_word <= read_word + 4'd1;
        if (read_word == read_last_word) begin
          read_busy <= 1'b0;
          read_done <= 1'b1;
          read_word <= '0;
        end
      end

      read_pending_1 <= read_issue;
      read_word_1    <= read_word;
      read_pending_2 <= read_pending_1;
      read_word_2    <= read_word_1;

      // combining
      if (pass_close) begin
        combine_open <= 1'b1;
        combine_wait <= 1'b1;
      end else if (combine_done) begin
        combine_open <= 1'b0;
      end

      if (result_in) begin
        combine_wait <= 1'b0;
      end

      stage_max    <= result_in;
      stage_update <= stage_max;

      if (result_in) begin
        write_busy <= 1'b1;
        write_word <= combine_first_word;
      end else if (write_busy) begin
        write_word <= write_word + 4'd1;
        if (write_word == combine_last_word) begin
          write_busy <= 1'b0;
        end
      end

      end_valid    <= (stage_update & combine_last) | stale_valid;
      finish_valid <= end_valid & end_last;
    end
  end

  logic erase_pending;

  assign comb_idle = ~read_open & ~read_busy & ~read_pending_1 & ~read_pending_2 &
                     ~combine_open & ~end_valid & ~finish_valid & ~erase_pending;

  // ==========================================================================
  // Gated clock and COMB memory
  // ==========================================================================

  logic comb_en;
  logic gclk;

  assign comb_en = pass_open | pass_close | stale_valid | read_busy | read_pending_1 |
                   read_pending_2 | combine_open | end_valid | finish_valid | cand_write | er_clear |
                   erase_pending;

  bdet_clock_gate u_gate (
    .clk     (clk),
    .en      (comb_en),
    .test_en (test_en),
    .gclk    (gclk)
  );

  logic        mem_en;
  logic        mem_we;
  logic [8:0]  mem_addr;
  logic [63:0] mem_wdata;
  logic [7:0]  mem_be;
  logic [63:0] mem_rdata;

  assign mem_en   = read_issue | write_busy;
  assign mem_we   = write_busy;
  assign mem_addr = write_busy ? {combine_cand, write_word} : {read_cand, read_word};

  bdet_sram_512x64 u_comb (
    .clk   (gclk),
    .en    (mem_en),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem_wdata),
    .be    (mem_be),
    .rdata (mem_rdata)
  );

  // ==========================================================================
  // Running best restart
  // ==========================================================================

  // A part 0 of fewer than three pilots (o >= 224) cannot choose a
  // hypothesis, so its packet may restart the running best at part 1 of
  // fragment 0 instead (best_held until then). The tests in between leave
  // the best alone and take it. Without a best of its own (best_own low)
  // the burst's held parts are deferred and never demodulated at it.
  logic [CANDIDATES-1:0] best_held;
  logic [CANDIDATES-1:0] best_own;
  logic                  start_restart;
  logic                  start_part1;
  logic                  start_late;
  logic                  start_reset;
  logic                  start_hold;
  logic                  start_written;
  logic                  start_go;
  logic                  own_go;

  assign start_restart = ~read_part & (read_frag == 2'd0);
  assign start_part1   = read_part & (read_frag == 2'd0);
  assign start_late    = read_short & (read_single | best_own[read_cand]);
  assign start_reset   = start_restart ? ~start_late : (start_part1 & best_held[read_cand]);
  assign start_hold    = start_restart ? start_late : (~start_part1 & best_held[read_cand]);
  assign start_written = read_written | (cand_write & (cand_write_index == read_cand));
  assign start_go      = pass_close & read_first & ~start_written & (start_restart | start_part1);
  assign own_go        = stage_update & combine_last & ~combine_hold & ~combine_written &
                         ~(cand_write & (cand_write_index == combine_cand));

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      best_held <= '0;
      best_own  <= '0;
    end else begin
      for (int c = 0; c < CANDIDATES; c++) begin
        if (cand_write && cand_write_index == 5'(c)) begin
          best_held[c] <= 1'b0;
          best_own[c]  <= 1'b0;
        end else begin
          if (start_go && read_cand == 5'(c)) begin
            best_held[c] <= start_restart & start_late;
          end
          if (own_go && combine_cand == 5'(c)) begin
            best_own[c] <= 1'b1;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Pass descriptors
  // ==========================================================================

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_index        <= '0;
      read_cand         <= '0;
      read_frag         <= '0;
      read_parity       <= 1'b0;
      read_part         <= 1'b0;
      read_collided     <= 1'b0;
      read_slot_last    <= 1'b0;
      read_seq          <= '0;
      read_written      <= 1'b0;
      read_short        <= 1'b0;
      read_single       <= 1'b0;
      read_base         <= '0;
      read_first        <= 1'b0;
      read_last         <= 1'b0;
      combine_index     <= '0;
      combine_cand      <= '0;
      combine_frag      <= '0;
      combine_parity    <= 1'b0;
      combine_part      <= 1'b0;
      combine_collided  <= 1'b0;
      combine_slot_last <= 1'b0;
      combine_seq       <= '0;
      combine_written   <= 1'b0;
      combine_base      <= '0;
      combine_first     <= 1'b0;
      combine_last      <= 1'b0;
      combine_reset     <= 1'b0;
      combine_hold      <= 1'b0;
    end else begin
      if (pass_open) begin
        read_index     <= claim_index;
        read_cand      <= claim_cand;
        read_frag      <= claim_frag;
        read_parity    <= claim_parity;
        read_part      <= claim_part;
        read_collided  <= claim_collided;
        read_slot_last <= claim_last;
        read_seq       <= claim_seq;
        read_written   <= claim_written | (cand_write & (cand_write_index == claim_cand));
        read_short     <= claim_short;
        read_single    <= claim_single;
        read_base      <= 6'(pass_number * LANES);
        read_first     <= pass_number == 3'd0;
        read_last      <= pass_number == 3'((HYPOTHESES + LANES - 1) / LANES - 1);
      end else if (cand_write && cand_write_index == read_cand) begin
        read_written <= 1'b1;
      end

      if (pass_close) begin
        combine_index     <= read_index;
        combine_cand      <= read_cand;
        combine_frag      <= read_frag;
        combine_parity    <= read_parity;
        combine_part      <= read_part;
        combine_collided  <= read_collided;
        combine_slot_last <= read_slot_last;
        combine_seq       <= read_seq;
        combine_written   <= read_written | (cand_write & (cand_write_index == read_cand));
        combine_base      <= read_base;
        combine_first     <= read_first;
        combine_last      <= read_last;
        if (read_first) begin
          combine_reset <= start_reset;
          combine_hold  <= start_hold;
        end
      end else if (cand_write && cand_write_index == combine_cand) begin
        combine_written <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Old sums, captured as the pass's words return
  // ==========================================================================

  logic [15:0] old_sum [LANES];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        old_sum[l] <= '0;
      end
    end else if (read_pending_2) begin
      for (int l = 0; l < LANES; l++) begin
        logic [6:0] hyp;
        hyp = {1'b0, read_base} + 7'(l);
        if (hyp[6:2] == {1'b0, read_word_2}) begin
          old_sum[l] <= mem_rdata[16*hyp[1:0] +: 16];
        end
      end
    end
  end

  // ==========================================================================
  // Cycle 1: add
  // ==========================================================================

  logic [12:0] metric [LANES];
  logic [15:0] new_sum [LANES];
  logic [LANES-1:0] lane_mask;
  logic        restart;
  logic        restart_first;
  logic [5:0]  first_hyp;
  logic [5:0]  best_hyp [CANDIDATES];
  logic [15:0] best_sum [CANDIDATES];
  logic [5:0]  held_hyp;
  logic [15:0] held_sum;
  logic [6:0]  best_offset;
  logic        best_in_pass;
  logic [15:0] best_new_sum;

  // part 0 of fragment 0 opens a packet, so its sums are stored, not added
  assign restart       = ~combine_part & (combine_frag == 2'd0);
  assign restart_first = combine_reset & combine_first;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      metric[l] = result_metric[13*l +: 13];
    end
  end

  // A held test keeps the running best, and its groups are kept out of the
  // compare so that cycle 3 hands it on unchanged.
  assign first_hyp = restart_first ? 6'd0 : best_hyp[combine_cand];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        new_sum[l] <= '0;
      end
      lane_mask <= '0;
      held_hyp  <= '0;
      held_sum  <= '0;
    end else if (result_in) begin
      for (int l = 0; l < LANES; l++) begin
        logic [16:0] total;
        total = {1'b0, old_sum[l]} + {4'd0, metric[l]};
        if (restart) begin
          new_sum[l] <= {3'd0, metric[l]};
        end else if (total[16]) begin
          new_sum[l] <= 16'hFFFF;
        end else begin
          new_sum[l] <= total[15:0];
        end
      end
      lane_mask <= result_valid;
      held_hyp  <= first_hyp;
      held_sum  <= restart_first ? 16'd0 : best_sum[combine_cand];
    end else if (stage_max) begin
      held_sum <= best_in_pass ? best_new_sum : held_sum;
    end
  end

  // highest raw metric of each group of four lanes, for the claim's strength
  logic [12:0] raw_max      [GROUPS];
  logic [12:0] held_raw     [GROUPS];
  logic [12:0] held_raw_max;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [12:0] pair_raw [2];
      for (int q = 0; q < 2; q++) begin
        int left;
        int right;
        left        = 4 * g + 2 * q;
        right       = left + 1;
        pair_raw[q] = metric[left % LANES];
        if (right < LANES && result_valid[right % LANES] && metric[right % LANES] > pair_raw[q]) begin
          pair_raw[q] = metric[right % LANES];
        end
      end
      raw_max[g] = pair_raw[0];
      if (4 * g + 2 < LANES && result_valid[(4*g+2) % LANES] && pair_raw[1] > pair_raw[0]) begin
        raw_max[g] = pair_raw[1];
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < GROUPS; g++) begin
        held_raw[g] <= '0;
      end
    end else if (result_in) begin
      for (int g = 0; g < GROUPS; g++) begin
        held_raw[g] <= raw_max[g];
      end
    end
  end

  always_comb begin
    held_raw_max = held_raw[0];
    for (int g = 1; g < GROUPS; g++) begin
      if (lane_mask[4*g] && held_raw[g] > held_raw_max) begin
        held_raw_max = held_raw[g];
      end
    end
  end

  // ==========================================================================
  // Cycle 2: highest sum of each group of four lanes
  // ==========================================================================

  logic        group_valid [GROUPS];
  logic [15:0] group_sum   [GROUPS];
  logic [3:0]  group_lane  [GROUPS];

  // A later lane wins only when strictly greater, so the lowest hypothesis
  // wins a tie. Lanes above LANES are padding and never valid.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic        pair_valid [2];
      logic [15:0] pair_sum   [2];
      logic [3:0]  pair_lane  [2];
      for (int q = 0; q < 2; q++) begin
        int          left;
        int          right;
        logic        left_valid;
        logic        right_valid;
        logic        take_right;
        left        = 4 * g + 2 * q;
        right       = left + 1;
        left_valid  = (left < LANES) ? lane_mask[left % LANES] : 1'b0;
        right_valid = (right < LANES) ? lane_mask[right % LANES] : 1'b0;
        take_right  = right_valid & (new_sum[right % LANES] > new_sum[left % LANES]);
        pair_valid[q] = left_valid | right_valid;
        pair_sum[q]   = take_right ? new_sum[right % LANES] : new_sum[left % LANES];
        pair_lane[q]  = take_right ? 4'(right) : 4'(left);
      end
      if (pair_valid[1] && (!pair_valid[0] || pair_sum[1] > pair_sum[0])) begin
        group_sum[g]  = pair_sum[1];
        group_lane[g] = pair_lane[1];
      end else begin
        group_sum[g]  = pair_sum[0];
        group_lane[g] = pair_lane[0];
      end
      group_valid[g] = pair_valid[0] | pair_valid[1];
    end
  end

  // the running best keeps its own sum up to date when it lies in this pass
  assign best_offset = {1'b0, held_hyp} - {1'b0, combine_base};

  always_comb begin
    best_in_pass = 1'b0;
    best_new_sum = held_sum;
    for (int l = 0; l < LANES; l++) begin
      if (best_offset == 7'(l) && lane_mask[l]) begin
        best_in_pass = 1'b1;
        best_new_sum = new_sum[l];
      end
    end
  end

  logic        top_group_valid [GROUPS];
  logic [15:0] top_group_sum   [GROUPS];
  logic [5:0]  top_group_hyp   [GROUPS];
  logic [12:0] pass_raw;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < GROUPS; g++) begin
        top_group_valid[g] <= 1'b0;
        top_group_sum[g]   <= '0;
        top_group_hyp[g]   <= '0;
      end
      pass_raw <= '0;
    end else if (stage_max) begin
      pass_raw <= held_raw_max;
      for (int g = 0; g < GROUPS; g++) begin
        top_group_valid[g] <= group_valid[g] & ~combine_hold;
        top_group_sum[g]   <= group_sum[g];
        top_group_hyp[g]   <= combine_base + 6'(group_lane[g]);
      end
    end
  end

  // ==========================================================================
  // Cycle 3: running best and strength
  // ==========================================================================

  // Entry 0 is the running best and the groups follow in hypothesis order.
  // The first of the highest entries wins, so only a strictly greater sum
  // replaces the best, and the lowest hypothesis wins a tie.
  logic        entry_valid [GROUPS+1];
  logic [15:0] entry_sum   [GROUPS+1];
  logic [5:0]  entry_hyp   [GROUPS+1];
  logic [5:0]  update_hyp;
  logic [15:0] update_sum;
  logic [12:0] strength;

  always_comb begin
    entry_valid[0] = 1'b1;
    entry_sum[0]   = held_sum;
    entry_hyp[0]   = held_hyp;
    for (int g = 0; g < GROUPS; g++) begin
      entry_valid[g+1] = top_group_valid[g];
      entry_sum[g+1]   = top_group_sum[g];
      entry_hyp[g+1]   = top_group_hyp[g];
    end

    update_hyp = held_hyp;
    update_sum = held_sum;
    for (int e = 1; e <= GROUPS; e++) begin
      logic wins;
      wins = entry_valid[e];
      for (int other = 0; other <= GROUPS; other++) begin
        if (other < e && entry_valid[other] && entry_sum[e] <= entry_sum[other]) begin
          wins = 1'b0;
        end
        if (other > e && entry_valid[other] && entry_sum[other] > entry_sum[e]) begin
          wins = 1'b0;
        end
      end
      if (wins) begin
        update_hyp = entry_hyp[e];
        update_sum = entry_sum[e];
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CANDIDATES; c++) begin
        best_hyp[c] <= '0;
        best_sum[c] <= '0;
      end
      strength <= '0;
    end else if (stage_update) begin
      if (!combine_hold) begin
        best_hyp[combine_cand] <= update_hyp;
        best_sum[combine_cand] <= update_sum;
      end
      if (combine_first || pass_raw > strength) begin
        strength <= pass_raw;
      end
    end
  end

  assign status_best_hyp    = best_hyp[status_index];
  assign status_best_metric = best_sum[status_index];

  // ==========================================================================
  // Write-back
  // ==========================================================================

  always_comb begin
    mem_wdata = '0;
    mem_be    = '0;
    for (int j = 0; j < 4; j++) begin
      logic [6:0] lane;
      lane = {1'b0, write_word, 2'(j)} - {1'b0, combine_base};
      for (int l = 0; l < LANES; l++) begin
        if (lane == 7'(l) && lane_mask[l]) begin
          mem_wdata[16*j +: 16] = new_sum[l];
          mem_be[2*j +: 2]      = 2'b11;
        end
      end
    end
  end

  // ==========================================================================
  // End of a claim
  // ==========================================================================

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      end_cand     <= '0;
      end_parity   <= 1'b0;
      end_frag     <= '0;
      end_collided <= 1'b0;
      end_last     <= 1'b0;
      end_seq      <= '0;
      end_stale    <= 1'b0;
      end_written  <= 1'b0;
      tested_index <= '0;
      tested_hyp   <= '0;
    end else if (stale_valid) begin
      end_cand     <= claim_cand;
      end_parity   <= claim_parity;
      end_frag     <= claim_frag;
      end_collided <= claim_collided;
      end_last     <= claim_last;
      end_seq      <= claim_seq;
      end_stale    <= 1'b1;
      end_written  <= 1'b0;
      tested_index <= claim_index;
      tested_hyp   <= '0;
    end else if (stage_update && combine_last) begin
      end_cand     <= combine_cand;
      end_parity   <= combine_parity;
      end_frag     <= combine_frag;
      end_collided <= combine_collided;
      end_last     <= combine_slot_last;
      end_seq      <= combine_seq;
      end_stale    <= 1'b0;
      end_written  <= combine_written | (cand_write & (cand_write_index == combine_cand));
      tested_index <= combine_index;
      tested_hyp   <= update_hyp;
    end else if (cand_write && cand_write_index == end_cand) begin
      end_written <= 1'b1;
    end
  end

  assign tested_valid = end_valid;

  // --------------------------------------------------------------------------
  // Collision decision
  // --------------------------------------------------------------------------

  // The claim competes in the end cycle. The margin test on the slot's last
  // claim follows one cycle later from the updated registers, so the compare
  // chain never reaches the flag enables in one cycle.
  logic        top_valid;
  logic [4:0]  top_cand;
  logic        top_parity;
  logic [1:0]  top_frag;
  logic [12:0] top_strength;
  logic        top_written;
  logic        second_valid;
  logic [12:0] second_strength;

  logic        claimant;
  logic        this_written;
  logic        top_written_now;
  logic        stronger;
  logic [12:0] loser_strength;
  logic [12:0] gap;
  logic        within_margin;

  logic        erase;
  logic [4:0]  erase_cand;
  logic        erase_parity;
  logic [1:0]  erase_frag;

  assign claimant        = end_valid & end_collided & ~end_stale;
  assign this_written    = end_written | (cand_write & (cand_write_index == end_cand));
  assign top_written_now = top_written | (cand_write & (cand_write_index == top_cand));
  assign stronger        = strength > top_strength;
  assign loser_strength  = stronger ? top_strength : strength;
  assign gap             = top_strength - second_strength;
  assign within_margin   = {3'd0, gap} <= margin;

  // a stronger claimant erases the old top, any other is erased at once
  always_comb begin
    erase        = 1'b0;
    erase_cand   = end_cand;
    erase_parity = end_parity;
    erase_frag   = end_frag;
    if (finish_valid) begin
      erase        = top_valid & second_valid & within_margin & ~top_written_now;
      erase_cand   = top_cand;
      erase_parity = top_parity;
      erase_frag   = top_frag;
    end else if (claimant && top_valid && stronger) begin
      erase        = ~top_written_now;
      erase_cand   = top_cand;
      erase_parity = top_parity;
      erase_frag   = top_frag;
    end else if (claimant && top_valid) begin
      erase        = ~this_written;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      top_valid       <= 1'b0;
      top_cand        <= '0;
      top_parity      <= 1'b0;
      top_frag        <= '0;
      top_strength    <= '0;
      top_written     <= 1'b0;
      second_valid    <= 1'b0;
      second_strength <= '0;
    end else if (finish_valid) begin
      top_valid       <= 1'b0;
      top_written     <= 1'b0;
      second_valid    <= 1'b0;
    end else if (claimant) begin
      if (top_valid) begin
        second_valid <= 1'b1;
        if (!second_valid || loser_strength > second_strength) begin
          second_strength <= loser_strength;
        end
      end
      if (!top_valid || stronger) begin
        top_valid    <= 1'b1;
        top_cand     <= end_cand;
        top_parity   <= end_parity;
        top_frag     <= end_frag;
        top_strength <= strength;
        top_written  <= this_written;
      end else begin
        top_written  <= top_written_now;
      end
    end else begin
      top_written <= top_written_now;
    end
  end

  // --------------------------------------------------------------------------
  // Erasure flags
  // --------------------------------------------------------------------------

  // The erase decision is registered and sets its flag one cycle later,
  // because the margin compare into all 256 flag enables was the longest
  // path at placement. The pending set comes first in that cycle, so a
  // decoder clear or candidate write in that cycle still wins. A candidate
  // write in the erase cycle itself drops it through the written terms of
  // erase, so the erased candidate is not compared again here (the compare
  // after the strength compare was the combiner's longest path in run
  // clean-2). Reads see the pending set.
  logic [4:0] pending_cand;
  logic       pending_parity;
  logic [1:0] pending_frag;
  logic       pending_read;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      erase_pending  <= 1'b0;
      pending_cand   <= '0;
      pending_parity <= 1'b0;
      pending_frag   <= '0;
    end else begin
      erase_pending  <= erase;
      pending_cand   <= erase_cand;
      pending_parity <= erase_parity;
      pending_frag   <= erase_frag;
    end
  end

  logic [3:0] erased [CANDIDATES][2];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CANDIDATES; c++) begin
        erased[c][0] <= '0;
        erased[c][1] <= '0;
      end
    end else begin
      for (int c = 0; c < CANDIDATES; c++) begin
        for (int p = 0; p < 2; p++) begin
          logic [3:0] flags;
          flags = erased[c][p];
          if (erase_pending && pending_cand == 5'(c) && pending_parity == 1'(p)) begin
            flags[pending_frag] = 1'b1;
          end
          if (er_clear && er_clear_cand == 5'(c) && er_clear_parity == 1'(p)) begin
            flags = '0;
          end
          if (cand_write && cand_write_index == 5'(c)) begin
            flags = '0;
          end
          erased[c][p] <= flags;
        end
      end
    end
  end

  assign pending_read = erase_pending & (pending_cand == er_rd_cand) & (pending_parity == er_rd_parity);
  assign er_rd_flags  = erased[er_rd_cand][er_rd_parity] | ({3'd0, pending_read} << pending_frag);

  // --------------------------------------------------------------------------
  // Completed slots and counters
  // --------------------------------------------------------------------------

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      done_seq       <= '0;
      done_seq_valid <= 1'b0;
    end else if (finish_valid) begin
      done_seq       <= end_seq;
      done_seq_valid <= 1'b1;
    end
  end

  // done_seq_new marks the first cycle of each new done_seq, for the
  // decoder's clock gate. It runs on the free clock, so that it falls again
  // after one cycle whatever the gate does.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_seq_new <= 1'b0;
    end else begin
      done_seq_new <= finish_valid;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      tests_done   <= '0;
      claims_stale <= '0;
    end else if (end_valid) begin
      if (end_stale) begin
        claims_stale <= claims_stale + 32'd1;
      end else begin
        tests_done <= tests_done + 32'd1;
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Cycles since the last lane result of a pass, read by the assertion only.
  // It goes unused in synthesis and is removed there.
  logic [2:0] update_age;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_age <= '0;
    end else if (result_in) begin
      update_age <= 3'd1;
    end else if (stage_update) begin
      update_age <= '0;
    end else if (update_age != 3'd0 && update_age != 3'd7) begin
      update_age <= update_age + 3'd1;
    end
  end

  best_in_time: assert property (@(posedge clk) disable iff (!rst_n) update_age <= 3'd5);

endmodule
