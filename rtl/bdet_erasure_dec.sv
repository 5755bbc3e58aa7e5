// ============================================================================
// bdet_erasure_dec.sv
// Packet rebuild, CRC check and packet words
// ============================================================================

module bdet_erasure_dec (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  // candidate writes
  input  logic        cand_write,
  input  logic [4:0]  cand_write_index,
  input  logic        cand_command,

  // requests from the demodulator
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [4:0]  req_cand,
  input  logic        req_parity,
  input  logic [7:0]  req_seq,
  input  logic [5:0]  req_hyp,
  output logic        busy,
  output logic [4:0]  busy_cand,
  output logic        release_valid,
  output logic [4:0]  release_cand,

  // combiner
  input  logic [7:0]  done_seq,
  input  logic        done_seq_valid,
  input  logic        done_seq_new,
  output logic [4:0]  er_rd_cand,
  output logic        er_rd_parity,
  input  logic [3:0]  er_rd_flags,
  output logic        er_clear,
  output logic [4:0]  er_clear_cand,
  output logic        er_clear_parity,

  // fragment store writes
  input  logic        frag_wr_en,
  input  logic        frag_wr_sel,
  input  logic [8:0]  frag_wr_addr,
  input  logic [63:0] frag_wr_data,
  input  logic [7:0]  frag_wr_be,

  // packet words
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_first,
  output logic        out_last,

  // counters
  output logic [31:0] packets_sent,
  output logic [31:0] packets_erased,
  output logic [31:0] packets_crc_failed,
  output logic [31:0] packets_rebuilt
);

  localparam int CANDIDATES = 32;

  typedef enum logic [3:0] {
    IDLE,
    SELECT,
    FLAGS,
    ERASURES,
    READ,
    WAIT,
    CHECK_CRC,
    COMPARE,
    HEADER,
    SEND,
    FINISH
  } state_t;

  state_t state;

  // ==========================================================================
  // CRC-16, polynomial 0x1021, lowest bit number first
  // ==========================================================================

  function automatic logic [15:0] crc_step_16(input logic [15:0] crc_in, input logic [15:0] data);
    logic [15:0] crc;
    logic        feedback;
    crc = crc_in;
    for (int i = 0; i < 16; i++) begin
      feedback = crc[15] ^ data[i];
      crc      = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return crc;
  endfunction

  function automatic logic [15:0] crc_step_14(input logic [15:0] crc_in, input logic [13:0] data);
    logic [15:0] crc;
    logic        feedback;
    crc = crc_in;
    for (int i = 0; i < 14; i++) begin
      feedback = crc[15] ^ data[i];
      crc      = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return crc;
  endfunction

  // ==========================================================================
  // Request stage
  // ==========================================================================

  // A request is registered here and entered a cycle later, which keeps the
  // demodulator's candidate flops out of the 32-way decode. A candidate
  // write in the request cycle drops the registered request, because the
  // pending entries never see that write.
  logic       dec_clk;
  logic       request_valid;
  logic [4:0] request_cand;
  logic       request_parity;
  logic [7:0] request_seq;
  logic [5:0] request_hyp;

  always_ff @(posedge dec_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid  <= 1'b0;
      request_cand   <= '0;
      request_parity <= 1'b0;
      request_seq    <= '0;
      request_hyp    <= '0;
    end else begin
      request_valid <= req_valid & ~(cand_write & (cand_write_index == req_cand));
      if (req_valid) begin
        request_cand   <= req_cand;
        request_parity <= req_parity;
        request_seq    <= req_seq;
        request_hyp    <= req_hyp;
      end
    end
  end

  // ==========================================================================
  // Pending packets
  // ==========================================================================

  logic [CANDIDATES-1:0]      pending;
  logic [CANDIDATES-1:0]      pending_parity;
  logic [CANDIDATES-1:0][7:0] pending_seq;
  logic [CANDIDATES-1:0][5:0] pending_hyp;
  logic [CANDIDATES-1:0]      slot_combined;
  logic [CANDIDATES-1:0]      ready_seen;
  logic [CANDIDATES-1:0]      ready;
  logic [4:0]                 take_cand;
  logic [4:0]                 cand;
  logic                       take;
  logic                       write_hit;
  logic                       any_ready;
  logic [3:0]                 count_event;

  // The sequence compare is registered to keep it off the start path.
  always_comb begin
    for (int c = 0; c < CANDIDATES; c++) begin
      logic [7:0] distance;
      distance         = done_seq - pending_seq[c];
      slot_combined[c] = pending[c] & done_seq_valid & (distance < 8'd128);
      ready[c]         = ready_seen[c] & pending[c];
    end
  end

  always_ff @(posedge dec_clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen <= '0;
    end else begin
      ready_seen <= slot_combined;
    end
  end

  always_comb begin
    take_cand = '0;
    for (int c = CANDIDATES - 1; c >= 0; c--) begin
      if (ready[c]) begin
        take_cand = 5'(c);
      end
    end
  end

  // The candidate picked in IDLE is taken in SELECT, unless a candidate
  // write has cleared it by then or clears it in that cycle. A packet of the
  // old burst is then never decoded after the write.
  assign any_ready = |ready;
  assign write_hit = cand_write & (cand_write_index == cand);
  assign take      = (state == SELECT) & pending[cand] & ~write_hit;
  assign req_ready = 1'b1;

  always_ff @(posedge dec_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending        <= '0;
      pending_parity <= '0;
      pending_seq    <= '0;
      pending_hyp    <= '0;
    end else begin
      for (int c = 0; c < CANDIDATES; c++) begin
        if (cand_write && cand_write_index == 5'(c)) begin
          pending[c] <= 1'b0;
        end else if (request_valid && request_cand == 5'(c)) begin
          pending[c]        <= 1'b1;
          pending_parity[c] <= request_parity;
          pending_seq[c]    <= request_seq;
          pending_hyp[c]    <= request_hyp;
        end else if (take && cand == 5'(c)) begin
          pending[c] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic write_store0;
  logic write_store1;
  logic request_entered;

  // A pending packet's slot becomes combined only in the cycle after a
  // request is entered or after done_seq moves, so the gate opens in those
  // two cycles rather than on the 32 sequence compares, which missed as the
  // gate's enable at the clock tree stage (run clean-2). A candidate write
  // opens it through cand_command, which is high from the command's toggle
  // on, because cand_write itself missed as the enable (runs rtl-4, rtl-5).
  // Clocks in the cycles before the command is taken reload only pulses and
  // copies of unchanged values.
  always_ff @(posedge dec_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_entered <= 1'b0;
    end else begin
      request_entered <= request_valid;
    end
  end

  bdet_clock_gate u_gate (
    .clk     (clk),
    .en      (busy | any_ready | done_seq_new | request_entered | req_valid | request_valid | cand_command | frag_wr_en | write_store0 | write_store1 | (|count_event)),
    .test_en (test_en),
    .gclk    (dec_clk)
  );

  // ==========================================================================
  // Packet state
  // ==========================================================================

  logic        parity;
  logic [5:0]  hyp;
  logic [3:0]  flags;
  logic        rebuild;
  logic [1:0]  rebuild_frag;
  logic        send_pass;
  logic [4:0]  word_count;
  logic [1:0]  read_frag;
  logic        word_started;
  logic [1:0]  crc_chunk;
  logic [15:0] crc;
  logic        rewritten;

  logic [1:0]  word_frag;
  logic [2:0]  word_index;
  logic        word_rebuilt;
  logic        read_needed;
  logic        read_last;
  logic        last_word;

  assign word_frag    = word_count[4:3];
  assign word_index   = word_count[2:0];
  assign word_rebuilt = rebuild & (word_frag == rebuild_frag);
  assign read_needed  = word_rebuilt ? (read_frag != word_frag) : (read_frag == word_frag);
  assign read_last    = word_rebuilt ? (read_frag == 2'd3) : 1'b1;
  assign last_word    = word_count == 5'd23;

  assign busy            = state != IDLE;
  assign busy_cand       = cand;
  assign release_valid   = (state == FINISH) & ~rewritten;
  assign release_cand    = cand;
  assign er_rd_cand      = cand;
  assign er_rd_parity    = parity;
  assign er_clear        = (state == FINISH) & ~rewritten;
  assign er_clear_cand   = cand;
  assign er_clear_parity = parity;

  // After a candidate write during the decode, the packet still goes out but
  // sends no release or flag clear, because the write has already set the
  // owner parity and the erasure flags for the new burst.
  always_ff @(posedge dec_clk or negedge rst_n) begin
    if (!rst_n) begin
      rewritten <= 1'b0;
    end else if (state == SELECT) begin
      rewritten <= 1'b0;
    end else if (write_hit) begin
      rewritten <= 1'b1;
    end
  end

  // ==========================================================================
  // Fragment store
  // ==========================================================================

  // FRAG0 holds fragments 0 and 1, FRAG1 fragments 2 and 3. Each store
  // registers the write enable and byte enables of the demodulator's writes
  // to it, one cycle before they reach its pins, because the byte-enable
  // compare and the write's kill term crossed the east band into 64
  // byte-mask pins and missed after the route (run so-14). The write's data
  // and address come straight from demodulator flops, which hold for three
  // cycles after a write request. A registered write takes its memory in
  // its cycle, and a read of ours on that memory waits.
  logic [7:0] write_be0;
  logic [7:0] write_be1;

  always_ff @(posedge dec_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_store0 <= 1'b0;
      write_store1 <= 1'b0;
    end else begin
      write_store0 <= frag_wr_en & ~frag_wr_sel;
      write_store1 <= frag_wr_en & frag_wr_sel;
    end
  end

  always_ff @(posedge dec_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_be0 <= '0;
    end else if (frag_wr_en && !frag_wr_sel) begin
      write_be0 <= frag_wr_be;
    end
  end

  always_ff @(posedge dec_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_be1 <= '0;
    end else if (frag_wr_en && frag_wr_sel) begin
      write_be1 <= frag_wr_be;
    end
  end

  logic        read_try;
  logic        read_blocked;
  logic        read_go;
  logic        read_store0;
  logic        read_store1;
  logic [8:0]  read_addr;
  logic [63:0] rdata_store0;
  logic [63:0] rdata_store1;

  assign read_try     = (state == READ) & read_needed;
  assign read_blocked = read_frag[1] ? write_store1 : write_store0;
  assign read_go      = read_try & ~read_blocked;
  assign read_store0  = read_go & ~read_frag[1];
  assign read_store1  = read_go & read_frag[1];
  assign read_addr    = {cand, read_frag[0], word_index};

  bdet_sram_512x64 u_frag0 (
    .clk   (dec_clk),
    .en    (write_store0 | read_store0),
    .we    (write_store0),
    .addr  (write_store0 ? frag_wr_addr : read_addr),
    .wdata (frag_wr_data),
    .be    (write_be0),
    .rdata (rdata_store0)
  );

  bdet_sram_512x64 u_frag1 (
    .clk   (dec_clk),
    .en    (write_store1 | read_store1),
    .we    (write_store1),
    .addr  (write_store1 ? frag_wr_addr : read_addr),
    .wdata (frag_wr_data),
    .be    (write_be1),
    .rdata (rdata_store1)
  );

  // ==========================================================================
  // Read returns
  // ==========================================================================

  // A word is the fragment's own word, or for a rebuilt fragment the XOR of
  // the same word of the other three, gathered over its reads.
  logic        return1_valid;
  logic        return1_sel;
  logic        return1_first;
  logic        return1_last;
  logic        return2_valid;
  logic        return2_sel;
  logic        return2_first;
  logic        return2_last;
  logic [63:0] word;
  logic [63:0] return_data;

  assign return_data = return2_sel ? rdata_store1 : rdata_store0;

  always_ff @(posedge dec_clk or negedge rst_n) begin
    if (!rst_n) begin
      return1_valid <= 1'b0;
      return1_sel   <= 1'b0;
      return1_first <= 1'b0;
      return1_last  <= 1'b0;
      return2_valid <= 1'b0;
      return2_sel   <= 1'b0;
      return2_first <= 1'b0;
      return2_last  <= 1'b0;
    end else begin
      return1_valid <= read_go;
      return1_sel   <= read_frag[1];
      return1_first <= ~word_started;
      return1_last  <= read_last;
      return2_valid <= return1_valid;
      return2_sel   <= return1_sel;
      return2_first <= return1_first;
      return2_last  <= return1_last;
    end
  end

  always_ff @(posedge dec_clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else if (return2_valid) begin
      word <= return2_first ? return_data : word ^ return_data;
    end
  end

  // ==========================================================================
  // Packet output
  // ==========================================================================

  logic [63:0] header;

  assign header    = {48'h0, hyp, flags, parity, cand};
  assign out_valid = (state == HEADER) | (state == SEND);
  assign out_first = state == HEADER;
  assign out_last  = (state == SEND) & last_word;
  assign out_data  = (state == HEADER) ? header : word;

  // ==========================================================================
  // Control
  // ==========================================================================

  logic [1:0]  flag_count;
  logic [1:0]  erased_frag;
  logic [4:0]  next_count;
  logic [1:0]  next_first_read;
  logic [15:0] crc_received;

  // The flags come from the combiner's read multiplexer, so they are
  // registered in FLAGS and counted from that register in ERASURES.

  // erasure count, saturating at two
  always_comb begin
    flag_count = 2'd0;
    for (int f = 0; f < 4; f++) begin
      if (flags[f] && flag_count != 2'd2) begin
        flag_count = flag_count + 2'd1;
      end
    end
  end

  // lowest erased data fragment
  always_comb begin
    erased_frag = 2'd0;
    for (int f = 2; f >= 0; f--) begin
      if (flags[f]) begin
        erased_frag = 2'(f);
      end
    end
  end

  // a rebuilt word reads the other fragments, starting from fragment 0
  assign next_count      = word_count + 5'd1;
  assign next_first_read = (rebuild && next_count[4:3] == rebuild_frag) ? 2'd0 : next_count[4:3];
  assign crc_received    = word[61:46];

  always_ff @(posedge dec_clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      cand         <= '0;
      parity       <= 1'b0;
      hyp          <= '0;
      flags        <= '0;
      rebuild      <= 1'b0;
      rebuild_frag <= '0;
      send_pass    <= 1'b0;
      word_count   <= '0;
      read_frag    <= '0;
      word_started <= 1'b0;
      crc_chunk    <= '0;
      crc          <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (any_ready) begin
            cand  <= take_cand;
            state <= SELECT;
          end
        end

        SELECT: begin
          if (take) begin
            parity <= pending_parity[cand];
            hyp    <= pending_hyp[cand];
            state  <= FLAGS;
          end else begin
            state <= IDLE;
          end
        end

        FLAGS: begin
          flags <= er_rd_flags;
          state <= ERASURES;
        end

        ERASURES: begin
          rebuild      <= (flag_count == 2'd1) & ~flags[3];
          rebuild_frag <= erased_frag;
          send_pass    <= 1'b0;
          word_count   <= '0;
          read_frag    <= '0;
          word_started <= 1'b0;
          crc          <= 16'hFFFF;
          if (flag_count == 2'd2) begin
            state <= FINISH;
          end else begin
            state <= READ;
          end
        end

        READ: begin
          if (read_go || !read_needed) begin
            if (read_go) begin
              word_started <= 1'b1;
            end
            if (read_last) begin
              state <= WAIT;
            end else begin
              read_frag <= read_frag + 2'd1;
            end
          end
        end

        WAIT: begin
          if (return2_valid && return2_last) begin
            crc_chunk <= '0;
            state     <= send_pass ? SEND : CHECK_CRC;
          end
        end

        // The last word of fragment 2 ends the CRC after 14 bits, at bit 493.
        CHECK_CRC: begin
          crc_chunk <= crc_chunk + 2'd1;
          if (last_word && crc_chunk == 2'd2) begin
            crc   <= crc_step_14(crc, word[45:32]);
            state <= COMPARE;
          end else begin
            crc <= crc_step_16(crc, word[16*crc_chunk +: 16]);
            if (crc_chunk == 2'd3) begin
              word_count   <= next_count;
              word_started <= 1'b0;
              read_frag    <= next_first_read;
              state        <= READ;
            end
          end
        end

        COMPARE: begin
          if (crc == crc_received) begin
            send_pass    <= 1'b1;
            word_count   <= '0;
            read_frag    <= '0;
            word_started <= 1'b0;
            state        <= HEADER;
          end else begin
            state <= FINISH;
          end
        end

        HEADER: begin
          if (out_ready) begin
            state <= READ;
          end
        end

        SEND: begin
          if (out_ready) begin
            if (last_word) begin
              state <= FINISH;
            end else begin
              word_count   <= next_count;
              word_started <= 1'b0;
              read_frag    <= next_first_read;
              state        <= READ;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  // Events are registered ahead of the counters. Each counter is split into
  // 16-bit halves, and the high half counts when a flop notes that the low
  // half is all ones, so no carry runs through 32 bits in one cycle and
  // every edge holds an exact value.
  logic [3:0][31:0] count_value;
  logic [3:0]       count_low_full;

  always_ff @(posedge dec_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_event    <= '0;
      count_value    <= '0;
      count_low_full <= '0;
    end else begin
      count_event[0] <= (state == SEND) & out_ready & last_word;
      count_event[1] <= (state == ERASURES) & (flag_count == 2'd2);
      count_event[2] <= (state == COMPARE) & (crc != crc_received);
      count_event[3] <= (state == SEND) & out_ready & last_word & rebuild;

      for (int k = 0; k < 4; k++) begin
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

  assign packets_sent       = count_value[0];
  assign packets_erased     = count_value[1];
  assign packets_crc_failed = count_value[2];
  assign packets_rebuilt    = count_value[3];

endmodule
