// ============================================================================
// bdet_demod.sv
// Pilot phase estimate, QPSK slicing and fragment writes
// ============================================================================

module bdet_demod
  import bdet_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  // candidate writes
  input  logic        cand_write,
  input  logic [4:0]  cand_write_index,

  // claim queue
  output logic [5:0]  scan_index,
  output logic [63:0] scan_one_hot,
  input  entry_t      scan_entry,
  output logic        done_valid,
  output logic [5:0]  done_index,
  output logic        carry_done,
  output logic [3:0]  carry_done_chan,

  // candidate configuration
  output logic [4:0]  cfg_index,
  input  logic [7:0]  cfg_offset,
  input  logic [23:0] cfg_freq,
  input  logic [15:0] cfg_rate,

  // slot buffer, phase 1 reads
  input  logic [1:0]  frame_phase,
  output logic        rd_en,
  output logic [3:0]  rd_chan,
  output logic        rd_half,
  output logic [5:0]  rd_word,
  input  logic [63:0] rd_data,

  // fragment store writes
  output logic        frag_wr_en,
  output logic        frag_wr_sel,
  output logic [8:0]  frag_wr_addr,
  output logic [63:0] frag_wr_data,
  output logic [7:0]  frag_wr_be,

  // decoder
  output logic        dec_req_valid,
  input  logic        dec_req_ready,
  output logic [4:0]  dec_req_cand,
  output logic        dec_req_parity,
  output logic [7:0]  dec_req_seq,
  output logic [5:0]  dec_req_hyp,
  input  logic        dec_busy,
  input  logic [4:0]  dec_cand,
  input  logic        dec_release,
  input  logic [4:0]  dec_release_cand
);

  typedef enum logic [6:0] {
    SCAN       = 7'b000_0001,
    CONFIG     = 7'b000_0010,
    PASS_START = 7'b000_0100,
    STEP       = 7'b000_1000,
    RUN        = 7'b001_0000,
    REQUEST    = 7'b010_0000,
    FINISH     = 7'b100_0000
  } state_t;

  typedef struct packed {
    logic       valid;
    logic [7:0] symbol;
  } stage_t;

  // One flop a state, tested on its own bit, so that no state decode sits
  // in front of the many enables that depend on it.
  (* fsm_encoding = "none" *)
  state_t state;
  logic   scanning;
  logic   configuring;
  logic   starting;
  logic   stepping;
  logic   running;
  logic   requesting;
  logic   finishing;
  logic   working;

  assign scanning    = state[0];
  assign configuring = state[1];
  assign starting    = state[2];
  assign stepping    = state[3];
  assign running     = state[4];
  assign requesting  = state[5];
  assign finishing   = state[6];
  assign working     = ~scanning;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic [5:0] head;
  logic [5:0] scan_pointer;
  logic       scan_active;
  logic       demod_clk;

  // The scan needs a clock only while it has an entry to look at or has
  // moved off the head, so an empty queue stops it.
  assign scan_active = (scan_entry.valid & scan_entry.tested) | (scan_pointer != head);

  logic fetch_valid;
  logic scan_decide;

  // The gate is held open while an entry is in flight, because the queue
  // reloads its scan register from the unchanged scan_index once it stops.
  bdet_clock_gate u_gate (
    .clk     (clk),
    .en      (working | scan_active | fetch_valid | scan_decide | dec_release | cand_write | done_valid | carry_done),
    .test_en (test_en),
    .gclk    (demod_clk)
  );

  // ==========================================================================
  // Owner parity
  // ==========================================================================

  // handed_over marks a candidate whose owner packet has gone to the decoder.
  // Its fragment places stay in use until the release, so an entry of the
  // same parity found then belongs to the packet after next and must wait.
  // A candidate write clears both for the new burst. A packet that the
  // decoder had already started then ends without a release, and the busy
  // term in eligible keeps claims of either parity off its fragment places.
  logic [CANDIDATES-1:0] owner_parity;
  logic [CANDIDATES-1:0] handed_over;
  logic                  request_go;

  always_ff @(posedge demod_clk or negedge rst_n) begin
    if (!rst_n) begin
      owner_parity <= '0;
      handed_over  <= '0;
    end else begin
      for (int c = 0; c < CANDIDATES; c++) begin
        if (cand_write && cand_write_index == 5'(c)) begin
          owner_parity[c] <= 1'b0;
          handed_over[c]  <= 1'b0;
        end else if (dec_release && dec_release_cand == 5'(c)) begin
          owner_parity[c] <= ~owner_parity[c];
          handed_over[c]  <= 1'b0;
        end else if (request_go && dec_req_cand == 5'(c)) begin
          handed_over[c] <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Scan
  // ==========================================================================

  entry_t                scanned;
  logic [5:0]            fetch_pointer;
  logic [5:0]            scanned_pointer;
  logic [4:0]            scan_cand;
  logic                  scan_ready;
  logic                  scan_done;
  logic                  scan_stale;
  logic                  eligible;
  logic                  entry_eligible;
  logic                  take;
  logic [5:0]            next_pointer;
  logic                  rescan;

  // The queue registers the entry at scan_index, and it is registered again
  // here before the take decision, so the entry at scan_pointer is decided on
  // two cycles later. The pointer runs two entries ahead while the scan moves
  // on, so the head still passes done entries at one a cycle, ahead of the
  // retirement in the queue. The queue register takes same-cycle updates,
  // which leaves only a candidate write in the cycle before the decision
  // unseen, and the stale check from PASS_START on catches it. The registers
  // load in every state with no enable, because the first two SCAN cycles
  // after a claim never decide.
  always_ff @(posedge demod_clk or negedge rst_n) begin
    if (!rst_n) begin
      scanned         <= '0;
      eligible        <= 1'b0;
      fetch_pointer   <= '0;
      scanned_pointer <= '0;
    end else begin
      scanned         <= scan_entry;
      eligible        <= entry_eligible;
      fetch_pointer   <= scan_pointer;
      scanned_pointer <= fetch_pointer;
    end
  end

  assign scan_cand    = scanned.claim.cand;
  assign scan_ready   = scanned.valid & scanned.tested;
  assign scan_done    = scan_ready & scanned.done;
  assign scan_stale   = scan_ready & ~scanned.done & scanned.stale;
  assign take         = scanning & scan_decide & scan_ready & ~scanned.done & ~scanned.stale & eligible & ~rescan;
  assign next_pointer = scanned_pointer + 6'd1;

  // --------------------------------------------------------------------------
  // Eligibility and rescan from the head
  // --------------------------------------------------------------------------

  // Eligibility is looked up from the queue register and registered beside
  // scanned, so the take and the pointer select start at flops. The busy
  // candidate is read from its copy here, one cycle late. That is safe
  // because the decoder only starts a candidate that is handed over, or one
  // whose candidate write in the cycle before has raised rescan.
  logic       busy_seen;
  logic [4:0] busy_cand_seen;
  logic [4:0] entry_cand;
  logic       decoder_moved;

  assign entry_cand     = scan_entry.claim.cand;
  assign entry_eligible = (scan_entry.claim.parity == owner_parity[entry_cand]) &
                          ~(busy_seen & (busy_cand_seen == entry_cand)) & ~handed_over[entry_cand];

  // Every event that can make a candidate's entries eligible restarts the
  // scan at the head, so the oldest eligible entry is always taken first
  // and no part of a packet is written ahead of an older one. A release, a
  // candidate write or a move of the decoder changes owner_parity,
  // handed_over or the busy copy at the next edge, where eligible still
  // holds the old view. rescan is registered with that change and blocks
  // the take in its cycle.
  assign decoder_moved = (dec_busy != busy_seen) | (dec_busy & (dec_cand != busy_cand_seen));

  always_ff @(posedge demod_clk or negedge rst_n) begin
    if (!rst_n) begin
      rescan         <= 1'b0;
      busy_seen      <= 1'b0;
      busy_cand_seen <= '0;
    end else begin
      rescan         <= dec_release | cand_write | decoder_moved;
      busy_seen      <= dec_busy;
      busy_cand_seen <= dec_cand;
    end
  end

  // ==========================================================================
  // Claim under work
  // ==========================================================================

  logic [5:0]  entry_index;
  logic [4:0]  cand;
  logic [1:0]  frag;
  logic        parity;
  logic [3:0]  chan;
  logic        half;
  logic        part;
  logic        carry;
  logic        skip;
  logic [7:0]  seq;
  logic [5:0]  hyp;
  logic        abort;
  logic        write_killed;
  logic [7:0]  offset;
  logic [23:0] freq_step;
  logic [23:0] rate_step;
  logic        pass;
  logic [8:0]  boundary;
  logic [7:0]  first_symbol;
  logic [7:0]  last_symbol;
  logic        last_part;

  // a candidate write in this cycle stops a write or request at once
  assign write_killed = abort | (cand_write & (cand_write_index == cand));

  assign boundary     = 9'd256 - {1'b0, offset};
  assign first_symbol = part ? boundary[7:0] : 8'd0;
  assign last_symbol  = part ? 8'd255 : 8'(boundary - 9'd1);

  // The part's symbol bounds are registered at the pass start, since the
  // offset subtraction ahead of the step count compare was the longest path
  // after the tree (run cts-4). Offset and part hold from CONFIG on.
  logic [7:0] first_symbol_q;
  logic [7:0] last_symbol_q;

  always_ff @(posedge demod_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_symbol_q <= '0;
      last_symbol_q  <= '0;
    end else if (starting) begin
      first_symbol_q <= first_symbol;
      last_symbol_q  <= last_symbol;
    end
  end
  assign last_part    = (frag == 2'd3) & (part | (offset == 8'd0));

  // The scan pointer rests on the claim under work, so scan_index comes
  // straight from a flop. The queue gets copies of scan_pointer of its own,
  // the binary scan_index and the one-hot scan_one_hot, and its selection
  // needs no decode. The decode behind the demodulator's own flop missed on
  // the clock tree database in runs clean-2 (-0.109 ns) and rtl-3
  // (-0.727 ns). The pointer's block is marked keep as well as the copies',
  // because synthesis otherwise folds the pointer into scan_index and the
  // queue's compares share its fanout with the demodulator (run rtl-7).
  logic [5:0] scan_pointer_next;

  always_comb begin
    scan_pointer_next = scan_pointer;
    case (1'b1)
      scanning: begin
        if (rescan) begin
          scan_pointer_next = head;
        end else if (!scan_decide) begin
          scan_pointer_next = scan_pointer + 6'd1;
        end else if (!scan_ready) begin
          scan_pointer_next = head;
        end else if (scan_done) begin
          scan_pointer_next = scan_pointer + 6'd1;
        end else if (scan_stale) begin
          scan_pointer_next = (scanned_pointer == head) ? scan_pointer + 6'd1 : head;
        end else if (take) begin
          scan_pointer_next = scanned_pointer;
        end else begin
          scan_pointer_next = scan_pointer + 6'd1;
        end
      end
      finishing: begin
        scan_pointer_next = (entry_index == head) ? head + 6'd1 : head;
      end
    endcase
  end

  (* keep *)
  always_ff @(posedge demod_clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_pointer <= '0;
    end else begin
      scan_pointer <= scan_pointer_next;
    end
  end

  (* keep *)
  always_ff @(posedge demod_clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_index   <= '0;
      scan_one_hot <= 64'd1;
    end else begin
      scan_index   <= scan_pointer_next;
      scan_one_hot <= 64'd1 << scan_pointer_next;
    end
  end

  // cfg_index is a copy of cand that loads in every SCAN cycle. Its own
  // enable keeps it apart from cand, so the configuration read mux does not
  // load the cand flops.
  always_ff @(posedge demod_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_index <= '0;
    end else if (scanning) begin
      cfg_index <= scan_cand;
    end
  end

  // ==========================================================================
  // NCO and sample fetch
  // ==========================================================================

  logic [23:0] phase;
  logic [23:0] freq;
  logic [7:0]  step_count;
  logic [7:0]  symbol;
  logic [7:0]  sample_index;
  logic        issued;
  logic        issue_done;
  logic        phase_capture;
  logic [3:0]  phase_hot;

  logic signed [7:0] sample_i;
  logic signed [7:0] sample_q;
  logic signed [7:0] cos_value;
  logic signed [7:0] sin_value;
  logic signed [7:0] table_cos;
  logic signed [7:0] table_sin;

  assign sample_index  = offset + symbol;
  assign phase_capture = phase_hot[3];

  assign rd_chan = chan;
  assign rd_half = half;

  // The read strobe and word are registered on phase 0 for the phase 1 read,
  // so that the slot buffer's bank enables and address start at a flop.
  // Symbol and offset do not change between the two phases.
  logic run_next;

  assign run_next = (running | (stepping & (step_count == first_symbol_q))) & ~write_killed;

  always_ff @(posedge demod_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en   <= 1'b0;
      rd_word <= '0;
    end else begin
      rd_en   <= run_next & phase_hot[0] & ~issue_done;
      rd_word <= sample_index[7:2];
    end
  end

  bdet_trig_table u_table (
    .index     (phase[23:18]),
    .cos_value (table_cos),
    .sin_value (table_sin)
  );

  // ==========================================================================
  // Pipeline stages
  // ==========================================================================

  // One symbol a frame. The four products of the derotation share one
  // multiplier and the four products of the slicer share another, each
  // stepping through the frame phases.
  stage_t stage1;
  stage_t stage2;
  stage_t stage3;

  logic signed [15:0] product1;
  logic signed [15:0] sum_re;
  logic signed [15:0] sum_im;
  logic signed [8:0]  y_re;
  logic signed [8:0]  y_im;
  logic signed [7:0]  mult1_a;
  logic signed [7:0]  mult1_b;

  logic signed [9:0]  z_re;
  logic signed [9:0]  z_im;
  logic               pilot_symbol;
  logic               next_pilot;
  logic [4:0]         pilot_number;
  logic               pilot_i_neg;
  logic               pilot_q_neg;

  logic signed [10:0] reference_re;
  logic signed [10:0] reference_im;

  logic signed [19:0] product2;
  logic signed [19:0] u_re;
  logic signed [19:0] u_im;
  logic signed [8:0]  mult2_a;
  logic signed [10:0] mult2_b;

  logic [63:0] bits;
  logic        write_pending;
  logic        write_last;
  logic [2:0]  write_word;

  assign y_re = sum_re[15:7];
  assign y_im = sum_im[15:7];

  // The frame phase and the operand selects are decoded a cycle early into
  // local flops, to keep frame_phase and its long wire out of every enable.
  // The copies are exact while the gate is open, and the gate stays open
  // from the take to the end of the work.
  logic [1:0] next_phase;
  logic       select_first;
  logic       select_cos;
  logic       select_reference_re;

  assign next_phase = frame_phase + 2'd1;

  always_ff @(posedge demod_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_hot           <= 4'b0001;
      select_first        <= 1'b0;
      select_cos          <= 1'b0;
      select_reference_re <= 1'b0;
    end else begin
      phase_hot           <= 4'b0001 << next_phase;
      select_first        <= (next_phase == 2'd0) | (next_phase == 2'd3);
      select_cos          <= (next_phase == 2'd0) | (next_phase == 2'd2);
      select_reference_re <= (next_phase == 2'd2) | (next_phase == 2'd3);
    end
  end

  // derotation operands: xi COS, xq SIN, xq COS, xi SIN on phases 0 to 3
  assign mult1_a = select_first ? sample_i : sample_q;
  assign mult1_b = select_cos ? cos_value : sin_value;

  // slicer operands: y_re C_re, y_re C_im, y_im C_im, y_im C_re on phases 3, 0, 1, 2
  assign mult2_a = select_first ? y_re : y_im;
  assign mult2_b = select_reference_re ? reference_re : reference_im;

  // pilot signs
  assign pilot_symbol = (stage2.symbol[3:0] == 4'd0) | (stage2.symbol == 8'd255);
  assign next_pilot   = (stage1.symbol[3:0] == 4'd0) | (stage1.symbol == 8'd255);
  assign pilot_number = (stage2.symbol == 8'd255) ? 5'd16 : {1'b0, stage2.symbol[7:4]};
  assign pilot_i_neg  = PILOT_I[pilot_number];
  assign pilot_q_neg  = PILOT_Q[pilot_number];

  always_comb begin
    logic signed [9:0] wide_re;
    logic signed [9:0] wide_im;
    wide_re = 10'(y_re);
    wide_im = 10'(y_im);
    z_re    = (pilot_i_neg ? -wide_re : wide_re) + (pilot_q_neg ? -wide_im : wide_im);
    z_im    = (pilot_i_neg ? -wide_im : wide_im) - (pilot_q_neg ? -wide_re : wide_re);
  end

  // ==========================================================================
  // Pilot store
  // ==========================================================================

  // The first pass writes the part's pilot terms from entry 0 in symbol
  // order. The second pass shifts the store down at each pilot after the
  // part's first, which leaves pilot a in entry 0 and pilot b in entry 1.
  // Ahead of the first pilot of part 1, both are taken from entry 0.
  localparam int PILOTS = 17;

  logic signed [9:0] store_re [PILOTS];
  logic signed [9:0] store_im [PILOTS];
  logic [4:0]        pilot_count;
  logic              pilot_seen;
  logic              store_write;
  logic              slice_pilot;
  logic              store_shift;
  logic              pilot_pair;

  assign pilot_pair = pilot_seen & (pilot_count > 5'd1);

  // The store strobes are decoded on phase 0 and act on phase 1, to keep
  // frame_phase out of the enables of the 340 store flops.
  logic decode_strobes;

  assign decode_strobes = running & phase_hot[0];

  always_ff @(posedge demod_clk or negedge rst_n) begin
    if (!rst_n) begin
      store_write <= 1'b0;
      slice_pilot <= 1'b0;
      store_shift <= 1'b0;
    end else begin
      store_write <= decode_strobes & ~pass & stage2.valid & pilot_symbol;
      slice_pilot <= decode_strobes & pass & stage1.valid & next_pilot;
      store_shift <= decode_strobes & pass & stage1.valid & next_pilot & pilot_seen;
    end
  end

  always_ff @(posedge demod_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < PILOTS; j++) begin
        store_re[j] <= '0;
        store_im[j] <= '0;
      end
    end else begin
      for (int j = 0; j < PILOTS; j++) begin
        if (store_write && pilot_count == 5'(j)) begin
          store_re[j] <= z_re;
          store_im[j] <= z_im;
        end else if (store_shift && j < PILOTS - 1) begin
          store_re[j] <= store_re[j + 1];
          store_im[j] <= store_im[j + 1];
        end
      end
    end
  end

  // pilots written, then pilots left from entry 0
  always_ff @(posedge demod_clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_count <= '0;
      pilot_seen  <= 1'b0;
    end else if (starting) begin
      if (!pass) begin
        pilot_count <= '0;
      end
      pilot_seen <= 1'b0;
    end else begin
      if (store_write) begin
        pilot_count <= pilot_count + 5'd1;
      end else if (store_shift) begin
        pilot_count <= pilot_count - 5'd1;
      end
      if (slice_pilot) begin
        pilot_seen <= 1'b1;
      end
    end
  end

  // phase reference, loaded on phase 2 for the symbol in stage 1
  always_ff @(posedge demod_clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_re <= '0;
      reference_im <= '0;
    end else if (running && pass && phase_hot[2] && stage1.valid) begin
      reference_re <= 11'(store_re[0]) + 11'(pilot_pair ? store_re[1] : store_re[0]);
      reference_im <= 11'(store_im[0]) + 11'(pilot_pair ? store_im[1] : store_im[0]);
    end
  end

  // ==========================================================================
  // Fragment store writes
  // ==========================================================================

  // Part 0 owns the bytes below the boundary byte and part 1 the rest, so
  // the shared byte is written once, by part 1, with the saved bits merged.
  logic [6:0]  boundary_byte;
  logic [5:0]  saved_bits [CANDIDATES*2];
  logic [5:0]  saved_read;
  logic [5:0]  saved_write;

  // The offset is loaded long before the first write of a part, so a copy
  // one cycle behind keeps the offset subtraction off the write enable.
  always_ff @(posedge demod_clk or negedge rst_n) begin
    if (!rst_n) begin
      boundary_byte <= '0;
    end else begin
      boundary_byte <= boundary[8:2];
    end
  end

  assign saved_read    = saved_bits[{cand, frag[0]}];
  assign saved_write   = bits[8*boundary[4:2] +: 6];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      if (part) begin
        frag_wr_be[b] = {1'b0, write_word, 3'(b)} >= boundary_byte;
      end else begin
        frag_wr_be[b] = {1'b0, write_word, 3'(b)} < boundary_byte;
      end
    end
  end

  assign frag_wr_en   = running & write_pending & (frag_wr_be != 8'h00) & ~write_killed;
  assign frag_wr_sel  = frag[1];
  assign frag_wr_addr = {cand, frag[0], write_word};
  assign frag_wr_data = bits;

  // The saved byte is stored one cycle after its part's last write, from
  // the write's flops, which still hold then. Its enable reached the 384
  // store flops through the candidate write compare (run rtl-3).
  logic saved_go;

  always_ff @(posedge demod_clk or negedge rst_n) begin
    if (!rst_n) begin
      saved_go <= 1'b0;
    end else begin
      saved_go <= running & write_pending & write_last & ~part & ~write_killed;
    end
  end

  always_ff @(posedge demod_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < CANDIDATES * 2; s++) begin
        saved_bits[s] <= '0;
      end
    end else if (saved_go) begin
      saved_bits[{cand, frag[0]}] <= saved_write;
    end
  end

  // ==========================================================================
  // Decoder request
  // ==========================================================================

  assign dec_req_valid  = requesting & ~abort;
  assign request_go     = dec_req_valid & dec_req_ready;
  assign dec_req_cand   = cand;
  assign dec_req_parity = parity;
  assign dec_req_seq    = seq;
  assign dec_req_hyp    = hyp;

  // ==========================================================================
  // Control
  // ==========================================================================

  logic pass_end;

  assign pass_end = issue_done & ~issued & ~stage1.valid & ~stage2.valid & ~stage3.valid & ~write_pending;

  always_ff @(posedge demod_clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= SCAN;
      head            <= '0;
      fetch_valid     <= 1'b0;
      scan_decide     <= 1'b0;
      done_valid      <= 1'b0;
      done_index      <= '0;
      carry_done      <= 1'b0;
      carry_done_chan <= '0;
      entry_index     <= '0;
      cand            <= '0;
      frag            <= '0;
      parity          <= 1'b0;
      chan            <= '0;
      half            <= 1'b0;
      part            <= 1'b0;
      carry           <= 1'b0;
      skip            <= 1'b0;
      seq             <= '0;
      hyp             <= '0;
      abort           <= 1'b0;
      pass            <= 1'b0;
    end else begin
      done_valid <= 1'b0;
      carry_done <= 1'b0;

      // The queue register still holds the entry of the last scan step in
      // CONFIG, so its stale bit is ignored until PASS_START.
      if (configuring) begin
        abort <= write_killed;
      end else if (working) begin
        abort <= write_killed | scan_entry.stale;
      end

      // Every decision step loads the claim fields, which keeps the take
      // decision off their enables. They are used only after a take. A
      // deferred part 0 is finished without work, and the part 1 that
      // carries it starts with it, in the other half of its channel.
      if (scanning && scan_decide) begin
        entry_index <= scanned_pointer;
        cand        <= scan_cand;
        frag        <= scanned.claim.frag;
        parity      <= scanned.claim.parity;
        chan        <= scanned.claim.chan;
        half        <= scanned.claim.half ^ (scanned.claim.part & scanned.claim.defer);
        part        <= scanned.claim.part & ~scanned.claim.defer;
        carry       <= scanned.claim.part & scanned.claim.defer;
        skip        <= ~scanned.claim.part & scanned.claim.defer;
        seq         <= scanned.claim.seq;
        hyp         <= scanned.hyp;
        abort       <= cand_write & (cand_write_index == scan_cand);
      end

      case (1'b1)
        // The head moves over done entries so that it never falls behind
        // the queue's own head, which retires them.
        scanning: begin
          fetch_valid <= 1'b1;
          scan_decide <= fetch_valid;
          if (rescan) begin
            fetch_valid <= 1'b0;
            scan_decide <= 1'b0;
          end else if (scan_decide) begin
            if (!scan_ready) begin
              fetch_valid <= 1'b0;
              scan_decide <= 1'b0;
            end else if (scan_done) begin
              if (scanned_pointer == head) begin
                head <= next_pointer;
              end
            end else if (scan_stale) begin
              done_valid      <= 1'b1;
              done_index      <= scanned_pointer;
              carry_done      <= scanned.claim.part & scanned.claim.defer;
              carry_done_chan <= scanned.claim.chan;
              if (scanned_pointer == head) begin
                head <= next_pointer;
              end else begin
                fetch_valid <= 1'b0;
                scan_decide <= 1'b0;
              end
            end else if (take && scanned.claim.defer && !scanned.claim.part) begin
              fetch_valid <= 1'b0;
              scan_decide <= 1'b0;
              state       <= FINISH;
            end else if (take) begin
              fetch_valid <= 1'b0;
              scan_decide <= 1'b0;
              state       <= CONFIG;
            end
          end
        end

        configuring: begin
          pass  <= 1'b0;
          state <= PASS_START;
        end

        starting: begin
          state <= STEP;
        end

        stepping: begin
          if (step_count == first_symbol_q) begin
            state <= RUN;
          end
        end

        // Once a carried part 0 is written its slot samples are released
        // to the writer, and CONFIG again reloads the saved byte that it has
        // just stored.
        running: begin
          if (pass_end) begin
            if (!pass) begin
              pass  <= 1'b1;
              state <= PASS_START;
            end else if (carry) begin
              carry           <= 1'b0;
              part            <= 1'b1;
              half            <= ~half;
              state           <= CONFIG;
              carry_done      <= 1'b1;
              carry_done_chan <= chan;
            end else if (last_part) begin
              state <= REQUEST;
            end else begin
              state <= FINISH;
            end
          end
        end

        requesting: begin
          if (abort || dec_req_ready) begin
            state <= FINISH;
          end
        end

        finishing: begin
          done_valid      <= 1'b1;
          done_index      <= entry_index;
          carry_done      <= carry;
          carry_done_chan <= chan;
          state           <= SCAN;
          if (entry_index == head) begin
            head <= head + 6'd1;
          end
        end
      endcase

      // a stale claim stops the work at once
      if (working && !finishing && write_killed) begin
        state <= FINISH;
      end
    end
  end

  // ==========================================================================
  // Datapath
  // ==========================================================================

  // The configuration words are registered as they arrive and the
  // hypothesis terms are added at the pass start, which keeps the candidate
  // table's read mux and the adders in separate cycles.
  logic [23:0] freq_config;
  logic [15:0] rate_config;
  logic [5:0]  saved_byte;

  always_ff @(posedge demod_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset      <= '0;
      freq_config <= '0;
      rate_config <= '0;
      saved_byte  <= '0;
    end else if (configuring) begin
      offset      <= cfg_offset;
      freq_config <= cfg_freq;
      rate_config <= cfg_rate;
      saved_byte  <= saved_read;
    end
  end

  assign freq_step = freq_config + {9'(signed'({~hyp[3], hyp[2:0]})), 15'd0};

  always_ff @(posedge demod_clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_step <= '0;
    end else if (starting) begin
      rate_step <= 24'(signed'(rate_config)) + 24'(signed'({~hyp[5], hyp[4], 6'd0}));
    end
  end

  // NCO: initial steps up to the part's first symbol, then one step a symbol
  always_ff @(posedge demod_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase      <= '0;
      freq       <= '0;
      step_count <= '0;
    end else if (starting) begin
      phase      <= '0;
      freq       <= freq_step;
      step_count <= '0;
    end else if (stepping && step_count != first_symbol_q) begin
      phase      <= phase + freq;
      freq       <= freq + rate_step;
      step_count <= step_count + 8'd1;
    end else if (running && phase_capture && issued) begin
      phase <= phase + freq;
      freq  <= freq + rate_step;
    end
  end

  // symbol issue
  always_ff @(posedge demod_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol     <= '0;
      issued     <= 1'b0;
      issue_done <= 1'b0;
      sample_i   <= '0;
      sample_q   <= '0;
      cos_value  <= '0;
      sin_value  <= '0;
      stage1     <= '0;
      stage2     <= '0;
      stage3     <= '0;
    end else if (starting) begin
      symbol     <= first_symbol;
      issued     <= 1'b0;
      issue_done <= 1'b0;
      stage1     <= '0;
      stage2     <= '0;
      stage3     <= '0;
    end else if (running) begin
      if (rd_en) begin
        issued <= 1'b1;
      end
      if (phase_capture) begin
        stage1 <= '{valid: issued, symbol: symbol};
        stage2 <= stage1;
        stage3 <= stage2;
        if (issued) begin
          sample_i  <= rd_data[16*sample_index[1:0] + 8 +: 8];
          sample_q  <= rd_data[16*sample_index[1:0] +: 8];
          cos_value <= table_cos;
          sin_value <= table_sin;
          issued    <= 1'b0;
          symbol    <= symbol + 8'd1;
          if (symbol == last_symbol_q) begin
            issue_done <= 1'b1;
          end
        end
      end
    end
  end

  // derotation
  always_ff @(posedge demod_clk or negedge rst_n) begin
    if (!rst_n) begin
      product1 <= '0;
      sum_re   <= '0;
      sum_im   <= '0;
    end else if (running) begin
      product1 <= mult1_a * mult1_b;
      if (phase_hot[0]) begin
        sum_im <= sum_im - product1;
      end
      if (phase_hot[1]) begin
        sum_re <= product1;
      end
      if (phase_hot[2]) begin
        sum_re <= sum_re + product1;
      end
      if (phase_hot[3]) begin
        sum_im <= product1;
      end
    end
  end

  // slicer
  always_ff @(posedge demod_clk or negedge rst_n) begin
    if (!rst_n) begin
      product2 <= '0;
      u_re     <= '0;
      u_im     <= '0;
    end else if (running && pass) begin
      product2 <= mult2_a * mult2_b;
      if (phase_hot[0]) begin
        u_re <= product2;
      end
      if (phase_hot[1]) begin
        u_im <= -product2;
      end
      if (phase_hot[2]) begin
        u_re <= u_re + product2;
      end
      if (phase_hot[3]) begin
        u_im <= u_im + product2;
      end
    end
  end

  // symbol bits and word writes
  always_ff @(posedge demod_clk or negedge rst_n) begin
    if (!rst_n) begin
      bits          <= '0;
      write_pending <= 1'b0;
      write_last    <= 1'b0;
      write_word    <= '0;
    end else begin
      write_pending <= 1'b0;
      if (starting) begin
        bits <= {8{2'b00, saved_byte}};
      end else if (running && pass && phase_hot[0] && stage3.valid) begin
        bits[2*stage3.symbol[4:0]]     <= u_re[19];
        bits[2*stage3.symbol[4:0] + 1] <= u_im[19];
        if (stage3.symbol[4:0] == 5'd31 || stage3.symbol == last_symbol_q) begin
          write_pending <= 1'b1;
          write_last    <= stage3.symbol == last_symbol_q;
          write_word    <= stage3.symbol[7:5];
        end
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Parts written of each candidate's owner packet, read by the assertion
  // only and removed in synthesis, as skip is. The last part is checked in
  // REQUEST, before its own FINISH.
  logic [CANDIDATES-1:0][7:0] parts_written;
  logic [7:0]                 part_bit;
  logic [7:0]                 parts_needed;
  logic                       carry_end;

  assign part_bit     = 8'd1 << {frag, part};
  assign carry_end    = running & pass_end & pass & carry & ~write_killed;
  assign parts_needed = (offset == 8'd0) ? 8'h55 : 8'hFF;

  always_ff @(posedge demod_clk or negedge rst_n) begin
    if (!rst_n) begin
      parts_written <= '0;
    end else begin
      for (int c = 0; c < CANDIDATES; c++) begin
        if (cand_write && cand_write_index == 5'(c)) begin
          parts_written[c] <= '0;
        end else if (request_go && cand == 5'(c)) begin
          parts_written[c] <= '0;
        end else if (finishing && !abort && !skip && !last_part && cand == 5'(c)) begin
          parts_written[c] <= parts_written[c] | part_bit;
        end else if (carry_end && cand == 5'(c)) begin
          parts_written[c] <= parts_written[c] | part_bit;
        end
      end
    end
  end

  // eligibility one cycle old against the present view
  a_take_writable : assert property (@(posedge clk) disable iff (!rst_n)
                                     !take || ((scanned.claim.parity == owner_parity[scan_cand]) & ~handed_over[scan_cand] &
                                               ~(dec_busy & (dec_cand == scan_cand))))
    else $error("demodulator: claim taken that its candidate's owner or the decoder forbids");

  a_packet_whole : assert property (@(posedge clk) disable iff (!rst_n)
                                    !request_go || (parts_written[cand] | part_bit) == parts_needed)
    else $error("demodulator: packet handed to the decoder before all its parts are written");

endmodule
