// ============================================================================
// bdet_cand_table.sv
// Candidate table, hop tracking and claim match
// ============================================================================

module bdet_cand_table
  import bdet_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  // candidate commands, axi_clk registers
  input  logic        cmd_toggle,
  input  logic [4:0]  cmd_index,
  input  logic [31:0] cmd_select,
  input  logic        cmd_enable,
  input  logic [15:0] cmd_seed,
  input  logic [7:0]  cmd_offset,
  input  logic [23:0] cmd_freq,
  input  logic [15:0] cmd_rate,
  input  logic        axi_rst_n,
  output logic        cmd_ack_toggle,
  output logic        cand_write,
  output logic [4:0]  cand_write_index,
  output logic        cand_command,

  // slot closing
  input  logic        close_req,
  input  logic [3:0]  close_chan,
  input  logic        close_half,
  input  logic        close_empty,
  output logic        close_done,

  // claim queue
  input  logic [6:0]  queue_room,
  output logic        push_valid,
  output claim_t      push_claim,

  // configuration reads
  input  logic [4:0]  cfg_a_index,
  output logic [7:0]  cfg_a_offset,
  output logic [23:0] cfg_a_freq,
  output logic [15:0] cfg_a_rate,
  input  logic [4:0]  cfg_b_index,
  output logic [7:0]  cfg_b_offset,
  output logic [23:0] cfg_b_freq,
  output logic [15:0] cfg_b_rate,

  // status reads
  input  logic [4:0]  status_index,
  output logic        status_active,
  output logic [1:0]  status_frag,
  output logic        status_parity,

  // counters
  output logic [31:0] claims_queued,
  output logic [31:0] slots_collided,
  output logic [31:0] slot_time
);

  localparam int MATCHES = 2 * CANDIDATES;

  typedef enum logic [2:0] {
    IDLE,
    COUNT,
    WAIT_ROOM,
    PUSH,
    SETTLE,
    SLOT_END,
    DONE
  } table_state_t;

  table_state_t state;

  logic seen;
  logic reset_done;
  logic command_valid;
  logic commit_go;
  logic match_go;
  logic slot_end;
  logic table_clk;

  // axi_rst_n comes straight from the AXI reset synchronizer and blocks
  // commands from the first core edge of an AXI reset on. cmd_toggle and the
  // staging registers change through their clears, which timing analysis does
  // not follow, and every use of them here waits for a command.
  assign command_valid = (cmd_toggle != seen) & axi_rst_n;

  // A command is taken only between closes, so every claim of a candidate
  // is pushed before its rewrite and is then marked stale by the queue.
  assign commit_go = reset_done & (state == IDLE) & command_valid;
  assign match_go  = (state == IDLE) & close_req & ~commit_go;

  // ==========================================================================
  // Command handshake
  // ==========================================================================

  // seen follows cmd_toggle while either the core or the AXI domain is in
  // reset, so a toggle made by a reset is never taken as a command. It is
  // therefore loaded from cmd_toggle during core reset rather than cleared.
  // In the first cycle of an AXI reset it may take a half-cleared cmd_toggle,
  // which the next cycles of the reset overwrite.
  always_ff @(posedge clk) begin
    if (!rst_n || !axi_rst_n || commit_go) begin
      seen <= cmd_toggle;
    end
  end

  // Commands wait for reset_done instead of rst_n, because the synchronized
  // reset arrives through the reset buffer tree and commit_go drives every
  // entry and match flop. The AXI slave offers no command in the first
  // cycles after the reset, so no command waits on this flop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_done <= 1'b0;
    end else begin
      reset_done <= 1'b1;
    end
  end

  assign cmd_ack_toggle   = seen;
  assign cand_write       = commit_go;
  assign cand_write_index = cmd_index;

  // cand_command is high from a command's toggle until it is taken, so it
  // covers every cand_write. It opens clock gates that would otherwise wait
  // for cand_write at the end of its fan-out.
  assign cand_command = command_valid;

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [MATCHES-1:0] pending;
  logic [6:0]         match_count;

  // slot_end is a flop of its own that mirrors state == SLOT_END, because it
  // enables most of the table's flops. The slot writer ends every slot time
  // with a close of channel 15, which is empty when that channel has no open
  // slot, and closes channel 15 at no other time.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state    <= IDLE;
      slot_end <= 1'b0;
    end else begin
      slot_end <= (state == SETTLE) & (close_chan == 4'd15);
      case (state)
        IDLE: begin
          if (match_go) begin
            state <= COUNT;
          end
        end
        COUNT: begin
          state <= WAIT_ROOM;
        end
        WAIT_ROOM: begin
          if (queue_room >= match_count) begin
            state <= PUSH;
          end
        end
        PUSH: begin
          if (pending == '0) begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          if (close_chan == 4'd15) begin
            state <= SLOT_END;
          end else begin
            state <= DONE;
          end
        end
        SLOT_END: begin
          state <= DONE;
        end
        // DONE
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign close_done = state == DONE;

  // Entries only change on a commit or at the end of a slot time, and the
  // match registers only while a close is handled. The gate is also open
  // during reset, because simulators apply an asynchronous reset to a flop
  // only on an edge of its reset or its clock.
  bdet_clock_gate u_gate (
    .clk     (clk),
    .en      (~rst_n | commit_go | match_go | (state != IDLE)),
    .test_en (test_en),
    .gclk    (table_clk)
  );

  // ==========================================================================
  // Entries
  // ==========================================================================

  logic [CANDIDATES-1:0]       active;
  logic [CANDIDATES-1:0][7:0]  offset;
  logic [CANDIDATES-1:0][23:0] freq;
  logic [CANDIDATES-1:0][15:0] rate;
  logic [CANDIDATES-1:0][1:0]  frag;
  logic [CANDIDATES-1:0]       parity;
  logic [CANDIDATES-1:0]       early;
  logic [CANDIDATES-1:0][1:0]  defer;
  logic [MATCHES-1:0]          match_now;
  logic [CANDIDATES-1:0]       cand_hit;

  // four LFSR steps, taps 16, 14, 13 and 11
  function automatic logic [15:0] hop_step4(input logic [15:0] state_in);
    logic [15:0] value;
    value = state_in;
    for (int s = 0; s < 4; s++) begin
      value = {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
    end
    return value;
  endfunction

  for (genvar c = 0; c < CANDIDATES; c++) begin : g_cand

    logic        armed_q;
    logic        active_q;
    logic [7:0]  offset_q;
    logic [23:0] freq_q;
    logic [15:0] rate_q;
    logic [15:0] hop_state;
    logic [1:0]  frag_q;
    logic        parity_q;
    logic        first_q;
    logic        prev_part;
    logic        commit_here;

    assign commit_here = commit_go & cmd_select[c];

    // The seed is loaded into hop_state on the command, because an armed
    // candidate makes no claims before it becomes active.
    always_ff @(posedge table_clk or negedge rst_n) begin
      if (!rst_n) begin
        armed_q   <= 1'b0;
        active_q  <= 1'b0;
        offset_q  <= '0;
        freq_q    <= '0;
        rate_q    <= '0;
        hop_state <= '0;
        frag_q    <= '0;
        parity_q  <= 1'b0;
        first_q   <= 1'b0;
        prev_part <= 1'b0;
      end else if (commit_here) begin
        armed_q   <= cmd_enable;
        active_q  <= 1'b0;
        offset_q  <= cmd_offset;
        freq_q    <= cmd_freq;
        rate_q    <= cmd_rate;
        hop_state <= cmd_seed;
        frag_q    <= 2'd0;
        parity_q  <= 1'b0;
        first_q   <= 1'b1;
        prev_part <= 1'b0;
      end else if (slot_end) begin
        if (armed_q) begin
          armed_q  <= 1'b0;
          active_q <= 1'b1;
        end else if (active_q) begin
          hop_state <= hop_step4(hop_state);
          frag_q    <= frag_q + 2'd1;
          parity_q  <= parity_q ^ (frag_q == 2'd3);
          first_q   <= first_q & (frag_q != 2'd3);
          prev_part <= offset_q != 8'd0;
        end
      end
    end

    assign active[c] = active_q;
    assign offset[c] = offset_q;
    assign freq[c]   = freq_q;
    assign rate[c]   = rate_q;
    assign frag[c]   = frag_q;
    assign parity[c] = parity_q;

    // Deferred fragments of the first packet after a write at o >= 224:
    // fragment 0, and fragment 1 when its part 0 closes ahead of fragment
    // 0's part 1, which is when its channel is the lower. Bit 0 is the
    // current fragment's and bit 1 the previous fragment's. The channel two
    // fragments back is hop_state[11:8].
    assign early[c]    = first_q & (offset_q[7:5] == 3'b111);
    assign defer[c][0] = early[c] & ((frag_q == 2'd0) | ((frag_q == 2'd1) & (hop_state[3:0] < hop_state[7:4])));
    assign defer[c][1] = early[c] & ((frag_q == 2'd1) | ((frag_q == 2'd2) & (hop_state[7:4] < hop_state[11:8])));

    // Bit 2c is the previous fragment's part 1 and bit 2c+1 the current
    // fragment's part 0, so the lowest pending bit is the next push. Four
    // LFSR steps shift the state left by four, so the previous channel is
    // hop_state[7:4] and needs no register of its own.
    assign match_now[2*c]     = active_q & prev_part & (hop_state[7:4] == close_chan);
    assign match_now[2*c + 1] = active_q & (hop_state[3:0] == close_chan);
    assign cand_hit[c]        = pending[2*c] | pending[2*c + 1];

  end

  // ==========================================================================
  // Claim match
  // ==========================================================================

  // The trees below are stored as heaps: node i has the children 2i and 2i+1,
  // and the leaves follow the inner nodes in bit order.

  // match count
  logic [6:0] count_node [1:2*MATCHES-1];

  for (genvar i = 1; i < 2 * MATCHES; i++) begin : g_count
    if (i < MATCHES) begin : g_inner
      assign count_node[i] = count_node[2*i] + count_node[2*i + 1];
    end else begin : g_leaf
      assign count_node[i] = {6'd0, pending[i - MATCHES]};
    end
  end

  // two or more candidates
  logic hit_node [1:2*CANDIDATES-1];
  logic multi_node [1:2*CANDIDATES-1];

  for (genvar i = 1; i < 2 * CANDIDATES; i++) begin : g_multi
    if (i < CANDIDATES) begin : g_inner
      assign hit_node[i]   = hit_node[2*i] | hit_node[2*i + 1];
      assign multi_node[i] = multi_node[2*i] | multi_node[2*i + 1] | (hit_node[2*i] & hit_node[2*i + 1]);
    end else begin : g_leaf
      assign hit_node[i]   = cand_hit[i - CANDIDATES];
      assign multi_node[i] = 1'b0;
    end
  end

  // lowest pending bit
  logic       found_node [1:2*MATCHES-1];
  logic [5:0] index_node [1:2*MATCHES-1];
  logic [MATCHES-1:0] pending_cleared;

  for (genvar i = 1; i < 2 * MATCHES; i++) begin : g_first
    if (i < MATCHES) begin : g_inner
      assign found_node[i] = found_node[2*i] | found_node[2*i + 1];
      assign index_node[i] = found_node[2*i] ? index_node[2*i] : index_node[2*i + 1];
    end else begin : g_leaf
      assign found_node[i] = pending[i - MATCHES];
      assign index_node[i] = 6'(i - MATCHES);
    end
  end

  // Clearing the lowest pending bit keeps every bit with a pending bit below
  // it, and the push is the last when at most one bit is pending. Both come
  // from the bits directly, so that neither waits for the index tree.
  localparam int BELOW_STEPS = $clog2(MATCHES);

  logic [MATCHES-1:0] below [0:BELOW_STEPS];
  logic               more_node [1:2*MATCHES-1];

  assign below[0] = {pending[MATCHES-2:0], 1'b0};

  for (genvar k = 0; k < BELOW_STEPS; k++) begin : g_below
    assign below[k+1] = below[k] | (below[k] << (1 << k));
  end

  for (genvar i = 1; i < 2 * MATCHES; i++) begin : g_more
    if (i < MATCHES) begin : g_inner
      assign more_node[i] = more_node[2*i] | more_node[2*i + 1] | (found_node[2*i] & found_node[2*i + 1]);
    end else begin : g_leaf
      assign more_node[i] = 1'b0;
    end
  end

  assign pending_cleared = pending & below[BELOW_STEPS];

  // ==========================================================================
  // Pushes
  // ==========================================================================

  logic       collided;
  logic       collided_event;
  logic [7:0] seq;
  logic       select_valid;
  logic [5:0] select_index;
  logic       select_last;
  logic [4:0] select_cand;
  logic       select_current;

  assign select_cand    = select_index[5:1];
  assign select_current = select_index[0];

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending        <= '0;
      match_count    <= '0;
      collided       <= 1'b0;
      collided_event <= 1'b0;
      seq            <= '0;
      select_valid   <= 1'b0;
      select_index   <= '0;
      select_last    <= 1'b0;
      push_valid     <= 1'b0;
      push_claim     <= '0;
    end else begin
      if (match_go) begin
        pending <= close_empty ? '0 : match_now;
      end

      // slot summary
      if (state == COUNT) begin
        match_count <= count_node[1];
        collided    <= multi_node[1];
        if (pending != '0) begin
          seq <= seq + 8'd1;
        end
      end
      collided_event <= (state == COUNT) & multi_node[1];

      // next claim, one cycle ahead of its push
      select_valid <= 1'b0;
      if (state == PUSH && pending != '0) begin
        pending      <= pending_cleared;
        select_valid <= 1'b1;
        select_index <= index_node[1];
        select_last  <= ~more_node[1];
      end

      // push register
      push_valid <= select_valid;
      if (select_valid) begin
        push_claim.cand     <= select_cand;
        push_claim.frag     <= select_current ? frag[select_cand] : frag[select_cand] - 2'd1;
        push_claim.parity   <= parity[select_cand] ^ (~select_current & (frag[select_cand] == 2'd0));
        push_claim.chan     <= close_chan;
        push_claim.half     <= close_half;
        push_claim.part     <= ~select_current;
        push_claim.defer    <= defer[select_cand][~select_current];
        push_claim.collided <= collided;
        push_claim.last     <= select_last;
        push_claim.seq      <= seq;
      end
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  // Each counter is split into 16-bit halves. The high half counts when the
  // low half is all ones, which a flop notes one increment ahead, so no carry
  // runs through 32 bits in one cycle and every edge still holds an exact
  // value.
  logic [2:0]       count_event;
  logic [2:0][31:0] count_value;
  logic [2:0]       count_low_full;

  assign count_event = {slot_end, collided_event, push_valid};

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_value    <= '0;
      count_low_full <= '0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        if (count_event[k]) begin
          count_value[k][15:0] <= count_value[k][15:0] + 16'd1;
          count_low_full[k]    <= count_value[k][15:0] == 16'hFFFE;
          if (count_low_full[k]) begin
            count_value[k][31:16] <= count_value[k][31:16] + 16'd1;
          end
        end
      end
    end
  end

  assign claims_queued  = count_value[0];
  assign slots_collided = count_value[1];
  assign slot_time      = count_value[2];

  // ==========================================================================
  // Reads
  // ==========================================================================

  // Port A is registered, so the lane sequencer reads it from flops one cycle
  // after cfg_a_index. The register reloads when the index moves and in the
  // cycle after a commit, when the new entry is in place.
  logic       config_clk;
  logic       config_commit;
  logic [4:0] config_index;
  logic       config_move;

  assign config_move = cfg_a_index != config_index;

  bdet_clock_gate u_config_gate (
    .clk     (clk),
    .en      (~rst_n | config_move | commit_go | config_commit),
    .test_en (test_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      config_commit <= 1'b0;
      config_index  <= '0;
      cfg_a_offset  <= '0;
      cfg_a_freq    <= '0;
      cfg_a_rate    <= '0;
    end else begin
      config_commit <= commit_go;
      config_index  <= cfg_a_index;
      cfg_a_offset  <= offset[cfg_a_index];
      cfg_a_freq    <= freq[cfg_a_index];
      cfg_a_rate    <= rate[cfg_a_index];
    end
  end

  assign cfg_b_offset = offset[cfg_b_index];
  assign cfg_b_freq   = freq[cfg_b_index];
  assign cfg_b_rate   = rate[cfg_b_index];

  assign status_active = active[status_index];
  assign status_frag   = frag[status_index];
  assign status_parity = parity[status_index];

endmodule
