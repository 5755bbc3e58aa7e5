// ============================================================================
// bdet_sample_fifo.sv
// Sample FIFO from sample_clk to core_clk
// ============================================================================

module bdet_sample_fifo (
  input  logic        sample_clk,
  input  logic        sample_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        test_en,

  // sample port
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [7:0]  smp_i,
  input  logic [7:0]  smp_q,
  input  logic [3:0]  smp_chan,
  input  logic        smp_slot_start,

  // read side
  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [20:0] rd_data,
  output logic        sample_in_reset
);

  localparam int DEPTH = 16;

  // ==========================================================================
  // Resets
  // ==========================================================================

  // The write side is reset by either domain. A core reset clears it between
  // sample_clk edges, because the port must be closed from the cycle in which
  // the core enters reset.
  logic flush_n;
  logic write_rst_n;

  assign flush_n = sample_rst_n & core_rst_n;

  bdet_reset_sync #(.ASYNC_ASSERT(1'b1)) u_write_reset (
    .clk       (sample_clk),
    .rst_in_n  (flush_n),
    .test_mode (test_mode),
    .rst_out_n (write_rst_n)
  );

  // The read side sees the write side's reset through a synchronizer and
  // flushes on a core_clk edge, and it is reset by the core alone.
  logic write_running;
  logic write_in_reset;

  bdet_sync #(.WIDTH(1)) u_write_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (write_rst_n),
    .q     (write_running)
  );

  assign write_in_reset  = ~write_running;
  assign sample_in_reset = write_in_reset;

  // Gray pointers, one per side
  logic [4:0] write_gray;
  logic [4:0] read_gray;

  // ==========================================================================
  // Write side
  // ==========================================================================

  logic [DEPTH-1:0][20:0] storage;
  logic [4:0]             write_bin;
  logic [4:0]             write_bin_next;
  logic [4:0]             write_gray_next;
  logic [4:0]             read_gray_synced;
  logic                   write_en;
  logic                   full_next;

  bdet_sync #(.WIDTH(5)) u_read_pointer_sync (
    .clk   (sample_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  assign write_en        = smp_valid & smp_ready;
  assign write_bin_next  = write_bin + {4'd0, write_en};
  assign write_gray_next = write_bin_next ^ (write_bin_next >> 1);
  assign full_next       = write_gray_next == {~read_gray_synced[4:3], read_gray_synced[2:0]};

  always_ff @(posedge sample_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_bin  <= '0;
      write_gray <= '0;
      smp_ready  <= 1'b0;
    end else begin
      write_bin  <= write_bin_next;
      write_gray <= write_gray_next;
      smp_ready  <= ~full_next;
    end
  end

  // The storage has no reset, so that a reset of the write side never
  // changes a word that the read side may still be reading.
  logic storage_clk;

  bdet_clock_gate u_storage_gate (
    .clk     (sample_clk),
    .en      (write_en),
    .test_en (test_en),
    .gclk    (storage_clk)
  );

  always_ff @(posedge storage_clk) begin
    if (write_en) begin
      storage[write_bin[3:0]] <= {smp_slot_start, smp_chan, smp_i, smp_q};
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  logic [4:0]       read_bin;
  logic [4:0]       read_bin_next;
  logic [4:0]       read_gray_next;
  logic [4:0]       write_gray_synced;
  logic [4:0]       write_gray_seen;
  logic             read_en;
  logic [DEPTH-1:0] read_select;
  logic [20:0]      read_word;

  bdet_sync #(.WIDTH(5)) u_write_pointer_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  // A reset of the write side clears write_gray between core_clk edges, and
  // the synchronizer can pass a mixed code before write_in_reset rises. The
  // third stage holds that code back until the flush masks it.
  assign rd_valid       = ~write_in_reset & (read_gray != write_gray_seen);
  assign rd_data        = read_word;
  assign read_en        = rd_valid & rd_ready;
  assign read_bin_next  = read_bin + {4'd0, read_en};
  assign read_gray_next = read_bin_next ^ (read_bin_next >> 1);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_bin        <= '0;
      read_gray       <= '0;
      write_gray_seen <= '0;
    end else if (write_in_reset) begin
      read_bin        <= '0;
      read_gray       <= '0;
      write_gray_seen <= '0;
    end else begin
      read_bin        <= read_bin_next;
      read_gray       <= read_gray_next;
      write_gray_seen <= write_gray_synced;
    end
  end

  // The word is selected by a one-hot copy of read_bin[3:0], which keeps the
  // binary pointer's decode and fan-out off the path into the slot writer.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_select <= DEPTH'(1);
    end else if (write_in_reset) begin
      read_select <= DEPTH'(1);
    end else if (read_en) begin
      read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
    end
  end

  always_comb begin
    read_word = '0;
    for (int e = 0; e < DEPTH; e++) begin
      read_word = read_word | (read_select[e] ? storage[e] : 21'd0);
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  a_read_select : assert property (@(posedge core_clk) disable iff (!core_rst_n) read_select == DEPTH'(1) << read_bin[3:0])
    else $error("sample FIFO: one-hot read select differs from read_bin");

  a_offer_held : assert property (@(posedge core_clk) disable iff (!core_rst_n)
                                  !$past(rd_valid & ~rd_ready) || !rd_valid || rd_data == $past(rd_data))
    else $error("sample FIFO: offered sample changed before it was taken");

endmodule
