// ============================================================================
// bdet_slot_writer.sv
// Sample writes into slot halves, slot closing
// ============================================================================

module bdet_slot_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  // sample FIFO
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [20:0] in_data,

  // slot buffer
  output logic        wr_req,
  output logic [3:0]  wr_chan,
  output logic        wr_half,
  output logic [7:0]  wr_index,
  output logic [15:0] wr_sample,
  input  logic        wr_ack,

  // claim queue and candidate table
  input  logic [31:0] half_busy,
  input  logic [15:0] carry_busy,
  output logic        close_req,
  output logic [3:0]  close_chan,
  output logic        close_half,
  output logic        close_empty,
  input  logic        close_done,

  output logic [31:0] slot_errors
);

  typedef enum logic [2:0] {
    TAKE,
    DECIDE,
    WAIT_HALF,
    WRITE,
    CLOSE,          // after the 256th sample
    SWEEP           // end of the slot time
  } writer_state_t;

  writer_state_t state;

  // sample under work
  logic        sample_start;
  logic [3:0]  sample_chan;
  logic [15:0] sample_iq;
  logic        slot_half;
  logic [7:0]  slot_index;

  // slot state of each channel
  logic [15:0]      chan_open;
  logic [15:0]      chan_half;
  logic [15:0][7:0] chan_index;
  logic [15:0]      chan_used;
  logic [15:0]      chan_in_time;

  // end of the slot time
  logic       sweep_then_open;
  logic [3:0] closing_chan;

  // The other half's busy flag is registered on its way out of the claim
  // queue, so WAIT_HALF looks at it from its second cycle on. A half turns
  // busy only through a close of the writer's own, so a one-cycle-old flag
  // never opens a busy half.
  logic       other_half_busy;
  logic [4:0] other_half;
  logic       half_checked;
  logic       slot_error;

  // ==========================================================================
  // Events
  // ==========================================================================

  logic opens_slot;
  logic write_held;
  logic time_end_go;
  logic take_go;
  logic decide_go;
  logic open_go;
  logic write_go;
  logic last_write;
  logic sweep_close;
  logic sweep_skip;
  logic sweep_done;
  logic close_go;

  // A sample without the start flag on a channel that has had a slot since
  // the core reset, but has none open, has lost its slot start.
  assign opens_slot  = sample_start | (~chan_open[sample_chan] & chan_used[sample_chan]);

  // A sample at index 224 or above waits while a queued part 1 on its
  // channel carries a deferred part 0, whose samples lie at those indices
  // of the channel's other half.
  assign write_held  = carry_busy[sample_chan] & (chan_index[sample_chan][7:5] == 3'b111);

  assign take_go     = (state == TAKE) & in_valid;
  assign decide_go   = state == DECIDE;
  assign time_end_go = decide_go & opens_slot & chan_in_time[sample_chan];
  assign open_go     = (state == WAIT_HALF) & half_checked & ~other_half_busy;
  assign write_go    = (state == WRITE) & wr_ack;
  assign last_write  = write_go & (slot_index == 8'd255);
  assign sweep_close = (state == SWEEP) & (chan_open[closing_chan] | (closing_chan == 4'd15));
  assign sweep_skip  = (state == SWEEP) & ~sweep_close;
  assign sweep_done  = sweep_close & close_done & (closing_chan == 4'd15);
  assign close_go    = ((state == CLOSE) | sweep_close) & close_done;

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  // The gates are also open during reset, because simulators apply an
  // asynchronous reset to a flop only on an edge of its reset or its clock.
  logic work_clk;
  logic chan_clk;
  logic error_clk;

  bdet_clock_gate u_work_gate (
    .clk     (clk),
    .en      (~rst_n | take_go | decide_go | open_go | last_write | sweep_skip | close_go),
    .test_en (test_en),
    .gclk    (work_clk)
  );

  bdet_clock_gate u_chan_gate (
    .clk     (clk),
    .en      (~rst_n | open_go | write_go | close_go),
    .test_en (test_en),
    .gclk    (chan_clk)
  );

  bdet_clock_gate u_error_gate (
    .clk     (clk),
    .en      (~rst_n | slot_error),
    .test_en (test_en),
    .gclk    (error_clk)
  );

  // ==========================================================================
  // Control
  // ==========================================================================

  // other_half_busy is read only in the cycle after a WAIT_HALF cycle, so it
  // loads only in WAIT_HALF. The half to wait for is registered in DECIDE, so
  // that the wide fan-out of sample_chan and slot_half stays off this select.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      other_half      <= '0;
      other_half_busy <= 1'b1;
      half_checked    <= 1'b0;
    end else begin
      if (decide_go) begin
        other_half <= {sample_chan, ~chan_half[sample_chan]};
      end
      if (state == WAIT_HALF) begin
        other_half_busy <= half_busy[other_half];
      end
      half_checked <= state == WAIT_HALF;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= TAKE;
      slot_error <= 1'b0;
    end else begin
      slot_error <= 1'b0;
      case (state)

        TAKE: begin
          if (in_valid) begin
            state <= DECIDE;
          end
        end

        DECIDE: begin
          if (time_end_go) begin
            state <= SWEEP;
          end else if (opens_slot) begin
            state <= WAIT_HALF;
          end else if (chan_open[sample_chan] && !write_held) begin
            state <= WRITE;
          end else if (chan_open[sample_chan]) begin
            state <= DECIDE;
          end else begin
            slot_error <= 1'b1;
            state      <= TAKE;
          end
        end

        WAIT_HALF: begin
          if (open_go) begin
            state <= WRITE;
          end
        end

        WRITE: begin
          if (last_write && sample_chan == 4'd15) begin
            state <= SWEEP;
          end else if (last_write) begin
            state <= CLOSE;
          end else if (wr_ack) begin
            state <= TAKE;
          end
        end

        CLOSE: begin
          if (close_done) begin
            state <= TAKE;
          end
        end

        SWEEP: begin
          if (sweep_done && sweep_then_open) begin
            state <= WAIT_HALF;
          end else if (sweep_done) begin
            state <= TAKE;
          end
        end

        default: begin
          state <= TAKE;
        end

      endcase
    end
  end

  // ==========================================================================
  // Sample under work
  // ==========================================================================

  // A slot opened without its start sample begins at index 1.
  always_ff @(posedge work_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_start <= 1'b0;
      sample_chan  <= '0;
      sample_iq    <= '0;
      slot_half    <= 1'b0;
      slot_index   <= '0;
    end else if (take_go) begin
      sample_start <= in_data[20];
      sample_chan  <= in_data[19:16];
      sample_iq    <= in_data[15:0];
    end else if (decide_go) begin
      slot_half  <= chan_half[sample_chan];
      slot_index <= chan_index[sample_chan];
    end else if (open_go) begin
      slot_half  <= ~slot_half;
      slot_index <= {7'd0, ~sample_start};
    end
  end

  // Channel to close. A sweep at the end of the slot time steps it from
  // channel 0 to 15. It is a register of its own, because it feeds the claim
  // match across all candidates.
  always_ff @(posedge work_clk or negedge rst_n) begin
    if (!rst_n) begin
      close_chan      <= '0;
      sweep_then_open <= 1'b0;
    end else if (time_end_go) begin
      close_chan      <= '0;
      sweep_then_open <= 1'b1;
    end else if (last_write) begin
      close_chan      <= (sample_chan == 4'd15) ? 4'd0 : sample_chan;
      sweep_then_open <= 1'b0;
    end else if (sweep_skip || (sweep_close && close_done)) begin
      close_chan <= close_chan + 4'd1;
    end
  end

  // The writer's own logic reads a copy of close_chan, which leaves the
  // original to the claim match. The copy runs on the free clock to keep
  // synthesis from merging the two.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closing_chan <= '0;
    end else if (time_end_go) begin
      closing_chan <= '0;
    end else if (last_write) begin
      closing_chan <= (sample_chan == 4'd15) ? 4'd0 : sample_chan;
    end else if (sweep_skip || (sweep_close && close_done)) begin
      closing_chan <= closing_chan + 4'd1;
    end
  end

  // ==========================================================================
  // Channel slot state
  // ==========================================================================

  // A slot stays open until its close is done, and the last close of a sweep
  // ends the slot time for every channel.
  always_ff @(posedge chan_clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_open    <= '0;
      chan_half    <= '0;
      chan_index   <= '0;
      chan_used    <= '0;
      chan_in_time <= '0;
    end else if (close_go) begin
      chan_open[closing_chan] <= 1'b0;
      if (sweep_done) begin
        chan_in_time <= '0;
      end
    end else if (open_go) begin
      chan_open[sample_chan]    <= 1'b1;
      chan_half[sample_chan]    <= ~slot_half;
      chan_used[sample_chan]    <= 1'b1;
      chan_in_time[sample_chan] <= 1'b1;
    end else if (write_go) begin
      chan_index[sample_chan] <= slot_index + 8'd1;
    end
  end

  // ==========================================================================
  // Slot error counter
  // ==========================================================================

  // The error is counted one cycle after DECIDE. The counter is split into
  // 16-bit halves, and the high half counts when a flop notes that the low
  // half is all ones, so every edge holds an exact value.
  logic slot_errors_low_full;

  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_errors          <= '0;
      slot_errors_low_full <= 1'b0;
    end else if (slot_error) begin
      slot_errors[15:0]    <= slot_errors[15:0] + 16'd1;
      slot_errors_low_full <= slot_errors[15:0] == 16'hFFFE;
      if (slot_errors_low_full) begin
        slot_errors[31:16] <= slot_errors[31:16] + 16'd1;
      end
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign in_ready = state == TAKE;

  assign wr_req    = state == WRITE;
  assign wr_chan   = sample_chan;
  assign wr_half   = slot_half;
  assign wr_index  = slot_index;
  assign wr_sample = sample_iq;

  assign close_req   = (state == CLOSE) || sweep_close;
  assign close_half  = chan_half[closing_chan];
  assign close_empty = ~chan_open[closing_chan];

  // ==========================================================================
  // Checks
  // ==========================================================================

  a_open_in_time : assert property (@(posedge clk) disable iff (!rst_n) (chan_open & ~chan_in_time) == 16'd0)
    else $error("slot writer: a slot is open outside the current slot time");

  a_other_half : assert property (@(posedge clk) disable iff (!rst_n) state != WAIT_HALF || other_half == {sample_chan, ~slot_half})
    else $error("slot writer: registered other half differs from the slot under work");

  a_closing_chan : assert property (@(posedge clk) disable iff (!rst_n) closing_chan == close_chan)
    else $error("slot writer: copy of the channel to close differs");

  a_write_open : assert property (@(posedge clk) disable iff (!rst_n) state != WRITE || chan_open[sample_chan])
    else $error("slot writer: write into a closed slot");

  a_sweep_closes_all : assert property (@(posedge clk) disable iff (!rst_n) !sweep_done || (chan_open & ~16'h8000) == 16'd0)
    else $error("slot writer: slot time ends with a slot still open");

endmodule
