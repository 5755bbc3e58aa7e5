// ============================================================================
// bdet_axi_regs.sv
// AXI4-Lite slave with configuration and status registers
// ============================================================================

module bdet_axi_regs (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        test_en,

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

  // domain states
  input  logic        core_in_reset,
  input  logic        core_reset_pending,
  input  logic        sample_in_reset,

  // configuration
  output logic [15:0] margin,
  output logic        cmd_toggle,
  output logic [4:0]  cmd_index,
  output logic [31:0] cmd_select,
  output logic [4:0]  cmd_queue_index,
  output logic        cmd_enable,
  output logic [15:0] cmd_seed,
  output logic [7:0]  cmd_offset,
  output logic [23:0] cmd_freq,
  output logic [15:0] cmd_rate,
  input  logic        cmd_ack_toggle,

  // candidate status
  output logic [4:0]  status_index,
  input  logic        status_active,
  input  logic [1:0]  status_frag,
  input  logic        status_parity,
  input  logic [5:0]  status_best_hyp,
  input  logic [15:0] status_best_metric,

  // counters
  input  logic [31:0] tests_done,
  input  logic [31:0] lane_busy_cycles,
  input  logic [31:0] packets_sent,
  input  logic [31:0] packets_erased,
  input  logic [31:0] packets_crc_failed,
  input  logic [31:0] claims_stale,
  input  logic [31:0] claims_queued,
  input  logic [31:0] slots_collided,
  input  logic [31:0] slot_time,
  input  logic [31:0] slot_errors,
  input  logic [31:0] packets_rebuilt
);

  // ==========================================================================
  // Register map, word addresses
  // ==========================================================================

  localparam logic [9:0] ADDR_ID           = 10'h000;
  localparam logic [9:0] ADDR_MARGIN       = 10'h001;
  localparam logic [9:0] ADDR_STATUS       = 10'h002;
  localparam logic [9:0] ADDR_CAND_SEED    = 10'h004;
  localparam logic [9:0] ADDR_CAND_OFFSET  = 10'h005;
  localparam logic [9:0] ADDR_CAND_FREQ    = 10'h006;
  localparam logic [9:0] ADDR_CAND_RATE    = 10'h007;
  localparam logic [9:0] ADDR_CAND_COMMAND = 10'h008;
  localparam logic [9:0] ADDR_COUNTER_LAST = 10'h01A;

  localparam logic [31:0] ID_VALUE     = 32'h4244_0100;
  localparam logic [15:0] MARGIN_RESET = 16'h0040;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  logic       axi_in_reset;
  logic       command_pending;
  logic       command_wait;
  logic       read_core;
  logic       read_from_counter;

  assign command_pending = cmd_toggle != cmd_ack_toggle;

  // ==========================================================================
  // Domain reset flag
  // ==========================================================================

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      axi_in_reset <= 1'b1;
    end else begin
      axi_in_reset <= 1'b0;
    end
  end

  // ==========================================================================
  // Write decode
  // ==========================================================================

  logic [9:0]  write_address;
  logic        write_counter;
  logic        write_cand_status;
  logic        write_staging;
  logic        write_writable;
  logic        write_read_only;
  logic [1:0]  write_resp;
  logic        write_aligned;
  logic [23:0] byte_mask;

  assign write_address     = s_axi_awaddr[11:2];
  assign write_aligned     = s_axi_awaddr[1:0] == 2'b00;
  assign write_counter     = (write_address[9:4] == 6'h01) & (write_address <= ADDR_COUNTER_LAST);
  assign write_cand_status = write_address[9:5] == 5'h02;
  assign write_staging     = (write_address >= ADDR_CAND_SEED) & (write_address <= ADDR_CAND_COMMAND);
  assign write_writable    = write_staging | (write_address == ADDR_MARGIN);
  assign write_read_only   = (write_address == ADDR_ID) | (write_address == ADDR_STATUS) |
                             write_counter | write_cand_status;

  always_comb begin
    if (!write_aligned) begin
      write_resp = RESP_DECERR;
    end else if (write_writable) begin
      write_resp = RESP_OKAY;
    end else if (write_read_only) begin
      write_resp = RESP_SLVERR;
    end else begin
      write_resp = RESP_DECERR;
    end
  end

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      byte_mask[8*b +: 8] = {8{s_axi_wstrb[b]}};
    end
  end

  // ==========================================================================
  // Write channel
  // ==========================================================================

  logic write_arm;
  logic write_go;
  logic write_command;
  logic write_commit;

  // AWREADY and WREADY rise together for one cycle once both valids are seen.
  // A write to the staging registers or CAND_COMMAND is held off while a
  // command is pending. core_reset_pending rises five core cycles before the
  // core enters reset, so a ready raised before it is seen still completes
  // ahead of the entry.
  assign write_arm     = s_axi_awvalid & s_axi_wvalid & ~s_axi_awready & ~s_axi_bvalid & ~command_wait &
                         ~core_reset_pending & ~axi_in_reset & ~(command_pending & write_staging);
  assign write_go      = s_axi_awready & s_axi_awvalid & s_axi_wvalid;
  assign write_commit  = write_go & write_aligned;
  assign write_command = write_commit & (write_address == ADDR_CAND_COMMAND);

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
    end else begin
      s_axi_awready <= write_arm;
      s_axi_wready  <= write_arm;
    end
  end

  // B waits for the core to take a command, or for a core reset, which
  // drops it.
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp  <= RESP_OKAY;
      command_wait <= 1'b0;
    end else begin
      if (write_go) begin
        s_axi_bresp <= write_resp;
      end
      if (write_command) begin
        command_wait <= 1'b1;
      end else if (command_wait && (!command_pending || core_in_reset)) begin
        command_wait <= 1'b0;
      end
      if (write_go && !write_command) begin
        s_axi_bvalid <= 1'b1;
      end else if (command_wait && (!command_pending || core_in_reset)) begin
        s_axi_bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  // The gate is also open during reset, for MARGIN's synchronous reset and
  // because simulators apply an asynchronous reset to a flop only on an edge
  // of its reset or its clock.
  logic config_clk;

  bdet_clock_gate u_config_gate (
    .clk     (axi_clk),
    .en      (~axi_rst_n | write_commit),
    .test_en (test_en),
    .gclk    (config_clk)
  );

  // MARGIN is read by the combiner at any time, and an AXI reset leaves the
  // core running, so it takes its reset value on a clock edge. A clear would
  // reach the combiner on a path that timing analysis does not follow.
  always_ff @(posedge config_clk) begin
    if (!axi_rst_n) begin
      margin <= MARGIN_RESET;
    end else if (write_commit && write_address == ADDR_MARGIN) begin
      margin <= (margin & ~byte_mask[15:0]) | (s_axi_wdata[15:0] & byte_mask[15:0]);
    end
  end

  // The staging registers and the command toggle take their reset values on a
  // clock edge, one cycle after the slave enters reset, when the core has
  // stopped taking commands. A clear on the entry edge could meet a command
  // that the core commits on that same edge.
  always_ff @(posedge config_clk) begin
    if (!axi_rst_n) begin
      cmd_seed   <= '0;
      cmd_offset <= '0;
      cmd_freq   <= '0;
      cmd_rate   <= '0;
      cmd_index  <= '0;
      cmd_select <= 32'd1;
      cmd_enable <= 1'b0;
    end else if (write_commit) begin
      case (write_address)
        ADDR_CAND_SEED: begin
          cmd_seed <= (cmd_seed & ~byte_mask[15:0]) | (s_axi_wdata[15:0] & byte_mask[15:0]);
        end
        ADDR_CAND_OFFSET: begin
          cmd_offset <= (cmd_offset & ~byte_mask[7:0]) | (s_axi_wdata[7:0] & byte_mask[7:0]);
        end
        ADDR_CAND_FREQ: begin
          cmd_freq <= (cmd_freq & ~byte_mask[23:0]) | (s_axi_wdata[23:0] & byte_mask[23:0]);
        end
        ADDR_CAND_RATE: begin
          cmd_rate <= (cmd_rate & ~byte_mask[15:0]) | (s_axi_wdata[15:0] & byte_mask[15:0]);
        end
        ADDR_CAND_COMMAND: begin
          if (s_axi_wstrb[0]) begin
            cmd_index  <= s_axi_wdata[4:0];
            cmd_select <= 32'd1 << s_axi_wdata[4:0];
          end
          if (s_axi_wstrb[1]) begin
            cmd_enable <= s_axi_wdata[8];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // The claim queue compares the index with all of its entries, so it takes
  // a copy of its own. The copy runs on the free clock to keep synthesis from
  // merging it with cmd_index.
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      cmd_queue_index <= '0;
    end else if (write_commit && write_address == ADDR_CAND_COMMAND && s_axi_wstrb[0]) begin
      cmd_queue_index <= s_axi_wdata[4:0];
    end
  end

  // The core's acknowledge follows this toggle while either domain is in
  // reset, so a command that the core has not taken when it enters reset is
  // dropped there.
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      cmd_toggle <= 1'b0;
    end else if (write_command) begin
      cmd_toggle <= ~cmd_toggle;
    end
  end

  // ==========================================================================
  // Read decode
  // ==========================================================================

  logic [9:0]  read_address;
  logic        read_aligned;
  logic        read_counter;
  logic        read_cand_status;
  logic [31:0] read_local;
  logic [1:0]  read_resp;

  assign read_address     = s_axi_araddr[11:2];
  assign read_aligned     = s_axi_araddr[1:0] == 2'b00;
  assign read_counter     = read_aligned & (read_address[9:4] == 6'h01) & (read_address <= ADDR_COUNTER_LAST);
  assign read_cand_status = read_aligned & (read_address[9:5] == 5'h02);

  always_comb begin
    read_local = '0;
    read_resp  = RESP_OKAY;
    case (read_address)
      ADDR_ID:           read_local = ID_VALUE;
      ADDR_MARGIN:       read_local = {16'h0, margin};
      ADDR_STATUS:       read_local = {29'h0, command_pending, sample_in_reset, core_in_reset};
      ADDR_CAND_SEED:    read_local = {16'h0, cmd_seed};
      ADDR_CAND_OFFSET:  read_local = {24'h0, cmd_offset};
      ADDR_CAND_FREQ:    read_local = {8'h0, cmd_freq};
      ADDR_CAND_RATE:    read_local = {16'h0, cmd_rate};
      ADDR_CAND_COMMAND: read_local = {23'h0, cmd_enable, 3'h0, cmd_index};
      default: begin
        if (!read_counter && !read_cand_status) begin
          read_resp = RESP_DECERR;
        end
      end
    endcase
    if (!read_aligned) begin
      read_local = '0;
      read_resp  = RESP_DECERR;
    end
  end

  // ==========================================================================
  // Read channel
  // ==========================================================================

  logic read_arm;
  logic read_go;

  assign read_arm = s_axi_arvalid & ~s_axi_arready & ~s_axi_rvalid & ~read_core &
                    ~core_reset_pending & ~axi_in_reset;
  assign read_go  = s_axi_arready & s_axi_arvalid;

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      s_axi_arready <= 1'b0;
    end else begin
      s_axi_arready <= read_arm;
    end
  end

  // Local registers are captured in the accept cycle, so a write accepted in
  // the same cycle is not yet seen. Core values are captured one cycle later,
  // after status_index has settled through the core's read multiplexers.
  logic read_clk;

  bdet_clock_gate u_read_gate (
    .clk     (axi_clk),
    .en      (~axi_rst_n | read_go | read_core),
    .test_en (test_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      read_core <= 1'b0;
    end else begin
      read_core <= read_go & (read_counter | read_cand_status);
    end
  end

  always_ff @(posedge read_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      status_index      <= '0;
      read_from_counter <= 1'b0;
    end else if (read_go) begin
      status_index      <= read_address[4:0];
      read_from_counter <= read_counter;
    end
  end

  logic [31:0] read_status;
  logic [31:0] read_counter_value;

  assign read_status = {6'h0, status_parity, status_frag, status_active, status_best_hyp,
                        status_best_metric};

  always_comb begin
    case (status_index[3:0])
      4'h0:    read_counter_value = tests_done;
      4'h1:    read_counter_value = lane_busy_cycles;
      4'h2:    read_counter_value = packets_sent;
      4'h3:    read_counter_value = packets_erased;
      4'h4:    read_counter_value = packets_crc_failed;
      4'h5:    read_counter_value = claims_stale;
      4'h6:    read_counter_value = claims_queued;
      4'h7:    read_counter_value = slots_collided;
      4'h8:    read_counter_value = slot_time;
      4'h9:    read_counter_value = slot_errors;
      default: read_counter_value = packets_rebuilt;
    endcase
  end

  always_ff @(posedge read_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      s_axi_rdata <= '0;
      s_axi_rresp <= RESP_OKAY;
    end else if (read_go) begin
      s_axi_rdata <= read_local;
      s_axi_rresp <= read_resp;
    end else if (read_core) begin
      s_axi_rdata <= read_from_counter ? read_counter_value : read_status;
    end
  end

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      s_axi_rvalid <= 1'b0;
    end else begin
      if (read_go && !(read_counter || read_cand_status)) begin
        s_axi_rvalid <= 1'b1;
      end else if (read_core) begin
        s_axi_rvalid <= 1'b1;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Test mode takes the reset pins straight to the flops, so the edges that
  // these checks rely on do not hold there.
  a_no_accept_in_core_reset : assert property (@(posedge axi_clk) disable iff (!axi_rst_n || test_en)
                                               !core_in_reset || !(read_go || write_go))
    else $error("AXI slave: request accepted while the core is in reset");

  a_no_core_read_in_core_reset : assert property (@(posedge axi_clk) disable iff (!axi_rst_n || test_en)
                                                  !core_in_reset || !read_core)
    else $error("AXI slave: core register read while the core is in reset");

  a_command_copies : assert property (@(posedge axi_clk) disable iff (!axi_rst_n)
                                      cmd_select == 32'd1 << cmd_index && cmd_queue_index == cmd_index)
    else $error("AXI slave: command index copies differ");

endmodule
