// ============================================================================
// bdet_claim_queue.sv
// Circular queue of claims awaiting test and demodulation
// ============================================================================

module bdet_claim_queue
  import bdet_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  // pushes from the claim match
  input  logic        push_valid,
  input  claim_t      push_claim,
  output logic [6:0]  room,
  output logic [31:0] half_busy,
  output logic [15:0] carry_busy,

  // candidate writes
  input  logic        cand_write,
  input  logic [4:0]  cand_write_index,

  // lane sequencer
  output logic        test_valid,
  output logic [5:0]  test_index,
  output claim_t      test_claim,
  output logic        test_stale,
  input  logic        test_take,
  input  logic        tested_valid,
  input  logic [5:0]  tested_index,
  input  logic [5:0]  tested_hyp,

  // demodulator
  input  logic [5:0]  scan_index,
  input  logic [63:0] scan_one_hot,
  output entry_t      scan_entry,
  input  logic        done_valid,
  input  logic [5:0]  done_index,
  input  logic        carry_done,
  input  logic [3:0]  carry_done_chan
);

  localparam int HALVES = 32;

  // Pointers carry a wrap bit, so that head <= test <= tail is kept in the
  // order of pushes.
  logic [6:0] head;
  logic [6:0] test_pointer;
  logic [6:0] tail;

  entry_t [QUEUE_DEPTH-1:0]    entries;
  logic [QUEUE_DEPTH-1:0]      entry_valid;
  logic [QUEUE_DEPTH-1:0]      entry_done;
  logic [QUEUE_DEPTH-1:0]      entry_stale;
  claim_t [QUEUE_DEPTH-1:0]    entry_claim;
  logic [QUEUE_DEPTH-1:0][4:0] entry_half;
  logic [QUEUE_DEPTH-1:0]      entry_stale_next;
  logic [QUEUE_DEPTH-1:0]      entry_write_match;

  logic       retire;
  logic       head_ready;
  logic       retire_last;
  logic       done_go;
  logic       push_load;
  claim_t     push_load_claim;
  logic       push_stale;
  logic [4:0] push_half;
  logic       count_down_go;
  logic [4:0] count_down_half;
  logic       queue_clk;

  // head_ready is one cycle old, so it is not used in the cycle after a
  // retire. Both flops run on the free clock, because the gate opens only
  // for a retire.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_ready  <= 1'b0;
      retire_last <= 1'b0;
    end else begin
      head_ready  <= (head != test_pointer) & entry_done[head[5:0]];
      retire_last <= retire;
    end
  end

  assign retire    = head_ready & ~retire_last;
  assign done_go   = done_valid & entry_valid[done_index] & ~entry_done[done_index];
  assign push_half = {push_load_claim.chan, push_load_claim.half};

  assign push_stale = cand_write & (push_load_claim.cand == cand_write_index);

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  // The gate is also open during reset, because simulators apply an
  // asynchronous reset to a flop only on an edge of its reset or its clock.
  bdet_clock_gate u_gate (
    .clk     (clk),
    .en      (~rst_n | push_valid | push_load | cand_write | test_take | tested_valid | done_valid | count_down_go | carry_done | retire),
    .test_en (test_en),
    .gclk    (queue_clk)
  );

  // ==========================================================================
  // Push and done registers
  // ==========================================================================

  // A push lands in its entry one cycle after push_valid, through a one-hot
  // entry select, to keep push_valid off the load enables of all 64 entries.
  // push_pointer runs one push ahead of tail. The half counts take a done
  // one cycle late, which only holds a half busy for one more cycle.
  // push_index is the binary copy of push_select for the scan register's
  // bypass, whose 64-way reduction of push_select was the longest path of
  // the clock tree database (run clean-2).
  logic [6:0]             push_pointer;
  logic [QUEUE_DEPTH-1:0] push_select;
  logic [5:0]             push_index;

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      push_load       <= 1'b0;
      push_load_claim <= '0;
      push_pointer    <= '0;
      push_select     <= '0;
      push_index      <= '0;
      count_down_go   <= 1'b0;
      count_down_half <= '0;
    end else begin
      push_load     <= push_valid;
      push_select   <= '0;
      count_down_go <= done_go;
      if (push_valid) begin
        push_load_claim                <= push_claim;
        push_pointer                   <= push_pointer + 7'd1;
        push_select[push_pointer[5:0]] <= 1'b1;
        push_index                     <= push_pointer[5:0];
      end
      if (done_go) begin
        count_down_half <= entry_half[done_index];
      end
    end
  end

  // ==========================================================================
  // Pointers and counts
  // ==========================================================================

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      head         <= '0;
      test_pointer <= '0;
      tail         <= '0;
      room         <= 7'(QUEUE_DEPTH);
    end else begin
      if (retire) begin
        head <= head + 7'd1;
      end
      if (test_take) begin
        test_pointer <= test_pointer + 7'd1;
      end
      if (push_load) begin
        tail <= tail + 7'd1;
      end
      if (push_load && !retire) begin
        room <= room - 7'd1;
      end else if (retire && !push_load) begin
        room <= room + 7'd1;
      end
    end
  end

  for (genvar h = 0; h < HALVES; h++) begin : g_half

    logic [6:0] count;
    logic       count_up;
    logic       count_down;

    assign count_up   = push_load & (push_half == h);
    assign count_down = count_down_go & (count_down_half == h);

    always_ff @(posedge queue_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else if (count_up && !count_down) begin
        count <= count + 7'd1;
      end else if (count_down && !count_up) begin
        count <= count - 7'd1;
      end
    end

    assign half_busy[h] = count != 7'd0;

  end

  // A part 1 claim that carries its deferred part 0 keeps the tail of the
  // other half of its channel in use until the demodulator releases it, once
  // that part is written or the claim ends without it. The writer holds back
  // indices 224 and above of the channel while the count is not 0.
  for (genvar c = 0; c < 16; c++) begin : g_carry

    logic [6:0] count;
    logic       count_up;
    logic       count_down;

    assign count_up   = push_load & push_load_claim.part & push_load_claim.defer & (push_load_claim.chan == c);
    assign count_down = carry_done & (carry_done_chan == c);

    always_ff @(posedge queue_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else if (count_up && !count_down) begin
        count <= count + 7'd1;
      end else if (count_down && !count_up) begin
        count <= count - 7'd1;
      end
    end

    assign carry_busy[c] = count != 7'd0;

  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry

    logic       valid;
    logic       tested;
    logic       done;
    logic       stale;
    logic [5:0] hyp;
    claim_t     claim;
    logic       stale_hit;

    assign entry_write_match[e] = valid & (claim.cand == cand_write_index);
    assign stale_hit            = cand_write & entry_write_match[e];

    always_ff @(posedge queue_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid  <= 1'b0;
        tested <= 1'b0;
        done   <= 1'b0;
        stale  <= 1'b0;
        hyp    <= '0;
        claim  <= '0;
      end else if (push_select[e]) begin
        valid  <= 1'b1;
        tested <= 1'b0;
        done   <= 1'b0;
        stale  <= push_stale;
        hyp    <= '0;
        claim  <= push_load_claim;
      end else begin
        if (retire && head[5:0] == e) begin
          valid <= 1'b0;
        end
        if (tested_valid && tested_index == e) begin
          tested <= 1'b1;
          hyp    <= tested_hyp;
        end
        if (done_go && done_index == e) begin
          done <= 1'b1;
        end
        if (stale_hit) begin
          stale <= 1'b1;
        end
      end
    end

    assign entries[e]     = {valid, tested, done, stale, hyp, claim};
    assign entry_valid[e] = valid;
    assign entry_done[e]  = done;
    assign entry_stale[e] = stale;
    assign entry_claim[e] = claim;
    assign entry_half[e]  = {claim.chan, claim.half};

    assign entry_stale_next[e] = stale | stale_hit;

  end

  // ==========================================================================
  // Entry at the test pointer
  // ==========================================================================

  // test_claim and test_stale are flops that track the entry at the test
  // pointer, so that the lane sequencer reads no 64:1 multiplexer across the
  // core. A push or candidate write that changes the tracked entry changes
  // the copy in the same cycle.
  logic [QUEUE_DEPTH-1:0]   next_select;
  claim_t [QUEUE_DEPTH-1:0] select_claim;
  claim_t                   next_claim;
  logic                     next_stale;
  logic                     push_at_next;
  logic [6:0]               untested;
  logic                     test_last;

  // test_valid and test_last are kept as flops beside the untested count
  // instead of being compared from the pointers, because both select the
  // test_claim load and test_valid goes straight into the lane sequencer.
  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      untested   <= '0;
      test_valid <= 1'b0;
      test_last  <= 1'b0;
    end else if (push_load && !test_take) begin
      untested   <= untested + 7'd1;
      test_valid <= 1'b1;
      test_last  <= ~test_valid;
    end else if (test_take && !push_load) begin
      untested   <= untested - 7'd1;
      test_valid <= ~test_last;
      test_last  <= untested == 7'd2;
    end
  end

  // next entry, one-hot select
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_next
    assign select_claim[e] = next_select[e] ? entry_claim[e] : '0;
  end

  // next_stale takes each entry's own candidate write compare, which keeps
  // the compare off the end of the 64-way selection.
  always_comb begin
    next_claim = '0;
    next_stale = 1'b0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      next_claim = next_claim | select_claim[e];
      next_stale = next_stale | (next_select[e] & entry_stale_next[e]);
    end
  end

  assign test_index   = test_pointer[5:0];
  assign push_at_next = push_load & test_last;

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_select <= QUEUE_DEPTH'(2);
      test_claim  <= '0;
      test_stale  <= 1'b0;
    end else begin
      if (test_take) begin
        next_select <= {next_select[QUEUE_DEPTH-2:0], next_select[QUEUE_DEPTH-1]};
      end

      if (test_take && push_at_next) begin
        test_claim <= push_load_claim;
        test_stale <= push_stale;
      end else if (test_take) begin
        test_claim <= next_claim;
        test_stale <= next_stale;
      end else if (push_load && !test_valid) begin
        test_claim <= push_load_claim;
        test_stale <= push_stale;
      end else if (cand_write && test_claim.cand == cand_write_index) begin
        test_stale <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Demodulator read
  // ==========================================================================

  // scan_entry is registered on the free clock, because scan_index moves on
  // the demodulator's own clock gate. The load takes in this cycle's update
  // of the selected entry, so the flop always equals the entry at the last
  // scan_index. The demodulator sends the index both binary and one-hot
  // (scan_one_hot), so that no decode stands ahead of the 64-way selection.
  // The candidate write enters the stale bit after the selection, because
  // it arrives late through its fan-out to every unit (run rtl-4).
  logic [QUEUE_DEPTH-1:0]   scan_hit;
  entry_t [QUEUE_DEPTH-1:0] scan_masked;
  entry_t                   scan_select;
  logic                     scan_select_stale;
  logic                     scan_select_match;
  logic                     scan_push;
  entry_t                   scan_next;

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_scan
    assign scan_hit[e]    = scan_one_hot[e];
    assign scan_masked[e] = scan_hit[e] ? entries[e] : '0;
  end

  always_comb begin
    scan_select       = '0;
    scan_select_stale = 1'b0;
    scan_select_match = 1'b0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      scan_select       = scan_select | scan_masked[e];
      scan_select_stale = scan_select_stale | (scan_hit[e] & entry_stale[e]);
      scan_select_match = scan_select_match | (scan_hit[e] & entry_write_match[e]);
    end
  end

  assign scan_push = push_load & (push_index == scan_index);

  always_comb begin
    scan_next = scan_select;
    if (scan_push) begin
      scan_next = '{valid: 1'b1, tested: 1'b0, done: 1'b0, stale: push_stale, hyp: '0, claim: push_load_claim};
    end else begin
      scan_next.stale = scan_select_stale | (cand_write & scan_select_match);
      if (retire && head[5:0] == scan_index) begin
        scan_next.valid = 1'b0;
      end
      if (tested_valid && tested_index == scan_index) begin
        scan_next.tested = 1'b1;
        scan_next.hyp    = tested_hyp;
      end
      if (done_valid && done_index == scan_index && scan_select.valid) begin
        scan_next.done = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_entry <= '0;
    end else begin
      scan_entry <= scan_next;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  a_no_push_when_full : assert property (@(posedge clk) disable iff (!rst_n) !push_load || room != 7'd0)
    else $error("claim queue: push into a full queue");

  a_test_copy : assert property (@(posedge clk) disable iff (!rst_n)
                                 !test_valid || (test_claim == entry_claim[test_index] && test_stale == entry_stale[test_index]))
    else $error("claim queue: test pointer copy differs from its entry");

  a_test_count : assert property (@(posedge clk) disable iff (!rst_n)
                                  test_valid == (test_pointer != tail) && test_last == (tail == test_pointer + 7'd1))
    else $error("claim queue: untested count differs from the pointers");

  a_scan_one_hot : assert property (@(posedge clk) disable iff (!rst_n) scan_one_hot == 64'd1 << scan_index)
    else $error("claim queue: one-hot scan select differs from scan_index");

  // Entries that are older than the one being marked done, of its
  // candidate and packet parity, and still open. Read by the assertion only.
  logic [QUEUE_DEPTH-1:0] order_open;

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_order
    assign order_open[e] = entry_valid[e] & ~entry_done[e] & ~entry_stale[e] &
                           (entry_claim[e].cand == entry_claim[done_index].cand) &
                           (entry_claim[e].parity == entry_claim[done_index].parity) &
                           (6'(6'(e) - head[5:0]) < 6'(done_index - head[5:0]));
  end

  a_demod_order : assert property (@(posedge clk) disable iff (!rst_n)
                                   !done_go || entry_stale[done_index] || order_open == '0)
    else $error("claim queue: part demodulated ahead of an older part of its packet");

  a_scan_copy : assert property (@(posedge clk) disable iff (!rst_n) scan_entry == entries[$past(scan_index)])
    else $error("claim queue: scan register differs from its entry");

endmodule
