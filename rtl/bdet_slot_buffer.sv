// ============================================================================
// bdet_slot_buffer.sv
// Four slot SRAMs on a fixed four-cycle frame
// ============================================================================

module bdet_slot_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  output logic [1:0]  frame_phase,

  // slot writes
  input  logic        wr_req,
  input  logic [3:0]  wr_chan,
  input  logic        wr_half,
  input  logic [7:0]  wr_index,
  input  logic [15:0] wr_sample,
  output logic        wr_ack,

  // lane reads, phase 0
  input  logic        lane_rd_en,
  input  logic [3:0]  lane_rd_chan,
  input  logic        lane_rd_half,
  input  logic [5:0]  lane_rd_word,
  output logic [63:0] lane_rd_data,

  // demodulator reads, phase 1
  input  logic        dm_rd_en,
  input  logic [3:0]  dm_rd_chan,
  input  logic        dm_rd_half,
  input  logic [5:0]  dm_rd_word,
  output logic [63:0] dm_rd_data
);

  localparam int BANKS = 4;

  // ==========================================================================
  // Frame
  // ==========================================================================

  // The phases used here are decoded into flops of their own, so that
  // frame_phase drives only the lane sequencer and the demodulator.
  logic phase_lane;
  logic phase_dm;
  logic phase_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_phase <= 2'd0;
      phase_lane  <= 1'b1;
      phase_dm    <= 1'b0;
      phase_write <= 1'b0;
    end else begin
      frame_phase <= frame_phase + 2'd1;
      phase_lane  <= frame_phase == 2'd3;
      phase_dm    <= frame_phase == 2'd0;
      phase_write <= frame_phase == 2'd1 || frame_phase == 2'd2;
    end
  end

  // ==========================================================================
  // Shared port request
  // ==========================================================================

  logic        lane_go;
  logic        dm_go;
  logic        write_go;
  logic        port_access;
  logic [1:0]  port_bank;
  logic [8:0]  port_addr;
  logic [63:0] port_wdata;
  logic [7:0]  port_be;

  assign lane_go     = lane_rd_en & phase_lane;
  assign dm_go       = dm_rd_en & phase_dm;
  assign write_go    = wr_req & phase_write;
  assign port_access = lane_go | dm_go | write_go;
  assign wr_ack      = write_go;

  always_comb begin
    if (phase_lane) begin
      port_bank = lane_rd_chan[3:2];
      port_addr = {lane_rd_chan[1:0], lane_rd_half, lane_rd_word};
    end else if (phase_dm) begin
      port_bank = dm_rd_chan[3:2];
      port_addr = {dm_rd_chan[1:0], dm_rd_half, dm_rd_word};
    end else begin
      port_bank = wr_chan[3:2];
      port_addr = {wr_chan[1:0], wr_half, wr_index[7:2]};
    end
  end

  // sample j of a word sits in bits 16j+15 to 16j
  assign port_wdata = {4{wr_sample}};
  assign port_be    = 8'b0000_0011 << {wr_index[1:0], 1'b0};

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [BANKS-1:0]       bank_en;
  logic [BANKS-1:0]       bank_we;
  logic [BANKS-1:0]       bank_read_return;
  logic [BANKS-1:0]       bank_clk;
  logic [BANKS-1:0][63:0] bank_rdata;

  for (genvar k = 0; k < BANKS; k++) begin : g_bank

    assign bank_en[k] = port_access & (port_bank == k);
    assign bank_we[k] = write_go & (wr_chan[3:2] == k);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_read_return[k] <= 1'b0;
      end else begin
        bank_read_return[k] <= bank_en[k] & ~bank_we[k];
      end
    end

    // open for an access and for the cycle in which a read returns
    bdet_clock_gate u_gate (
      .clk     (clk),
      .en      (bank_en[k] | bank_read_return[k]),
      .test_en (test_en),
      .gclk    (bank_clk[k])
    );

  end

  bdet_sram_512x64 u_slot0 (
    .clk   (bank_clk[0]),
    .en    (bank_en[0]),
    .we    (bank_we[0]),
    .addr  (port_addr),
    .wdata (port_wdata),
    .be    (port_be),
    .rdata (bank_rdata[0])
  );

  bdet_sram_512x64 u_slot1 (
    .clk   (bank_clk[1]),
    .en    (bank_en[1]),
    .we    (bank_we[1]),
    .addr  (port_addr),
    .wdata (port_wdata),
    .be    (port_be),
    .rdata (bank_rdata[1])
  );

  bdet_sram_512x64 u_slot2 (
    .clk   (bank_clk[2]),
    .en    (bank_en[2]),
    .we    (bank_we[2]),
    .addr  (port_addr),
    .wdata (port_wdata),
    .be    (port_be),
    .rdata (bank_rdata[2])
  );

  bdet_sram_512x64 u_slot3 (
    .clk   (bank_clk[3]),
    .en    (bank_en[3]),
    .we    (bank_we[3]),
    .addr  (port_addr),
    .wdata (port_wdata),
    .be    (port_be),
    .rdata (bank_rdata[3])
  );

  // ==========================================================================
  // Read multiplexers
  // ==========================================================================

  // One-hot selects, so that the multiplexer is a single AND-OR level. The
  // lane select has one copy for each sample of the word, so that each flop
  // drives 16 gates at one bank's mouth instead of 64 along its channel.
  // Each copy is marked keep, or synthesis merges them again.
  localparam int SAMPLES = 4;

  logic [SAMPLES-1:0][BANKS-1:0] lane_select;
  logic [BANKS-1:0]              dm_select;

  // Each select holds from its read until the word is used two cycles later.
  for (genvar j = 0; j < SAMPLES; j++) begin : g_lane_select
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_select[j] <= 4'b0001;
      end else if (lane_go) begin
        lane_select[j] <= 4'b0001 << lane_rd_chan[3:2];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dm_select <= 4'b0001;
    end else if (dm_go) begin
      dm_select <= 4'b0001 << dm_rd_chan[3:2];
    end
  end

  always_comb begin
    lane_rd_data = '0;
    dm_rd_data   = '0;
    for (int k = 0; k < BANKS; k++) begin
      for (int j = 0; j < SAMPLES; j++) begin
        lane_rd_data[16*j +: 16] = lane_rd_data[16*j +: 16] | ({16{lane_select[j][k]}} & bank_rdata[k][16*j +: 16]);
      end
      dm_rd_data = dm_rd_data | ({64{dm_select[k]}} & bank_rdata[k]);
    end
  end

endmodule
