// ============================================================================
// bdet_lane_seq.sv
// Lane sequencer: claims, NCO start states, sample broadcast
// ============================================================================

module bdet_lane_seq
  import bdet_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  // candidate writes
  input  logic        cand_write,
  input  logic [4:0]  cand_write_index,

  // claim queue test pointer
  input  logic        test_valid,
  input  logic [5:0]  test_index,
  input  claim_t      test_claim,
  input  logic        test_stale,
  output logic        test_take,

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

  // lanes
  output logic        lane_en,
  output logic [15:0] bc_sample,
  output logic        bc_first,
  output logic        bc_last,
  output logic        bc_in_part_next,
  output logic        bc_pilot,
  output logic        bc_pilot_i,
  output logic        bc_pilot_q,
  output logic        bc_load_next,
  output logic        chain_shift,
  output logic [65:0] chain_data,

  // combiner
  output logic        pass_open,
  output logic        pass_close,
  output logic [2:0]  pass_number,
  output logic        stale_valid,
  output logic [5:0]  claim_index,
  output logic [4:0]  claim_cand,
  output logic [1:0]  claim_frag,
  output logic        claim_parity,
  output logic        claim_part,
  output logic        claim_collided,
  output logic        claim_last,
  output logic [7:0]  claim_seq,
  output logic        claim_written,
  output logic        claim_short,
  output logic        claim_single,
  input  logic        comb_idle,

  output logic [31:0] lane_busy_cycles
);

  localparam int PASSES = (HYPOTHESES + LANES - 1) / LANES;

  localparam logic [2:0] LAST_PASS = 3'(PASSES - 1);
  localparam logic [3:0] LAST_LANE = 4'(LANES - 1);

  // ==========================================================================
  // Control state, on the free-running clock
  // ==========================================================================

  typedef enum logic [3:0] {
    WALK_IDLE,
    WALK_FETCH,
    WALK_LOAD,
    WALK_CONFIG,
    WALK_CALC_K,
    WALK_CALC_T,
    WALK_INIT,
    WALK_READY,
    WALK_FILL,
    WALK_STALE
  } walk_state_t;

  typedef enum logic [1:0] {
    CHAIN_EMPTY,
    CHAIN_READY,
    CHAIN_STARTED
  } chain_state_t;

  walk_state_t  walk_state;
  chain_state_t chain_state;
  logic [3:0]   step;
  logic [2:0]   walk_pass;
  logic         take_written;
  logic         write_at_take;
  logic [4:0]   write_index_at_take;
  logic         run_active;
  logic         run_written;
  logic [5:0]   run_word;
  logic [2:0]   run_pass;
  logic         issue_valid;
  logic         issue_first;
  logic [5:0]   issue_word;
  logic         return_valid;
  logic         return_first;
  logic [5:0]   return_word;
  logic         shift_valid;
  logic [1:0]   shift_slot;
  logic [5:0]   shift_word;
  logic         bc_valid;
  logic         bc_load;
  logic [2:0]   drain;
  logic         start;
  logic         issue;

  logic         start_next;
  logic         issue_next;
  logic         chain_ready_next;
  logic         new_test;
  logic         all_idle;
  logic         take_match;
  logic         late_match;
  logic         run_match;

  claim_t       take_claim;
  logic [5:0]   take_index;
  claim_t       run_claim;

  assign test_take  = (walk_state == WALK_IDLE) & test_valid;
  assign take_match = cand_write & (cand_write_index == take_claim.cand);
  assign late_match = write_at_take & (write_index_at_take == take_claim.cand);
  assign run_match  = cand_write & (cand_write_index == run_claim.cand);

  // A pass starts one cycle ahead of its first read, on frame phase 3.
  // start and issue are decoded a cycle early into flops, because
  // frame_phase comes from the slot buffer in another region and start
  // loads the whole claim under test.
  assign new_test         = run_pass == LAST_PASS;
  assign chain_ready_next = (chain_shift & (step == LAST_LANE)) | ((chain_state == CHAIN_READY) & ~bc_load);
  assign start_next       = (frame_phase == 2'd2) & ~run_active & chain_ready_next;
  assign issue_next       = (frame_phase == 2'd3) & (run_active | start);

  assign all_idle = ~run_active & (chain_state == CHAIN_EMPTY) & ~issue_valid &
                    ~return_valid & ~shift_valid & ~bc_valid & (drain == 3'd0) & comb_idle;

  // --------------------------------------------------------------------------
  // Claim walker
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_state          <= WALK_IDLE;
      step                <= '0;
      walk_pass           <= '0;
      take_written        <= 1'b0;
      write_at_take       <= 1'b0;
      write_index_at_take <= '0;
      stale_valid         <= 1'b0;
    end else begin
      stale_valid <= 1'b0;

      // A candidate write in the take cycle is compared with the registered
      // claim one cycle later, to keep the queue read mux off this path. The
      // flag is first read at the start of the test, many cycles on.
      write_at_take <= test_take & cand_write;
      if (test_take) begin
        write_index_at_take <= cand_write_index;
      end

      if (test_take) begin
        take_written <= 1'b0;
      end else if (take_match || late_match) begin
        take_written <= 1'b1;
      end

      case (walk_state)
        WALK_IDLE: begin
          if (test_valid) begin
            walk_state <= test_stale ? WALK_STALE : WALK_FETCH;
          end
        end

        WALK_FETCH: begin
          walk_state <= WALK_LOAD;
        end

        WALK_LOAD: begin
          walk_state <= WALK_CONFIG;
        end

        WALK_CONFIG: begin
          step       <= '0;
          walk_state <= WALK_CALC_K;
        end

        WALK_CALC_K: begin
          step <= step + 4'd1;
          if (step == 4'd7) begin
            step       <= '0;
            walk_state <= WALK_CALC_T;
          end
        end

        WALK_CALC_T: begin
          step <= step + 4'd1;
          if (step == 4'd14) begin
            walk_state <= WALK_INIT;
          end
        end

        WALK_INIT: begin
          walk_pass  <= '0;
          walk_state <= WALK_READY;
        end

        WALK_READY: begin
          if (chain_state == CHAIN_EMPTY) begin
            step       <= '0;
            walk_state <= WALK_FILL;
          end
        end

        WALK_FILL: begin
          step <= step + 4'd1;
          if (step == LAST_LANE) begin
            walk_pass  <= walk_pass + 3'd1;
            walk_state <= (walk_pass == LAST_PASS) ? WALK_IDLE : WALK_READY;
          end
        end

        WALK_STALE: begin
          if (all_idle) begin
            stale_valid <= 1'b1;
            walk_state  <= WALK_IDLE;
          end
        end
      endcase
    end
  end

  assign chain_shift = walk_state == WALK_FILL;

  // --------------------------------------------------------------------------
  // Pass runner
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start       <= 1'b0;
      issue       <= 1'b0;
      chain_state <= CHAIN_EMPTY;
      run_active  <= 1'b0;
      run_written <= 1'b0;
      run_word    <= '0;
      run_pass    <= LAST_PASS;
      pass_open   <= 1'b0;
      pass_close  <= 1'b0;
    end else begin
      start      <= start_next;
      issue      <= issue_next;
      pass_open  <= start;
      pass_close <= issue & (run_word == 6'd63);

      if (chain_shift && step == LAST_LANE) begin
        chain_state <= CHAIN_READY;
      end else if (start) begin
        chain_state <= CHAIN_STARTED;
      end else if (bc_load) begin
        chain_state <= CHAIN_EMPTY;
      end

      if (start && new_test) begin
        run_written <= take_written | take_match;
      end else if (run_match) begin
        run_written <= 1'b1;
      end

      if (start) begin
        run_active <= 1'b1;
        run_word   <= '0;
        run_pass   <= new_test ? 3'd0 : run_pass + 3'd1;
      end else if (issue) begin
        run_word <= run_word + 6'd1;
        if (run_word == 6'd63) begin
          run_active <= 1'b0;
        end
      end
    end
  end

  assign rd_en   = issue;
  assign rd_chan = run_claim.chan;
  assign rd_half = run_claim.half;
  assign rd_word = run_word;

  // --------------------------------------------------------------------------
  // Read return and sample shifter control
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid  <= 1'b0;
      issue_first  <= 1'b0;
      issue_word   <= '0;
      return_valid <= 1'b0;
      return_first <= 1'b0;
      return_word  <= '0;
      shift_valid  <= 1'b0;
      shift_slot   <= '0;
      shift_word   <= '0;
    end else begin
      issue_valid  <= issue;
      issue_first  <= issue & (run_word == 6'd0);
      issue_word   <= run_word;
      return_valid <= issue_valid;
      return_first <= issue_first;
      return_word  <= issue_word;

      if (return_valid) begin
        shift_valid <= 1'b1;
        shift_slot  <= '0;
        shift_word  <= return_word;
      end else if (shift_valid) begin
        shift_slot <= shift_slot + 2'd1;
        if (shift_slot == 2'd3) begin
          shift_valid <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Broadcast flags
  // --------------------------------------------------------------------------

  logic [7:0] sample_index;
  logic [7:0] symbol;
  logic       in_part;
  logic       pilot_last;
  logic [4:0] pilot_number;
  logic [7:0] shift_offset;
  logic       shift_part;

  // fragment symbol k = s - o modulo 256 holds for both parts
  assign sample_index = {shift_word, shift_slot};
  assign symbol       = sample_index - shift_offset;
  assign in_part      = shift_part ? (sample_index < shift_offset) : (sample_index >= shift_offset);
  assign pilot_last   = symbol == 8'd255;
  assign pilot_number = pilot_last ? 5'd16 : {1'b0, symbol[7:4]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_valid   <= 1'b0;
      bc_first   <= 1'b0;
      bc_last    <= 1'b0;
      bc_pilot   <= 1'b0;
      bc_pilot_i <= 1'b0;
      bc_pilot_q <= 1'b0;
      bc_load    <= 1'b0;
      drain      <= '0;
    end else begin
      bc_valid   <= shift_valid;
      bc_first   <= shift_valid & (sample_index == 8'd0);
      bc_last    <= shift_valid & (sample_index == 8'd255);
      bc_pilot   <= shift_valid & in_part & ((symbol[3:0] == 4'd0) | pilot_last);
      bc_pilot_i <= PILOT_I[pilot_number];
      bc_pilot_q <= PILOT_Q[pilot_number];
      bc_load    <= bc_load_next;

      // lanes keep their clock until the last metric has left the pipeline
      if (bc_valid) begin
        drain <= 3'd7;
      end else if (drain != 3'd0) begin
        drain <= drain - 3'd1;
      end
    end
  end

  // The lanes register bc_load_next and bc_in_part_next themselves, so the
  // gate also opens for the cycle ahead of the load.
  assign bc_load_next    = return_valid & return_first;
  assign bc_in_part_next = shift_valid & in_part;
  assign lane_en         = bc_valid | bc_load | bc_load_next | chain_shift | (drain != 3'd0);

  // ==========================================================================
  // Datapath, on the gated clock
  // ==========================================================================

  logic seq_en;
  logic gclk;

  assign seq_en = test_valid | (walk_state != WALK_IDLE) | (chain_state != CHAIN_EMPTY) |
                  run_active | issue_valid | return_valid | shift_valid | bc_valid;

  bdet_clock_gate u_gate (
    .clk     (clk),
    .en      (seq_en),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // --------------------------------------------------------------------------
  // Taken claim
  // --------------------------------------------------------------------------

  logic [7:0]  take_offset;
  logic [23:0] take_freq;
  logic [15:0] take_rate;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      take_claim  <= '0;
      take_index  <= '0;
      take_offset <= '0;
      take_freq   <= '0;
      take_rate   <= '0;
    end else begin
      if (test_take) begin
        take_claim <= test_claim;
        take_index <= test_index;
      end
      if (walk_state == WALK_LOAD) begin
        take_offset <= cfg_offset;
        take_freq   <= cfg_freq;
        take_rate   <= cfg_rate;
      end
    end
  end

  // The candidate table registers the entry at this index, and the walk
  // takes it in WALK_LOAD. The index has a flop of its own that placement
  // can put beside the table's read multiplexer. It is clocked by clk to keep
  // synthesis from merging it with take_claim.cand.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_index <= '0;
    end else if (test_take) begin
      cfg_index <= test_claim.cand;
    end
  end

  // --------------------------------------------------------------------------
  // Start terms and hypothesis walk
  // --------------------------------------------------------------------------

  // During the calculation coef_p and coef_f hold Fc - 2^18 and Rc - 128,
  // shifted one place a step. Afterwards they hold the increments that move
  // the walk from fi = 15 to the next rate row.
  logic [7:0]  k0;
  logic [7:0]  k0_next;
  logic [15:0] k0_minus_one;
  logic [15:0] t_twice;
  logic [14:0] t_value;
  logic [23:0] coef_p;
  logic [23:0] coef_f;
  logic [23:0] walk_phase;
  logic [23:0] walk_freq;
  logic [16:0] walk_rate;
  logic [6:0]  walk_hyp;
  logic [8:0]  k0_times_15;
  logic        k0_bit;
  logic        t_bit;
  logic        row_end;

  assign k0_next     = take_claim.part ? 8'(-take_offset) : 8'd0;
  assign t_value     = t_twice[15:1];
  assign k0_times_15 = 9'({k0, 4'd0} - {4'd0, k0});
  assign k0_bit      = k0[step[2:0]];
  assign t_bit       = t_value[step];
  assign row_end     = walk_hyp[3:0] == 4'd15;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      k0           <= '0;
      k0_minus_one <= '0;
      t_twice      <= '0;
      coef_p       <= '0;
      coef_f       <= '0;
      walk_phase   <= '0;
      walk_freq    <= '0;
      walk_rate    <= '0;
      walk_hyp     <= '0;
    end else begin
      case (walk_state)
        WALK_CONFIG: begin
          k0           <= k0_next;
          k0_minus_one <= {8'd0, k0_next - 8'd1};
          t_twice      <= '0;
          coef_p       <= take_freq - 24'h04_0000;
          coef_f       <= {{8{take_rate[15]}}, take_rate} - 24'd128;
          walk_phase   <= '0;
          walk_freq    <= take_freq - 24'h04_0000;
          walk_rate    <= {take_rate[15], take_rate} - 17'd128;
        end

        // P0 += k0 (Fc - 2^18), F0 += k0 (Rc - 128), 2T += k0 (k0 - 1)
        WALK_CALC_K: begin
          if (k0_bit) begin
            walk_phase <= walk_phase + coef_p;
            walk_freq  <= walk_freq + coef_f;
            t_twice    <= t_twice + k0_minus_one;
          end
          coef_p       <= coef_p << 1;
          coef_f       <= coef_f << 1;
          k0_minus_one <= k0_minus_one << 1;
          if (step == 4'd7) begin
            coef_f <= {{7{walk_rate[16]}}, walk_rate};
          end
        end

        // P0 += T (Rc - 128)
        WALK_CALC_T: begin
          if (t_bit) begin
            walk_phase <= walk_phase + coef_f;
          end
          coef_f <= coef_f << 1;
        end

        WALK_INIT: begin
          coef_p   <= {3'd0, t_value, 6'd0} - {k0_times_15, 15'd0};
          coef_f   <= {10'd0, k0, 6'd0} - 24'h07_8000;
          walk_hyp <= '0;
        end

        WALK_FILL: begin
          walk_hyp <= walk_hyp + 7'd1;
          if (row_end) begin
            walk_phase <= walk_phase + coef_p;
            walk_freq  <= walk_freq + coef_f;
            walk_rate  <= walk_rate + 17'd64;
          end else begin
            walk_phase <= walk_phase + {1'b0, k0, 15'd0};
            walk_freq  <= walk_freq + 24'h00_8000;
          end
        end

        default: begin
        end
      endcase
    end
  end

  assign chain_data = {~walk_hyp[6], walk_rate, walk_freq, walk_phase};

  // --------------------------------------------------------------------------
  // Claim under test
  // --------------------------------------------------------------------------

  logic [5:0] run_index;
  logic [7:0] run_offset;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      run_claim  <= '0;
      run_index  <= '0;
      run_offset <= '0;
    end else if (start && new_test) begin
      run_claim  <= take_claim;
      run_index  <= take_index;
      run_offset <= take_offset;
    end
  end

  // the claim under test goes with each pass, a stale claim on its own
  assign claim_index    = stale_valid ? take_index : run_index;
  assign claim_cand     = stale_valid ? take_claim.cand : run_claim.cand;
  assign claim_frag     = stale_valid ? take_claim.frag : run_claim.frag;
  assign claim_parity   = stale_valid ? take_claim.parity : run_claim.parity;
  assign claim_part     = stale_valid ? take_claim.part : run_claim.part;
  assign claim_collided = stale_valid ? take_claim.collided : run_claim.collided;
  assign claim_last     = stale_valid ? take_claim.last : run_claim.last;
  assign claim_seq      = stale_valid ? take_claim.seq : run_claim.seq;
  assign claim_written  = run_written;
  assign claim_short    = run_offset[7:5] == 3'b111;
  assign claim_single   = run_offset[7:4] == 4'hF;
  assign pass_number    = run_pass;

  // --------------------------------------------------------------------------
  // Sample shifter and broadcast data
  // --------------------------------------------------------------------------

  logic [63:0] shift_data;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      shift_data   <= '0;
      shift_offset <= '0;
      shift_part   <= 1'b0;
      bc_sample    <= '0;
    end else begin
      if (return_valid) begin
        shift_data <= rd_data;
      end else if (shift_valid) begin
        shift_data <= {16'd0, shift_data[63:16]};
      end
      if (return_valid && return_first) begin
        shift_offset <= run_offset;
        shift_part   <= run_claim.part;
      end
      if (shift_valid) begin
        bc_sample <= shift_data[15:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Busy counter
  // --------------------------------------------------------------------------

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      lane_busy_cycles <= '0;
    end else if (bc_valid) begin
      lane_busy_cycles <= lane_busy_cycles + 32'd1;
    end
  end

endmodule
