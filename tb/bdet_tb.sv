// ============================================================================
// bdet_tb.sv
// Self-checking top-level testbench of bdet
// ============================================================================

`timescale 1ns / 1ps

module bdet_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  // register map
  localparam logic [11:0] REG_ID                 = 12'h000;
  localparam logic [11:0] REG_MARGIN             = 12'h004;
  localparam logic [11:0] REG_STATUS             = 12'h008;
  localparam logic [11:0] REG_CAND_SEED          = 12'h010;
  localparam logic [11:0] REG_CAND_OFFSET        = 12'h014;
  localparam logic [11:0] REG_CAND_FREQ          = 12'h018;
  localparam logic [11:0] REG_CAND_RATE          = 12'h01C;
  localparam logic [11:0] REG_CAND_COMMAND       = 12'h020;
  localparam logic [11:0] REG_TESTS_DONE         = 12'h040;
  localparam logic [11:0] REG_LANE_BUSY_CYCLES   = 12'h044;
  localparam logic [11:0] REG_PACKETS_SENT       = 12'h048;
  localparam logic [11:0] REG_PACKETS_ERASED     = 12'h04C;
  localparam logic [11:0] REG_PACKETS_CRC_FAILED = 12'h050;
  localparam logic [11:0] REG_CLAIMS_STALE       = 12'h054;
  localparam logic [11:0] REG_CLAIMS_QUEUED      = 12'h058;
  localparam logic [11:0] REG_SLOTS_COLLIDED     = 12'h05C;
  localparam logic [11:0] REG_SLOT_TIME          = 12'h060;
  localparam logic [11:0] REG_SLOT_ERRORS        = 12'h064;
  localparam logic [11:0] REG_PACKETS_REBUILT    = 12'h068;
  localparam logic [11:0] REG_CAND_STATUS        = 12'h100;

  localparam logic [31:0] ID_VALUE     = 32'h4244_0100;
  localparam logic [31:0] MARGIN_RESET = 32'h0000_0040;

  // CAND_STATUS fields, and the bits left when the best fields are masked
  localparam int          STATUS_FIELDS     = 6;
  localparam logic [31:0] STATUS_TIMED_MASK = 32'hFFC0_0000;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // sizes
  localparam int SLOT_TIME_SAMPLES = 4096;
  localparam int PACKET_WORDS      = 25;
  localparam int CANDIDATES        = 32;
  localparam int COUNTERS          = 8;
  localparam int MAX_SAMPLES       = 131072;
  localparam int MAX_WRITES        = 1024;
  localparam int MAX_PACKETS       = 1024;
  localparam int MAX_PER_CANDIDATE = 128;

  // clocks and drive timing
  localparam real SAMPLE_PERIOD_NS = 25.0;
  localparam real SAMPLE_PHASE_NS  = 3.3;
  localparam real DRIVE_NS         = 1.0;

  // A sample offered when sample_rst_n is released is taken on the fourth
  // sample_clk edge, and one offered as the core leaves reset on the fourth
  // sample_clk edge after that.
  localparam int SAMPLE_AFTER_RESET = 4;

  // latest axi_clk edge that takes a read offered as axi_rst_n is released
  localparam int AXI_AFTER_AXI_RESET = 8;

  // run limits in core cycles
  localparam longint REAL_SLOT_TIME_CYCLES = 151100;
  localparam longint STALL_CYCLES          = 400000;
  localparam longint QUIET_POLLS           = 2;
  localparam longint POLL_CYCLES           = 4096;

  // sample pacing: the real rate of 12.5 sample clocks a sample, or every clock
  localparam int RATE_REAL = 0;
  localparam int RATE_FULL = 1;

  // packet ready modes
  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_RANDOM = 3;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        core_clk;
  logic        axi_clk;
  logic        sample_clk;
  logic        core_rst_n;
  logic        axi_rst_n;
  logic        sample_rst_n;

  logic        smp_valid;
  logic        smp_ready;
  logic [7:0]  smp_i;
  logic [7:0]  smp_q;
  logic [3:0]  smp_chan;
  logic        smp_slot_start;

  logic        pkt_valid;
  logic        pkt_ready;
  logic [63:0] pkt_data;
  logic        pkt_first;
  logic        pkt_last;

  logic [11:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;

  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  bdet dut (
    .core_clk       (core_clk),
    .axi_clk        (axi_clk),
    .sample_clk     (sample_clk),
    .core_rst_n     (core_rst_n),
    .axi_rst_n      (axi_rst_n),
    .sample_rst_n   (sample_rst_n),
    .smp_valid      (smp_valid),
    .smp_ready      (smp_ready),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .smp_chan       (smp_chan),
    .smp_slot_start (smp_slot_start),
    .pkt_valid      (pkt_valid),
    .pkt_ready      (pkt_ready),
    .pkt_data       (pkt_data),
    .pkt_first      (pkt_first),
    .pkt_last       (pkt_last),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks and cycle counts
  // ==========================================================================

  real    core_period_ns = 8.47;
  longint core_cycles    = 0;
  longint axi_cycles     = 0;
  longint sample_cycles  = 0;

  // axi_clk toggles on every core_clk rise, so its rising edges stay aligned
  initial begin
    core_clk = 1'b0;
    axi_clk  = 1'b0;
    if ($value$plusargs("period_ns=%f", core_period_ns) == 0)
      core_period_ns = 8.47;
    forever begin
      #(core_period_ns / 2.0);
      core_clk = 1'b1;
      axi_clk  = ~axi_clk;
      #(core_period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // the odd phase makes sample_clk drift against core_clk
  initial begin
    sample_clk = 1'b0;
    #(SAMPLE_PHASE_NS);
    forever begin
      #(SAMPLE_PERIOD_NS / 2.0);
      sample_clk = ~sample_clk;
    end
  end

  always @(posedge core_clk) core_cycles <= core_cycles + 1;
  always @(posedge axi_clk) axi_cycles <= axi_cycles + 1;
  always @(posedge sample_clk) sample_cycles <= sample_cycles + 1;

  // ==========================================================================
  // Run state and reporting
  // ==========================================================================

  string  test_name      = "";
  int     errors         = 0;
  int     check_errors   = 0;
  longint cycle_limit    = 0;
  longint last_progress  = 0;
  longint run_start      = 0;

  // $finish takes effect at the end of the time step, so the caller is held here.
  task automatic fail(input string reason);
    $display("BENCH FAIL %s at %0.1f ns, core cycle %0d: %s", test_name, $realtime, core_cycles, reason);
    $finish;
    wait (1'b0);
  endtask

  // errors since the last check_start belong to that check
  task automatic error(input string text);
    errors++;
    check_errors++;
    if (check_errors <= 12)
      $display("ERROR   %0.1f ns: %s", $realtime, text);
  endtask

  task automatic check_start();
    check_errors = 0;
  endtask

  task automatic check_done(input string name, input string detail);
    $display("CHECK   %-22s %-4s %s", name, (check_errors == 0) ? "ok" : "FAIL", detail);
    check_errors = 0;
  endtask

  // watchdog
  always @(posedge core_clk) begin
    if (cycle_limit != 0 && core_cycles - run_start > cycle_limit)
      fail($sformatf("watchdog: run exceeded %0d core cycles", cycle_limit));
    if (last_progress != 0 && core_cycles - last_progress > STALL_CYCLES)
      fail($sformatf("watchdog: no transfer on any port for %0d core cycles (%0d samples sent, smp_valid %0b, smp_ready %0b, %0d packets, pkt_valid %0b, pkt_ready %0b)",
                     STALL_CYCLES, samples_sent, smp_valid, smp_ready, packets_done, pkt_valid, pkt_ready));
  end

  // ==========================================================================
  // Test case data
  // ==========================================================================

  logic [31:0] sample_mem      [MAX_SAMPLES];
  logic [31:0] write_mem       [3 * MAX_WRITES + 1];
  logic [63:0] expect_mem      [PACKET_WORDS * MAX_PACKETS + 1];
  logic [31:0] slot_mem        [2 * MAX_PACKETS + 1];
  logic [31:0] count_mem       [COUNTERS + 1];
  logic [31:0] status_mem      [CANDIDATES + 1];
  logic [31:0] status_mask_mem [CANDIDATES + 1];

  int sample_count = 0;
  int write_count  = 0;
  int packet_count = 0;

  int expect_order [CANDIDATES][MAX_PER_CANDIDATE];
  int expect_total [CANDIDATES];
  bit disturbed    [MAX_PACKETS];
  bit came_exact   [MAX_PACKETS];
  bit case_candidate [CANDIDATES];

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail({"missing case file ", path});
    $fclose(handle);
  endtask

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    require_file({folder, "samples.hex"});
    require_file({folder, "writes.hex"});
    require_file({folder, "expect.hex"});
    require_file({folder, "expect_slots.hex"});
    require_file({folder, "counts.hex"});
    require_file({folder, "status.hex"});
    require_file({folder, "status_mask.hex"});
    $readmemh({folder, "samples.hex"}, sample_mem);
    $readmemh({folder, "writes.hex"}, write_mem);
    $readmemh({folder, "expect.hex"}, expect_mem);
    $readmemh({folder, "expect_slots.hex"}, slot_mem);
    $readmemh({folder, "counts.hex"}, count_mem);
    $readmemh({folder, "status.hex"}, status_mem);
    $readmemh({folder, "status_mask.hex"}, status_mask_mem);
    sample_count = int'(sample_mem[0]);
    write_count  = int'(write_mem[0]);
    packet_count = int'(expect_mem[0]);
    if (sample_count >= MAX_SAMPLES || write_count > MAX_WRITES || packet_count > MAX_PACKETS)
      fail($sformatf("case %s is larger than the bench holds", name));
    if (int'(slot_mem[0]) != packet_count || int'(count_mem[0]) != COUNTERS)
      fail($sformatf("case %s: expect_slots.hex or counts.hex disagrees with expect.hex", name));
    if (int'(status_mem[0]) != CANDIDATES || int'(status_mask_mem[0]) != CANDIDATES)
      fail($sformatf("case %s: status.hex or status_mask.hex does not hold %0d candidates", name, CANDIDATES));
    index_case(name);
    $display("CASE    %s: %0d samples, %0d writes, %0d packets", name, sample_count, write_count, packet_count);
  endtask

  task automatic index_case(input string name);
    int candidate;

    // expected packets of each candidate, in model order
    for (int c = 0; c < CANDIDATES; c++) begin
      expect_total[c]   = 0;
      case_candidate[c] = 1'b0;
    end
    for (int p = 0; p < packet_count; p++) begin
      candidate = int'(expect_mem[1 + p * PACKET_WORDS][4:0]);
      if (expect_total[candidate] >= MAX_PER_CANDIDATE)
        fail($sformatf("case %s has too many packets for candidate %0d", name, candidate));
      expect_order[candidate][expect_total[candidate]] = p;
      expect_total[candidate]++;
      disturbed[p]  = 1'b0;
      came_exact[p] = 1'b0;
    end

    // candidates that the case writes
    for (int w = 0; w < write_count; w++)
      if (write_mem[2 + 3 * w][11:0] == REG_CAND_COMMAND)
        case_candidate[write_mem[3 + 3 * w][4:0]] = 1'b1;
  endtask

  // Candidate c of the loaded case becomes candidate c + shift. The shift
  // must keep the case's candidates in their order, because the claims of one
  // slot are queued and ready packets are decoded in candidate order.
  task automatic move_candidates(input string name, input int shift);
    logic [31:0] status [CANDIDATES];
    logic [31:0] mask   [CANDIDATES];
    for (int c = 0; c < CANDIDATES; c++)
      if (case_candidate[c] && c + shift >= CANDIDATES)
        fail($sformatf("case %s: candidate %0d cannot move by %0d", name, c, shift));

    for (int w = 0; w < write_count; w++)
      if (write_address(w) == REG_CAND_COMMAND)
        write_mem[3 + 3 * w][4:0] = write_mem[3 + 3 * w][4:0] + 5'(shift);
    for (int p = 0; p < packet_count; p++)
      expect_mem[1 + p * PACKET_WORDS][4:0] = expect_mem[1 + p * PACKET_WORDS][4:0] + 5'(shift);
    for (int c = 0; c < CANDIDATES; c++) begin
      status[(c + shift) % CANDIDATES] = status_mem[1 + c];
      mask[(c + shift) % CANDIDATES]   = status_mask_mem[1 + c];
    end
    for (int c = 0; c < CANDIDATES; c++) begin
      status_mem[1 + c]      = status[c];
      status_mask_mem[1 + c] = mask[c];
    end

    index_case(name);
    $display("CASE    %s: candidates moved by %0d", name, shift);
  endtask

  function automatic int write_index(input int w);
    return int'(write_mem[1 + 3 * w]);
  endfunction

  function automatic logic [11:0] write_address(input int w);
    return write_mem[2 + 3 * w][11:0];
  endfunction

  function automatic logic [31:0] write_data(input int w);
    return write_mem[3 + 3 * w];
  endfunction

  function automatic logic [63:0] expect_word(input int packet, input int word);
    return expect_mem[1 + packet * PACKET_WORDS + word];
  endfunction

  function automatic int slot_first(input int packet);
    return int'(slot_mem[1 + 2 * packet]);
  endfunction

  function automatic int slot_last(input int packet);
    return int'(slot_mem[2 + 2 * packet]);
  endfunction

  // ==========================================================================
  // Hop sequence
  // ==========================================================================

  function automatic logic [15:0] hop_step(input logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  function automatic logic [15:0] hop_state(input logic [15:0] seed, input int fragment);
    logic [15:0] state;
    state = seed;
    for (int s = 0; s < 4 * fragment; s++)
      state = hop_step(state);
    return state;
  endfunction

  function automatic logic [3:0] fragment_channel(input logic [15:0] seed, input int fragment);
    return hop_state(seed, fragment)[3:0];
  endfunction

  // channels that the case's candidates occupy in one slot time
  function automatic logic [15:0] busy_channels(input int slot_time);
    logic [15:0] busy;
    logic [15:0] seed;
    logic [7:0]  offset;
    int          fragment;
    busy   = '0;
    seed   = '0;
    offset = '0;
    for (int w = 0; w < write_count; w++) begin
      case (write_address(w))
        REG_CAND_SEED:   seed   = write_data(w)[15:0];
        REG_CAND_OFFSET: offset = write_data(w)[7:0];
        REG_CAND_COMMAND: begin
          fragment = slot_time - write_index(w) / SLOT_TIME_SAMPLES - 1;
          if (write_data(w)[8] && fragment >= 0)
            busy[fragment_channel(seed, fragment)] = 1'b1;
          if (write_data(w)[8] && offset != 0 && fragment >= 1)
            busy[fragment_channel(seed, fragment - 1)] = 1'b1;
        end
        default: ;
      endcase
    end
    return busy;
  endfunction

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  // handshake times, and the AXI edges that the last read waited for AR
  bit     axi_locked  = 1'b0;
  realtime aw_time    = 0;
  realtime w_time     = 0;
  realtime ar_time    = 0;
  int     ar_edges    = 0;
  bit     axi_aborted = 1'b0;

  task automatic axi_acquire();
    while (axi_locked)
      @(posedge axi_clk);
    axi_locked = 1'b1;
  endtask

  task automatic axi_release();
    axi_locked = 1'b0;
  endtask

  task automatic axi_idle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready  = 1'b1;
    s_axi_rready  = 1'b1;
  endtask

  // The master drops its requests when axi_rst_n falls, as AXI requires.
  task automatic axi_write_body(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe, input int aw_delay, input int w_delay,
                                output logic [1:0] response);
    bit aw_done;
    bit w_done;
    int cycle;
    aw_done     = 1'b0;
    w_done      = 1'b0;
    cycle       = 0;
    response    = RESP_OKAY;
    axi_aborted = 1'b0;
    aw_time     = 0;
    w_time      = 0;
    @(posedge axi_clk);
    #(DRIVE_NS);
    s_axi_awaddr = address;
    s_axi_wdata  = data;
    s_axi_wstrb  = strobe;
    forever begin
      s_axi_awvalid = !aw_done && cycle >= aw_delay;
      s_axi_wvalid  = !w_done && cycle >= w_delay;
      @(posedge axi_clk);
      if (aw_done && w_done && s_axi_bvalid) begin
        response = s_axi_bresp;
        #(DRIVE_NS);
        break;
      end
      if (s_axi_awvalid && s_axi_awready) begin
        aw_done = 1'b1;
        aw_time = $realtime;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        w_done = 1'b1;
        w_time = $realtime;
      end
      #(DRIVE_NS);
      cycle++;
      if (!axi_rst_n) begin
        axi_aborted = 1'b1;
        axi_idle();
        return;
      end
      if (cycle > 50000)
        fail($sformatf("AXI write to 0x%03h not finished in 50000 cycles", address));
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
  endtask

  // at_once offers the read now instead of after the next edge
  task automatic axi_read_body(input logic [11:0] address, input bit at_once,
                               output logic [31:0] data, output logic [1:0] response);
    bit ar_done;
    int cycle;
    ar_done     = 1'b0;
    cycle       = 0;
    data        = '0;
    response    = RESP_OKAY;
    axi_aborted = 1'b0;
    ar_edges    = 0;
    if (!at_once) begin
      @(posedge axi_clk);
      #(DRIVE_NS);
    end
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    forever begin
      @(posedge axi_clk);
      if (ar_done && s_axi_rvalid) begin
        data     = s_axi_rdata;
        response = s_axi_rresp;
        #(DRIVE_NS);
        break;
      end
      cycle++;
      if (s_axi_arvalid && s_axi_arready) begin
        ar_done  = 1'b1;
        ar_time  = $realtime;
        ar_edges = cycle;
      end
      #(DRIVE_NS);
      if (ar_done)
        s_axi_arvalid = 1'b0;
      if (!axi_rst_n) begin
        axi_aborted = 1'b1;
        axi_idle();
        return;
      end
      if (cycle > 50000)
        fail($sformatf("AXI read of 0x%03h not finished in 50000 cycles", address));
    end
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           output logic [1:0] response);
    axi_acquire();
    axi_write_body(address, data, 4'hF, 0, 0, response);
    axi_release();
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
                          output logic [1:0] response);
    axi_acquire();
    axi_read_body(address, 1'b0, data, response);
    axi_release();
  endtask

  // write that must answer OKAY
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, response);
    if (!axi_aborted && response != RESP_OKAY)
      error($sformatf("write 0x%08h to 0x%03h answered %0d", data, address, response));
  endtask

  // read that must answer OKAY
  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (!axi_aborted && response != RESP_OKAY)
      error($sformatf("read of 0x%03h answered %0d", address, response));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== value)
      error($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", name, address, data, value));
  endtask

  // handshakes count as progress for the watchdog
  always @(posedge axi_clk) begin
    if ((s_axi_awvalid && s_axi_awready) || (s_axi_wvalid && s_axi_wready) || (s_axi_arvalid && s_axi_arready))
      last_progress <= core_cycles;
  end

  // ==========================================================================
  // Reset views
  // ==========================================================================

  // Core reset edges: c1 is the first core_clk edge that samples core_rst_n
  // low and r1 the first that samples it high. The counts are updated after
  // every process of an edge has run, so every check on an edge sees the
  // same values and adds the edge itself.
  int core_low_edges    = 0;
  int core_high_edges   = 0;
  int core_reset_length = 0;
  int core_fall_edges   = 0;
  bit checks_on         = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_low_edges    <= core_low_edges + 1;
      core_high_edges   <= 0;
      core_reset_length <= core_low_edges + 1;
    end else begin
      core_high_edges <= core_high_edges + 1;
      core_low_edges  <= 0;
    end
    core_fall_edges <= core_fall_edge();
  end

  // n at edge cn, else 0
  function automatic int core_c_edge();
    return core_rst_n ? 0 : core_low_edges + 1;
  endfunction

  // n at edge rn, else 0
  function automatic int core_r_edge();
    return core_rst_n ? core_high_edges + 1 : 0;
  endfunction

  // edges from c1 of the last core reset on, c1 counted as 1, else 0
  function automatic int core_fall_edge();
    if (!core_rst_n && core_low_edges == 0)
      return 1;
    return (core_fall_edges == 0) ? 0 : core_fall_edges + 1;
  endfunction

  // Windows run from edge after + 1, counted from c1, through edge
  // r(through). A pulse shorter than the entry count reaches the core with
  // its own length and keeps the same windows.
  function automatic bit core_window(input int after, input int through);
    return core_fall_edge() > after && (!core_rst_n || core_fall_edge() <= core_reset_length + through);
  endfunction

  // The core enters reset on edge cN and leaves it on edge rM, with N and M
  // from +core_entry_edge and +core_leave_edge. The AXI port takes its last
  // request on c(N-4) or c(N-3) and its first on r(M+4) or r(M+3), the
  // first of each pair when c1 or r1 is also an AXI edge. Checks run on AXI
  // edges only, so the later edge of each pair serves as the limit.
  int core_entry_edge = 7;
  int core_leave_edge = 7;

  function automatic int last_accept_edge();
    return core_entry_edge - 3;
  endfunction

  function automatic int first_accept_edge();
    return core_leave_edge + 4;
  endfunction

  // The packet port closes four edges ahead of the entry (c3) and stays
  // closed until the core has left reset.
  function automatic int packet_close_edge();
    return core_entry_edge - 4;
  endfunction

  // every packet port output 0 on the edges after the close
  function automatic bit packet_closed();
    return core_window(packet_close_edge(), core_leave_edge);
  endfunction

  // AXI readies low from the edge after the last acceptance up to the edge
  // before the first
  function automatic bit axi_closed_by_core();
    return core_window(last_accept_edge(), first_accept_edge() - 2);
  endfunction

  int      entry_low_edges      = 0;
  int      entry_high_edges     = 0;
  bit      core_entered         = 1'b0;
  realtime core_entry_time      = 0;
  realtime core_leave_time      = 0;
  realtime core_release_time    = 0;
  bit      release_on_axi_edge  = 1'b0;
  int      entry_errors         = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      entry_low_edges++;
      entry_high_edges = 0;
    end else begin
      entry_high_edges++;
      entry_low_edges = 0;
      if (entry_high_edges == 1 && core_fall_edge() > 0) begin
        core_release_time   = $realtime;
        release_on_axi_edge = axi_clk;
      end
    end
    if (core_fall_edge() == core_entry_edge) begin
      core_entered    = 1'b1;
      core_entry_time = $realtime;
    end
    if (core_rst_n && core_entered && entry_high_edges == core_leave_edge) begin
      core_entered    = 1'b0;
      core_leave_time = $realtime;
    end

    // axi_clk is already high at a shared rising edge
    if (checks_on && !test_mode && axi_clk && axi_closed_by_core()
        && ((s_axi_arvalid && s_axi_arready) || (s_axi_awvalid && s_axi_awready) || (s_axi_wvalid && s_axi_wready))) begin
      entry_errors++;
      error($sformatf("AXI request taken at core edge %s%0d of a core reset (ar %0b, aw %0b, w %0b)",
                      core_rst_n ? "r" : "c", core_rst_n ? core_r_edge() : core_c_edge(), s_axi_arvalid && s_axi_arready,
                      s_axi_awvalid && s_axi_awready, s_axi_wvalid && s_axi_wready));
    end
  end

  // index n of edge rn at a time on a core_clk edge after the last release
  function automatic int release_edge(input realtime at);
    return int'($floor((at - core_release_time) / core_period_ns + 0.5)) + 1;
  endfunction

  // the edge that takes a request held over the last core reset
  function automatic int expected_first_accept();
    return release_on_axi_edge ? first_accept_edge() : first_accept_edge() - 1;
  endfunction

  // AXI reset edges
  int axi_low_edges    = 0;
  int axi_high_edges   = 0;
  int axi_reset_length = 0;

  always @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      axi_low_edges++;
      axi_high_edges   = 0;
      axi_reset_length = axi_low_edges;
    end else begin
      axi_high_edges++;
      axi_low_edges = 0;
    end
  end

  function automatic bit axi_held();
    return axi_low_edges >= 4 || (axi_reset_length >= 4 && axi_high_edges <= 2);
  endfunction

  // no request readied while the core or the AXI domain is in reset
  int reset_ready_errors = 0;

  // The window assumes the synchronizers, which test mode bypasses.
  always @(posedge axi_clk) begin
    if (checks_on && !test_mode && (axi_closed_by_core() || axi_held()) && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
      reset_ready_errors++;
      error($sformatf("AXI ready high in reset at core edge %s%0d (aw %0b, w %0b, ar %0b)",
                      core_rst_n ? "r" : "c", core_rst_n ? core_r_edge() : core_c_edge(),
                      s_axi_awready, s_axi_wready, s_axi_arready));
    end
  end

  // ==========================================================================
  // Sample driver
  // ==========================================================================

  bit     samples_abort     = 1'b0;
  bit     samples_running   = 1'b0;
  int     samples_sent      = 0;
  longint max_lag           = 0;
  longint ready_low_cycles  = 0;
  longint slot_time_base    = 0;

  always @(posedge sample_clk) begin
    if (smp_valid && smp_ready)
      last_progress <= core_cycles;
    if (checks_on && smp_valid && !smp_ready)
      ready_low_cycles <= ready_low_cycles + 1;
  end

  // smp_ready is a sample_clk register and changes on a sample_clk edge. It
  // may also fall between edges at two events, the fall of sample_rst_n and
  // the core_clk edge on which the core enters reset, because either reset
  // clears the write side at once. Test mode bypasses the synchronizers.
  realtime sample_edge_time_seen  = -1.0;
  realtime sample_reset_fall_time = -1.0;
  int      ready_edge_errors      = 0;

  always @(posedge sample_clk) sample_edge_time_seen = $realtime;
  always @(negedge sample_rst_n) sample_reset_fall_time = $realtime;

  function automatic bit ready_fall_allowed();
    return !smp_ready && ($realtime == sample_reset_fall_time || (core_entered && $realtime == core_entry_time));
  endfunction

  always @(smp_ready) begin
    if (checks_on && !test_mode && $realtime != sample_edge_time_seen && !ready_fall_allowed()) begin
      ready_edge_errors++;
      errors++;
      if (ready_edge_errors <= 12)
        $display("ERROR   %0.1f ns: smp_ready went to %0b %0.3f ns after a sample_clk edge (core_rst_n %0b, sample_rst_n %0b)",
                 $realtime, smp_ready, $realtime - sample_edge_time_seen, core_rst_n, sample_rst_n);
    end
  end

  // The slot writer can wait while the whole claim queue is tested, so a
  // sample may wait 64 tests of 2,048 cycles. A wait of twice that is taken
  // as a hang once a run turns the watch on.
  localparam longint READY_WAIT_LIMIT = 2 * 64 * 2048;

  bit     ready_watch         = 1'b0;
  string  ready_watch_reason  = "";
  int     ready_watch_packets = 0;
  longint ready_wait_start    = 0;
  longint ready_wait_longest  = 0;

  always @(posedge core_clk) begin
    if (!ready_watch || !smp_valid || smp_ready)
      ready_wait_start <= core_cycles;
    else if (core_cycles - ready_wait_start > READY_WAIT_LIMIT)
      fail($sformatf("smp_ready low for %0d core cycles with sample %0d offered, %0d packets since %s",
                     READY_WAIT_LIMIT, samples_sent, packets_done - ready_watch_packets, ready_watch_reason));
    else if (core_cycles - ready_wait_start > ready_wait_longest)
      ready_wait_longest <= core_cycles - ready_wait_start;
  end

  task automatic drive_word(input logic [20:0] word);
    smp_valid      = 1'b1;
    smp_slot_start = word[20];
    smp_chan       = word[19:16];
    smp_i          = word[15:8];
    smp_q          = word[7:0];
  endtask

  task automatic drive_sample(input int index);
    drive_word(sample_mem[1 + index][20:0]);
  endtask

  // offer one sample now and count the sample_clk edges until it is taken
  int      sample_edges      = 0;
  realtime sample_taken_time = 0;

  task automatic offer_sample(input int index);
    offer_word(sample_mem[1 + index][20:0]);
    note_taken(index);
  endtask

  // the last samples taken, which the FIFO may still hold
  localparam int FIFO_DEPTH = 16;

  int taken_ring [FIFO_DEPTH];
  int taken_total = 0;

  task automatic note_taken(input int index);
    taken_ring[taken_total % FIFO_DEPTH] = index;
    taken_total++;
  endtask

  task automatic offer_word(input logic [20:0] word);
    drive_word(word);
    sample_edges = 0;
    forever begin
      @(posedge sample_clk);
      sample_edges++;
      if (smp_ready || sample_edges > 1000)
        break;
    end
    sample_taken_time = $realtime;
    samples_sent++;
    #(DRIVE_NS);
    smp_valid = 1'b0;
  endtask

  task automatic wait_slot_times(input int count);
    logic [31:0] value;
    longint      start;
    start = core_cycles;
    while (!samples_abort) begin
      reg_read(REG_SLOT_TIME, value);
      if (longint'(value) - slot_time_base >= count)
        break;
      if (core_cycles - start > 2 * REAL_SLOT_TIME_CYCLES)
        fail($sformatf("SLOT_TIME stays at %0d while slot time %0d is awaited", longint'(value) - slot_time_base, count));
      repeat (256) @(posedge core_clk);
    end
  endtask

  // Writes listed before sample n are made before it is sent. One that falls
  // after the start of a slot time waits until the core has ended the
  // previous slot time, because the FIFO may still hold its last samples.
  int write_next = 0;

  task automatic case_writes(input int index);
    while (write_next < write_count && write_index(write_next) <= index && !samples_abort) begin
      if (write_index(write_next) >= SLOT_TIME_SAMPLES)
        wait_slot_times(write_index(write_next) / SLOT_TIME_SAMPLES);
      reg_write(write_address(write_next), write_data(write_next));
      write_next++;
    end
  endtask

  // time of a rising edge of sample_clk, counted from 1
  function automatic realtime sample_edge_time(input longint number);
    return SAMPLE_PHASE_NS + SAMPLE_PERIOD_NS / 2.0 + real'(number - 1) * SAMPLE_PERIOD_NS;
  endfunction

  // sample_clk edges after one time up to and including another
  function automatic int sample_edges_between(input realtime from, input realtime to);
    return int'($floor((to - SAMPLE_PHASE_NS - SAMPLE_PERIOD_NS / 2.0) / SAMPLE_PERIOD_NS + 0.0001))
         - int'($floor((from - SAMPLE_PHASE_NS - SAMPLE_PERIOD_NS / 2.0) / SAMPLE_PERIOD_NS + 0.0001));
  endfunction

  // Samples are paced by a computed delay rather than by counting edges,
  // which keeps the real-rate runs cheap to simulate.
  task automatic send_samples(input int first, input int last, input int rate);
    longint  start;
    longint  target;
    longint  lag;
    realtime due;
    samples_running = 1'b1;
    @(posedge sample_clk);
    #(DRIVE_NS);
    start = sample_cycles;
    for (int n = first; n < last && !samples_abort; n++) begin
      if (write_next < write_count && write_index(write_next) <= n) begin
        case_writes(n);
        @(posedge sample_clk);
        #(DRIVE_NS);
      end
      if (rate == RATE_REAL)
        target = start + ((longint'(n) - first) * 25) / 2;
      else
        target = start + (longint'(n) - first) * rate;
      due = sample_edge_time(target) + DRIVE_NS;
      if (due > $realtime)
        #(due - $realtime);
      drive_sample(n);
      forever begin
        @(posedge sample_clk);
        if ((smp_ready && sample_rst_n) || samples_abort)
          break;
      end
      if (!samples_abort) begin
        samples_sent++;
        note_taken(n);
        lag = sample_cycles - target;
        if (rate == RATE_REAL && lag > max_lag)
          max_lag = lag;
      end
      #(DRIVE_NS);
      smp_valid = 1'b0;
    end
    if (!samples_abort)
      case_writes(last);
    samples_running = 1'b0;
  endtask

  // ==========================================================================
  // Packet ready driver
  // ==========================================================================

  int ready_mode = READY_HIGH;

  always @(posedge core_clk) begin
    if (ready_mode != READY_HIGH || !pkt_ready) begin
      #(DRIVE_NS);
      case (ready_mode)
        READY_LOW:    pkt_ready = 1'b0;
        READY_TOGGLE: pkt_ready = ~pkt_ready;
        READY_RANDOM: pkt_ready = 1'($urandom_range(0, 1));
        default:      pkt_ready = 1'b1;
      endcase
    end
  end

  // ==========================================================================
  // Packet monitor
  // ==========================================================================

  logic [63:0] packet_words [PACKET_WORDS];
  int          packet_length      = 0;
  int          watch_candidate    = -1;
  int          watch_headers      = 0;
  bit          in_packet          = 1'b0;
  bit          pass_open          = 1'b0;
  bit          pass_done          = 1'b0;
  int          received_next [CANDIDATES];

  int packets_exact      = 0;
  int packets_wrong      = 0;
  int packets_unexpected = 0;
  int packets_tolerated  = 0;
  int packets_cut        = 0;
  int cut_length         = 0;
  int packets_done       = 0;
  int framing_errors     = 0;
  int stability_errors   = 0;
  int reset_valid_errors = 0;
  int words_taken        = 0;
  int last_word_index    = -1;
  longint last_word_cycle = 0;

  logic        held_valid = 1'b0;
  logic        held_ready = 1'b0;
  logic [63:0] held_data  = '0;
  logic        held_first = 1'b0;
  logic        held_last  = 1'b0;

  task automatic finish_packet();
    int candidate;
    int position;
    int packet;
    int first_bad;
    candidate = int'(packet_words[0][4:0]);
    position  = received_next[candidate];

    // a packet lost to a disturbed slot time shows as a parity step
    while (position < expect_total[candidate] && disturbed[expect_order[candidate][position]]
           && expect_word(expect_order[candidate][position], 0)[5] != packet_words[0][5])
      position++;

    if (!pass_open || position >= expect_total[candidate]) begin
      packets_unexpected++;
      error($sformatf("unexpected packet of candidate %0d, header 0x%016h", candidate, packet_words[0]));
      return;
    end

    packet = expect_order[candidate][position];
    received_next[candidate] = position + 1;
    first_bad = -1;
    for (int w = 0; w < PACKET_WORDS; w++)
      if (first_bad < 0 && packet_words[w] !== expect_word(packet, w))
        first_bad = w;

    came_exact[packet] = first_bad < 0;
    if (first_bad < 0)
      packets_exact++;
    else if (disturbed[packet])
      packets_tolerated++;
    else begin
      packets_wrong++;
      error($sformatf("packet %0d (candidate %0d) word %0d is 0x%016h, expected 0x%016h",
                      packet, candidate, first_bad, packet_words[first_bad], expect_word(packet, first_bad)));
    end
  endtask

  // the words of a packet cut by a core reset match the start of the expected one
  task automatic cut_prefix();
    int candidate;
    int packet;
    candidate = int'(packet_words[0][4:0]);
    if (!pass_open || received_next[candidate] >= expect_total[candidate]) begin
      error($sformatf("cut packet of candidate %0d was not expected", candidate));
      return;
    end
    packet = expect_order[candidate][received_next[candidate]];
    for (int w = 0; w < packet_length; w++)
      if (packet_words[w] !== expect_word(packet, w)) begin
        error($sformatf("cut packet %0d word %0d is 0x%016h, expected 0x%016h", packet, w, packet_words[w], expect_word(packet, w)));
        return;
      end
    $display("NOTE    packet %0d cut by the core reset after %0d exact words", packet, packet_length);
  endtask

  task automatic take_word();
    words_taken++;
    if (!in_packet) begin
      if (!pkt_first) begin
        framing_errors++;
        error($sformatf("word 0x%016h outside a packet without pkt_first", pkt_data));
        return;
      end
      in_packet     = 1'b1;
      packet_length = 0;
      if (int'(pkt_data[4:0]) == watch_candidate)
        watch_headers++;
    end else if (pkt_first) begin
      framing_errors++;
      error($sformatf("pkt_first at word %0d of a packet", packet_length));
      packet_length = 0;
    end
    packet_words[packet_length] = pkt_data;
    last_word_index = packet_length;
    last_word_cycle = core_cycles;
    packet_length++;
    if (packet_length == PACKET_WORDS) begin
      if (!pkt_last) begin
        framing_errors++;
        error("word 24 of a packet without pkt_last");
      end
      in_packet = 1'b0;
      packets_done++;
      finish_packet();
    end else if (pkt_last) begin
      framing_errors++;
      error($sformatf("pkt_last at word %0d of a packet", packet_length - 1));
      in_packet = 1'b0;
    end
  endtask

  always @(posedge core_clk) begin
    if (checks_on) begin
      // Stable while valid and not ready, up to and including the close
      // edge. A word held there is dropped, even with pkt_ready low.
      if (held_valid && !held_ready && !packet_closed()) begin
        if (!pkt_valid || pkt_data !== held_data || pkt_first !== held_first || pkt_last !== held_last) begin
          stability_errors++;
          error($sformatf("packet port changed while valid and not ready%s",
                          core_rst_n ? "" : $sformatf(", at core edge c%0d of a core reset", core_c_edge())));
        end
      end

      // every output 0 and no word taken while closed
      if (packet_closed()) begin
        if (pkt_valid !== 1'b0 || pkt_data !== '0 || pkt_first !== 1'b0 || pkt_last !== 1'b0) begin
          reset_valid_errors++;
          error($sformatf("packet port not 0 at core edge %s%0d of a core reset (valid %0b, ready %0b, first %0b, last %0b, data 0x%016h)",
                          core_rst_n ? "r" : "c", core_rst_n ? core_r_edge() : core_c_edge(),
                          pkt_valid, pkt_ready, pkt_first, pkt_last, pkt_data));
        end
        if (in_packet) begin
          packets_cut++;
          cut_length = packet_length;
          cut_prefix();
          in_packet = 1'b0;
        end
      end else if (pkt_valid && pkt_ready) begin
        last_progress <= core_cycles;
        take_word();
      end
    end
    held_valid = pkt_valid;
    held_ready = pkt_ready;
    held_data  = pkt_data;
    held_first = pkt_first;
    held_last  = pkt_last;
  end

  // ==========================================================================
  // Passes over a case
  // ==========================================================================

  task automatic open_pass_state();
    for (int c = 0; c < CANDIDATES; c++)
      received_next[c] = 0;
    packets_exact      = 0;
    packets_wrong      = 0;
    packets_unexpected = 0;
    packets_tolerated  = 0;
    write_next         = 0;
    samples_sent       = 0;
    slot_time_base     = 0;
    pass_open          = 1'b1;
    pass_done          = 1'b0;
  endtask

  task automatic open_pass();
    logic [31:0] value;
    open_pass_state();
    reg_read(REG_SLOT_TIME, value);
    slot_time_base = longint'(value);
  endtask

  // wait until tests, packets and the packet port stay still for a while
  task automatic drain();
    logic [31:0] tests;
    logic [31:0] sent;
    logic [31:0] erased;
    logic [31:0] failed;
    logic [31:0] previous [4];
    int          quiet;
    int          polls;
    quiet = 0;
    polls = 0;
    for (int k = 0; k < 4; k++)
      previous[k] = '1;
    while (quiet < QUIET_POLLS) begin
      repeat (POLL_CYCLES) @(posedge core_clk);
      reg_read(REG_TESTS_DONE, tests);
      reg_read(REG_PACKETS_SENT, sent);
      reg_read(REG_PACKETS_ERASED, erased);
      reg_read(REG_PACKETS_CRC_FAILED, failed);
      if (tests == previous[0] && sent == previous[1] && erased == previous[2] && failed == previous[3]
          && core_cycles - last_word_cycle > POLL_CYCLES && !in_packet && ready_mode != READY_LOW)
        quiet++;
      else
        quiet = 0;
      previous[0] = tests;
      previous[1] = sent;
      previous[2] = erased;
      previous[3] = failed;
      polls++;
      if (polls > 2000)
        fail("the design did not settle after the last sample");
    end
  endtask

  // expected packets that never came
  task automatic close_pass(input string name);
    int missing;
    int expected;
    missing  = 0;
    expected = 0;
    pass_open = 1'b0;
    pass_done = 1'b1;
    check_start();
    for (int c = 0; c < CANDIDATES; c++)
      for (int k = 0; k < expect_total[c]; k++) begin
        if (!disturbed[expect_order[c][k]])
          expected++;
        if (k >= received_next[c] && !disturbed[expect_order[c][k]]) begin
          missing++;
          error($sformatf("packet %0d of candidate %0d never came", expect_order[c][k], c));
        end
      end
    if (packets_wrong != 0 || packets_unexpected != 0)
      check_errors++;
    check_done({name, " packets"}, $sformatf("%0d of %0d exact, %0d wrong, %0d missing, %0d unexpected, %0d disturbed",
               packets_exact, expected, packets_wrong, missing, packets_unexpected, packets_tolerated));
  endtask

  function automatic string counter_name(input int k);
    case (k)
      0:       return "PACKETS_SENT";
      1:       return "PACKETS_ERASED";
      2:       return "PACKETS_CRC_FAILED";
      3:       return "PACKETS_REBUILT";
      4:       return "CLAIMS_STALE";
      5:       return "CLAIMS_QUEUED";
      6:       return "SLOTS_COLLIDED";
      default: return "TESTS_DONE";
    endcase
  endfunction

  function automatic logic [11:0] counter_address(input int k);
    case (k)
      0:       return REG_PACKETS_SENT;
      1:       return REG_PACKETS_ERASED;
      2:       return REG_PACKETS_CRC_FAILED;
      3:       return REG_PACKETS_REBUILT;
      4:       return REG_CLAIMS_STALE;
      5:       return REG_CLAIMS_QUEUED;
      6:       return REG_SLOTS_COLLIDED;
      default: return REG_TESTS_DONE;
    endcase
  endfunction

  // mask bit k leaves counter k out
  task automatic check_counters(input string name, input logic [7:0] skip, input bit slot_checks);
    logic [31:0] value;
    int          checked;
    check_start();
    checked = 0;
    for (int k = 0; k < COUNTERS; k++) begin
      if (skip[k] || count_mem[1 + k] == 32'hFFFF_FFFF)
        continue;
      reg_read(counter_address(k), value);
      checked++;
      if (value !== count_mem[1 + k])
        error($sformatf("%s is %0d, expected %0d", counter_name(k), value, count_mem[1 + k]));
    end
    if (slot_checks) begin
      reg_read(REG_SLOT_TIME, value);
      if (longint'(value) - slot_time_base != sample_count / SLOT_TIME_SAMPLES)
        error($sformatf("SLOT_TIME advanced by %0d, expected %0d", longint'(value) - slot_time_base,
                        sample_count / SLOT_TIME_SAMPLES));
      reg_read(REG_SLOT_ERRORS, value);
      if (value != 0)
        error($sformatf("SLOT_ERRORS is %0d, expected 0", value));
    end
    check_done({name, " counters"}, $sformatf("%0d of %0d counters compared%s", checked, COUNTERS,
               slot_checks ? ", SLOT_TIME and SLOT_ERRORS too" : ""));
  endtask

  function automatic string status_field_name(input int f);
    case (f)
      0:       return "best sum";
      1:       return "best hypothesis";
      2:       return "active";
      3:       return "fragment";
      4:       return "packet parity";
      default: return "bits 31:26";
    endcase
  endfunction

  function automatic int status_field_low(input int f);
    case (f)
      0:       return 0;
      1:       return 16;
      2:       return 22;
      3:       return 23;
      4:       return 25;
      default: return 26;
    endcase
  endfunction

  function automatic int status_field_width(input int f);
    case (f)
      0:       return 16;
      1:       return 6;
      2:       return 1;
      3:       return 2;
      4:       return 1;
      default: return 6;
    endcase
  endfunction

  // CAND_STATUS of every candidate once all claims are done. The spare
  // candidate of reset_axi is tested on noise at times the model cannot
  // know, so its best fields are masked.
  task automatic check_status(input string name, input int spare);
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] mask;
    logic [31:0] field;
    int          masked;
    check_start();
    masked = 0;
    for (int c = 0; c < CANDIDATES; c++) begin
      reg_read(REG_CAND_STATUS + 12'(4 * c), value);
      expected = status_mem[1 + c];
      mask     = status_mask_mem[1 + c];
      if (c == spare)
        mask = mask & STATUS_TIMED_MASK;
      if (mask != 32'hFFFF_FFFF)
        masked++;
      for (int f = 0; f < STATUS_FIELDS; f++) begin
        field = ((32'd1 << status_field_width(f)) - 32'd1) << status_field_low(f);
        if (((value ^ expected) & mask & field) != 0)
          error($sformatf("CAND_STATUS[%0d] %s is %0d, expected %0d", c, status_field_name(f),
                          (value & field) >> status_field_low(f), (expected & field) >> status_field_low(f)));
      end
    end
    check_done({name, " CAND_STATUS"}, $sformatf("%0d candidates compared, best fields of %0d masked", CANDIDATES, masked));
  endtask

  task automatic check_framing(input string name);
    check_start();
    check_errors = framing_errors + stability_errors + reset_valid_errors + reset_ready_errors + entry_errors;
    check_done({name, " framing"}, $sformatf("%0d words, %0d framing, %0d stability, %0d in-reset errors, %0d cut",
               words_taken, framing_errors, stability_errors, reset_valid_errors + reset_ready_errors + entry_errors,
               packets_cut));
    check_start();
    check_errors = ready_edge_errors;
    check_done({name, " smp_ready edges"}, $sformatf("%0d changes of smp_ready away from a sample_clk edge",
               ready_edge_errors));
  endtask

  // one whole pass of the loaded case, checked at the end
  // +rate=N replaces the run's own pacing, for debugging
  int rate_override = -1;

  task automatic full_pass(input string name, input int rate, input logic [7:0] skip);
    open_pass();
    send_samples(0, sample_count, (rate_override >= 0) ? rate_override : rate);
    $display("NOTE    last sample taken at core cycle %0d, last packet word at %0d", core_cycles, last_word_cycle);
    drain();
    $display("NOTE    settled at core cycle %0d, last packet word at %0d", core_cycles, last_word_cycle);
    close_pass(name);
    check_counters(name, skip, 1'b1);
    check_status(name, -1);
  endtask

  // ==========================================================================
  // Start-up
  // ==========================================================================

  task automatic start_up();
    logic [31:0] status;
    int          polls;
    smp_valid      = 1'b0;
    smp_i          = '0;
    smp_q          = '0;
    smp_chan       = '0;
    smp_slot_start = 1'b0;
    pkt_ready      = 1'b1;
    s_axi_awaddr   = '0;
    s_axi_wdata    = '0;
    s_axi_wstrb    = '0;
    s_axi_araddr   = '0;
    scan_en        = 1'b0;
    test_mode      = 1'b0;
    scan_in        = '0;
    axi_idle();
    core_rst_n   = 1'b0;
    axi_rst_n    = 1'b0;
    sample_rst_n = 1'b0;
    repeat (8) @(posedge sample_clk);

    @(posedge sample_clk);
    #(DRIVE_NS);
    sample_rst_n = 1'b1;
    @(posedge axi_clk);
    #(DRIVE_NS);
    core_rst_n = 1'b1;
    axi_rst_n  = 1'b1;
    repeat (4) @(posedge axi_clk);
    checks_on     = 1'b1;
    last_progress = core_cycles;

    polls = 0;
    forever begin
      reg_read(REG_STATUS, status);
      if (status == 0)
        break;
      polls++;
      if (polls > 100)
        fail($sformatf("STATUS stays 0x%08h after reset", status));
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // workload: full load at the real rate, the power workload
  task automatic run_workload();
    logic [31:0] tests;
    logic [31:0] busy;
    load_case("workload");
    full_pass("workload", RATE_REAL, 8'h00);

    check_start();
    if (max_lag > 16 * 25 / 2)
      error($sformatf("samples fell %0d sample clocks behind the real rate", max_lag));
    check_done("workload real rate", $sformatf("largest lag %0d sample clocks", max_lag));

    reg_read(REG_TESTS_DONE, tests);
    reg_read(REG_LANE_BUSY_CYCLES, busy);
    check_start();
    if (tests == 0)
      error("TESTS_DONE is 0");
    check_done("workload throughput", $sformatf("%0d busy cycles over %0d tests", busy, tests));
    if (tests != 0)
      $display("FIGURE test_cycles %0d", busy / tests);
  endtask

  // idle: samples at the real rate and no candidate
  task automatic run_idle();
    load_case("idle");
    full_pass("idle", RATE_REAL, 8'h00);
    check_start();
    if (packets_done != 0)
      error($sformatf("%0d packets came out", packets_done));
    check_done("idle quiet", "no packet");
  endtask

  // overload: samples as fast as smp_ready allows
  task automatic run_overload();
    load_case("workload");
    ready_low_cycles = 0;
    full_pass("overload", RATE_FULL, 8'h00);
    check_start();
    if (ready_low_cycles == 0)
      error("smp_ready never fell, so the claim queue was never full");
    check_done("overload backpressure", $sformatf("smp_ready low for %0d offered sample clocks", ready_low_cycles));
  endtask

  // offsets: every part boundary, then offsets of 224 and above
  task automatic run_offsets();
    load_case("offsets");
    full_pass("offsets", RATE_FULL, 8'h00);
    start_up();
    load_case("late_offsets");
    full_pass("late_offsets", RATE_FULL, 8'h00);
  endtask

  // wait until every queued claim is tested or dropped
  task automatic wait_claims_done();
    logic [31:0] tests;
    logic [31:0] stale;
    logic [31:0] queued;
    longint      start;
    start = core_cycles;
    forever begin
      reg_read(REG_TESTS_DONE, tests);
      reg_read(REG_CLAIMS_STALE, stale);
      reg_read(REG_CLAIMS_QUEUED, queued);
      if (tests + stale >= queued)
        break;
      if (core_cycles - start > 2 * REAL_SLOT_TIME_CYCLES)
        fail($sformatf("claims stay pending: %0d queued, %0d tested, %0d stale", queued, tests, stale));
      repeat (1024) @(posedge core_clk);
    end
  endtask

  // --------------------------------------------------------------------------
  // Candidate write during one of its packets
  // --------------------------------------------------------------------------

  // Candidate 2 of the rewrite case (offset 0) is written again while its
  // first packet leaves. The seed of the new burst is the hop state of the
  // fragment after that packet, and offset and centers stay, so the new
  // burst carries the case's later packets of the candidate with the packet
  // parity counted again from 0.
  localparam int DECODE_CANDIDATE = 2;

  logic [31:0] restage [4];

  // The samples stop after the slot of the first packet's last part, so that
  // the command reaches the core before that slot time ends.
  task automatic plan_decode_rewrite(input int candidate, output int hold);
    logic [31:0] staged [4];
    int          start;
    int          last;
    int          fragment;
    int          header;
    logic [3:0]  channel;

    // the case's own command
    start = -1;
    for (int w = 0; w < write_count; w++) begin
      if (write_address(w) >= REG_CAND_SEED && write_address(w) <= REG_CAND_RATE)
        staged[(write_address(w) - REG_CAND_SEED) / 4] = write_data(w);
      if (write_address(w) == REG_CAND_COMMAND && write_data(w)[4:0] == 5'(candidate)) begin
        if (start >= 0)
          fail($sformatf("rewrite: the case writes candidate %0d twice", candidate));
        start = write_index(w) / SLOT_TIME_SAMPLES + 1;
        for (int k = 0; k < 4; k++)
          restage[k] = staged[k];
      end
    end
    if (start < 0 || restage[1] != 0 || expect_total[candidate] < 2)
      fail($sformatf("rewrite: candidate %0d is not a case candidate at offset 0 with two packets", candidate));

    // up to the 256th sample of the last part's channel
    last     = slot_last(expect_order[candidate][0]);
    fragment = last - start;
    channel  = fragment_channel(restage[0][15:0], fragment);
    if (channel == 4'd15)
      fail($sformatf("rewrite: the first packet of candidate %0d ends on channel 15, whose slot ends the slot time", candidate));
    hold = (last + 1) * SLOT_TIME_SAMPLES - 15 + int'(channel);
    restage[0] = {16'h0, hop_state(restage[0][15:0], fragment + 1)};

    // expected parity of the new burst
    for (int k = 1; k < expect_total[candidate]; k++) begin
      header = 1 + expect_order[candidate][k] * PACKET_WORDS;
      expect_mem[header][5] = ~expect_mem[header][5];
    end
    status_mem[1 + candidate][25] = ~status_mem[1 + candidate][25];

    watch_candidate = candidate;
    watch_headers   = 0;
    $display("NOTE    candidate %0d written again with seed 0x%04h once its packet ending in slot time %0d, channel %0d, leaves",
             candidate, restage[0][15:0], last, channel);
  endtask

  // The command is offered as soon as the header is taken. The word reached
  // at the answer is only reported, because the core may take the command
  // after the packet.
  task automatic rewrite_during_packet(input int candidate, output int answered);
    longint start;
    for (int k = 0; k < 4; k++)
      reg_write(REG_CAND_SEED + 12'(4 * k), restage[k]);

    start = core_cycles;
    while (watch_headers == 0) begin
      @(posedge core_clk);
      if (core_cycles - start > READY_WAIT_LIMIT)
        fail($sformatf("rewrite: no packet of candidate %0d within %0d core cycles of its last slot", candidate, READY_WAIT_LIMIT));
    end
    reg_write(REG_CAND_COMMAND, 32'h100 | candidate);
    answered = (in_packet && int'(packet_words[0][4:0]) == candidate) ? packet_length : PACKET_WORDS;

    ready_watch_reason  = $sformatf("candidate %0d was written during its packet at core cycle %0d", candidate, core_cycles);
    ready_watch_packets = packets_done;
    ready_wait_longest  = 0;
    ready_watch         = 1'b1;
  endtask

  task automatic check_decode_rewrite(input int candidate, input int answered);
    int packet;
    int exact;
    check_start();
    packet = expect_order[candidate][0];
    if (!came_exact[packet])
      error($sformatf("packet %0d of candidate %0d, under way at the write, did not come out whole", packet, candidate));
    exact = 0;
    for (int k = 1; k < expect_total[candidate]; k++) begin
      packet = expect_order[candidate][k];
      if (came_exact[packet])
        exact++;
      else
        error($sformatf("packet %0d of candidate %0d, from the new burst, did not come out as expected", packet, candidate));
    end
    check_done("rewrite during packet", $sformatf("candidate %0d answered %s, %0d of %0d new packets exact, longest sample wait %0d core cycles",
               candidate, (answered < PACKET_WORDS) ? $sformatf("at word %0d", answered) : "after the packet",
               exact, expect_total[candidate] - 1, ready_wait_longest));
  endtask

  // rewrite: the case times the rewrite for the real rate
  task automatic run_rewrite();
    int rewrite;
    int settle;
    int hold;
    int answered;
    load_case("rewrite");
    rewrite = 0;
    for (int w = 0; w < write_count; w++)
      if (write_address(w) == REG_CAND_COMMAND)
        rewrite = write_index(w);

    // The lanes must be idle when the slot time before the rewrite ends, as
    // at the real rate, and the samples up to the rewrite come at that rate.
    settle = (rewrite / SLOT_TIME_SAMPLES) * SLOT_TIME_SAMPLES - 64;
    plan_decode_rewrite(DECODE_CANDIDATE, hold);
    if (hold >= settle)
      fail("rewrite: the write during a packet falls after the timed rewrite");
    open_pass();
    send_samples(0, hold, RATE_FULL);
    rewrite_during_packet(DECODE_CANDIDATE, answered);
    send_samples(hold, settle, RATE_FULL);
    wait_claims_done();
    repeat (8192) @(posedge core_clk);
    send_samples(settle, rewrite + 1, RATE_REAL);
    send_samples(rewrite + 1, sample_count, RATE_FULL);
    ready_watch = 1'b0;
    drain();
    close_pass("rewrite");
    check_counters("rewrite", 8'h00, 1'b1);
    check_status("rewrite", -1);
    check_decode_rewrite(DECODE_CANDIDATE, answered);
    $display("NOTE    real rate from sample %0d to the rewrite at sample %0d", settle, rewrite);
  endtask

  // back_to_back: a long pkt_ready stall after the first packet, then the
  // case again on two other candidate indices with pkt_ready high
  localparam longint STALL_LENGTH    = 50000;
  localparam int     CANDIDATE_SHIFT = 3;

  task automatic run_back_to_back();
    load_case("back_to_back");
    fork
      full_pass("back_to_back", RATE_FULL, 8'h00);
      begin
        wait (packets_done >= 1 || pass_done);
        ready_mode = READY_LOW;
        repeat (STALL_LENGTH) @(posedge core_clk);
        ready_mode = READY_HIGH;
      end
    join
    check_start();
    check_done("back_to_back stall", $sformatf("pkt_ready low for %0d cycles after packet 1", STALL_LENGTH));

    // Each candidate holds back its own next fragment 0, so a second pass on
    // two other candidates checks two more of those holds.
    start_up();
    load_case("back_to_back");
    move_candidates("back_to_back", CANDIDATE_SHIFT);
    full_pass("back_to_back moved", RATE_FULL, 8'h00);

    run_demod_order();
  endtask

  // pkt_ready falls in slot time 4, before packet 0 is ready, and stays low
  // until the slot writer has long waited for a half that packet 1's parts
  // hold. When packet 0 leaves, the older part of packet 1 must be written
  // first. The stall is two cycles longer than a round 250,000, so that
  // packet 0 is released while the demodulator's scan, which loops over the
  // waiting entries every 8 cycles, has just passed the head entry.
  localparam int     ORDER_STALL_SAMPLE = 4 * SLOT_TIME_SAMPLES + 100 * 16;
  localparam longint ORDER_STALL_LENGTH = 250002;

  task automatic run_demod_order();
    longint waited;
    start_up();
    load_case("demod_order");
    fork
      full_pass("demod_order", RATE_FULL, 8'h00);
      begin
        wait (samples_sent >= ORDER_STALL_SAMPLE || pass_done);
        ready_mode = READY_LOW;
        waited = ready_low_cycles;
        repeat (ORDER_STALL_LENGTH) @(posedge core_clk);
        waited = ready_low_cycles - waited;
        ready_mode = READY_HIGH;
      end
    join
    check_start();
    if (waited == 0)
      error("smp_ready never fell during the stall");
    check_done("demod_order stall", $sformatf("pkt_ready low for %0d cycles from sample %0d, smp_ready low for %0d offered sample clocks in it",
               ORDER_STALL_LENGTH, ORDER_STALL_SAMPLE, waited));
  endtask

  // pkt_backpressure: toggling, then high through a packet, then random
  task automatic run_pkt_backpressure();
    int toggled;
    int held;
    load_case("light");
    ready_mode = READY_TOGGLE;
    fork
      full_pass("pkt_backpressure", RATE_FULL, 8'h00);
      begin
        wait (packets_done >= 2 || pass_done);
        toggled = packets_done;
        wait (!in_packet);
        ready_mode = READY_HIGH;
        held = packets_done + 1;
        wait (packets_done >= held || pass_done);
        ready_mode = READY_RANDOM;
      end
    join
    ready_mode = READY_HIGH;
    check_start();
    if (packets_done < 4)
      error($sformatf("only %0d packets, too few for the three ready patterns", packets_done));
    check_done("pkt_backpressure modes", $sformatf("toggled for %0d packets, high for packet %0d, random after", toggled, held));
  endtask

  // --------------------------------------------------------------------------
  // Core reset in mid-traffic
  // --------------------------------------------------------------------------

  localparam int     CUT_POINTS    = 4;
  localparam int     FRAME_PHASES  = 4;
  localparam int     PASS_CYCLES   = 256;
  localparam longint PASS_WAIT     = 400000;
  localparam longint PASS_POLL     = 64;

  // Wait for a pass that has run 16 to 159 of its 256 cycles, then drop
  // core_rst_n in the given phase of the four-cycle slot frame. The frame
  // restarts at a fixed distance from each release, so the cycles counted
  // from the release give the phase, and the four points reach the reset
  // with a lane read at each of its stages.
  task automatic reset_in_pass(input int phase, input longint release_cycle, output bit seen,
                               output logic [31:0] busy);
    longint start;
    start = core_cycles;
    seen  = 1'b0;
    while (!seen && core_cycles - start < PASS_WAIT) begin
      repeat (PASS_POLL) @(posedge core_clk);
      reg_read(REG_LANE_BUSY_CYCLES, busy);
      seen = busy % PASS_CYCLES >= 16 && busy % PASS_CYCLES < 160;
    end
    if (!seen)
      return;
    forever begin
      @(posedge core_clk);
      #(DRIVE_NS);
      if ((core_cycles - release_cycle) % FRAME_PHASES == phase)
        break;
    end
    core_rst_n = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // AXI requests around the core's entry into reset
  // --------------------------------------------------------------------------

  localparam int ENTRY_KINDS      = 3;
  localparam int ENTRY_FIRST      = -8;
  localparam int ENTRY_LAST       = 11;
  localparam int ENTRY_LEAD_EDGES = 6;
  localparam int ENTRY_HOLD       = 12;
  localparam int ENTRY_WAIT_EDGES = 64;

  localparam logic [31:0] ENTRY_COMMAND = 32'h0000_001F;

  function automatic string entry_kind_name(input int kind);
    case (kind)
      0:       return "STATUS read";
      1:       return "MARGIN write";
      default: return "CAND_COMMAND write";
    endcase
  endfunction

  // One request is raised on an AXI edge, and core_rst_n falls delay core
  // cycles later (earlier when negative), 1 ns after a core_clk edge, so odd
  // delays put the fall between AXI edges. The request must be taken by edge
  // c4 or else on r11 or r10, and so must a STATUS read offered in the first
  // core cycle after the release.
  task automatic entry_trial(input int kind, input int delay, input logic [31:0] value,
                             output int outcome);
    realtime     taken;
    realtime     fresh_taken;
    logic [31:0] data;
    logic [31:0] fresh_data;
    logic [1:0]  response;
    bit          answered;
    int          edges;
    taken         = 0;
    fresh_taken   = 0;
    answered      = 1'b0;
    data          = '0;
    fresh_data    = '0;
    response      = RESP_OKAY;

    axi_acquire();
    @(posedge axi_clk);
    fork
      begin
        repeat (2 * ENTRY_LEAD_EDGES + delay) @(posedge core_clk);
        #(DRIVE_NS);
        core_rst_n = 1'b0;
        repeat (ENTRY_HOLD) @(posedge core_clk);
        @(posedge axi_clk);
        #(DRIVE_NS);
        core_rst_n = 1'b1;
      end

      // the request, held until taken and answered
      begin
        repeat (ENTRY_LEAD_EDGES) @(posedge axi_clk);
        #(DRIVE_NS);
        s_axi_araddr = REG_STATUS;
        s_axi_awaddr = (kind == 1) ? REG_MARGIN : REG_CAND_COMMAND;
        s_axi_wdata  = value;
        s_axi_wstrb  = 4'hF;
        if (kind == 0)
          s_axi_arvalid = 1'b1;
        else begin
          s_axi_awvalid = 1'b1;
          s_axi_wvalid  = 1'b1;
        end
        edges = 0;
        while (!answered && edges < ENTRY_WAIT_EDGES + 2 * ENTRY_HOLD) begin
          @(posedge axi_clk);
          edges++;
          if (taken != 0 && kind == 0 && s_axi_rvalid) begin
            data     = s_axi_rdata;
            response = s_axi_rresp;
            answered = 1'b1;
          end
          if (taken != 0 && kind != 0 && s_axi_bvalid) begin
            response = s_axi_bresp;
            answered = 1'b1;
          end
          if ((s_axi_arvalid && s_axi_arready) || (s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready))
            taken = $realtime;
          #(DRIVE_NS);
          if (taken != 0 && kind == 0)
            s_axi_arvalid = 1'b0;
          if (taken != 0 && kind != 0) begin
            s_axi_awvalid = 1'b0;
            s_axi_wvalid  = 1'b0;
          end
        end
      end

      // a fresh read just after r1, for the write trials
      if (kind != 0) begin
        wait (!core_rst_n);
        wait (core_rst_n);
        @(posedge core_clk);
        #(DRIVE_NS);
        s_axi_araddr  = REG_STATUS;
        s_axi_arvalid = 1'b1;
        edges = 0;
        while (edges < ENTRY_WAIT_EDGES) begin
          @(posedge axi_clk);
          edges++;
          if (fresh_taken != 0 && s_axi_rvalid) begin
            fresh_data = s_axi_rdata;
            break;
          end
          if (s_axi_arvalid && s_axi_arready)
            fresh_taken = $realtime;
          #(DRIVE_NS);
          if (fresh_taken != 0)
            s_axi_arvalid = 1'b0;
        end
        #(DRIVE_NS);
        s_axi_arvalid = 1'b0;
      end
    join
    axi_idle();
    while (core_entered || !core_rst_n)
      @(posedge core_clk);
    axi_release();

    // outcome: 0 taken before entry, 1 after leaving, 2 inside, 3 never
    if (taken == 0 || !answered) begin
      outcome = 3;
      error($sformatf("%s raised %0d core cycles ahead of the core_rst_n fall was never answered",
                      entry_kind_name(kind), delay));
      return;
    end
    if (taken < core_entry_time)
      outcome = 0;
    else if (taken >= core_leave_time)
      outcome = 1;
    else
      outcome = 2;

    if (outcome == 1 && release_edge(taken) != expected_first_accept())
      error($sformatf("%s held over the reset taken at core edge r%0d, expected r%0d",
                      entry_kind_name(kind), release_edge(taken), expected_first_accept()));
    if (response != RESP_OKAY)
      error($sformatf("%s answered %0d", entry_kind_name(kind), response));
    if (kind == 0 && data[0] !== 1'b0)
      error($sformatf("STATUS read taken %0.1f ns from the core's entry into reset returned 0x%08h",
                      taken - core_entry_time, data));
    if (kind != 0) begin
      if (fresh_taken == 0)
        error("STATUS read offered after r1 was not taken");
      else if (release_edge(fresh_taken) != expected_first_accept())
        error($sformatf("STATUS read offered after r1 taken at core edge r%0d, expected r%0d",
                        release_edge(fresh_taken), expected_first_accept()));
      else if (fresh_data[0] !== 1'b0)
        error($sformatf("STATUS read offered after r1 returned 0x%08h", fresh_data));
      expect_register((kind == 1) ? REG_MARGIN : REG_CAND_COMMAND, value,
                      $sformatf("%s with core_rst_n falling %0d core cycles after it", entry_kind_name(kind), delay));
    end
  endtask

  task automatic run_entry_sweep();
    int outcome;
    int counts [4];
    int trials;
    for (int k = 0; k < 4; k++)
      counts[k] = 0;
    trials = 0;
    check_start();
    for (int kind = 0; kind < ENTRY_KINDS; kind++)
      for (int delay = ENTRY_FIRST; delay <= ENTRY_LAST; delay++) begin
        entry_trial(kind, delay, (kind == 2) ? ENTRY_COMMAND : 32'h0000_0100 + 32'(trials), outcome);
        counts[outcome]++;
        trials++;
        repeat (8) @(posedge core_clk);
      end
    reg_write(REG_MARGIN, MARGIN_RESET);
    check_done("reset_core entry", $sformatf("%0d requests from %0d to %0d core cycles ahead of the fall, entry edge %0d, leave edge %0d: %0d before entry, %0d after leaving, %0d inside, %0d unanswered",
               trials, ENTRY_FIRST, ENTRY_LAST, core_entry_edge, core_leave_edge, counts[0], counts[1], counts[2], counts[3]));
  endtask

  // --------------------------------------------------------------------------
  // Core resets shorter than the synchronizer
  // --------------------------------------------------------------------------

  localparam int SHORT_FIRST = 2;
  localparam int SHORT_LAST  = 3;

  realtime ready_fall_time = 0;
  realtime ready_rise_time = 0;

  always @(negedge smp_ready) ready_fall_time = $realtime;
  always @(posedge smp_ready) ready_rise_time = $realtime;

  // core_rst_n falls 1 ns after an AXI edge, so c1 is not one, and the read
  // is raised after edge 4 from c1, past the last acceptance, so it must be
  // held over the reset. The core's stay in reset is seen at smp_ready,
  // which must fall just after edge 7 from c1 and rise on the third
  // sample_clk edge after the core has left.
  task automatic core_reset_pulse(input int length);
    logic [31:0] data;
    logic [1:0]  response;
    int          waited;
    realtime     fall_time;
    waited = 0;
    while (!smp_ready && waited < 64) begin
      @(posedge sample_clk);
      waited++;
    end
    if (!smp_ready)
      error("smp_ready low ahead of a short core reset");

    axi_acquire();
    @(posedge axi_clk);
    #(DRIVE_NS);
    core_rst_n = 1'b0;
    fall_time  = $realtime;
    fork
      begin
        repeat (length) @(posedge core_clk);
        #(DRIVE_NS);
        core_rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge core_clk);
        #(DRIVE_NS);
        axi_read_body(REG_STATUS, 1'b1, data, response);
      end
    join
    axi_release();
    waited = 0;
    while ((core_entered || smp_ready !== 1'b1 || core_leave_time < fall_time) && waited < 256) begin
      @(posedge core_clk);
      waited++;
    end

    if (core_entry_time < fall_time || ready_fall_time != core_entry_time)
      error($sformatf("smp_ready fell %0.2f ns off edge %0d from c1 of a %0d-edge core reset",
                      ready_fall_time - core_entry_time, core_entry_edge, length));
    if (sample_edges_between(core_leave_time, ready_rise_time) != SAMPLE_AFTER_RESET - 1)
      error($sformatf("smp_ready rose on sample edge %0d after a %0d-edge core reset left the core, expected %0d",
                      sample_edges_between(core_leave_time, ready_rise_time), length, SAMPLE_AFTER_RESET - 1));
    if (release_edge(ar_time) != expected_first_accept())
      error($sformatf("read held over a %0d-edge core reset taken at core edge r%0d, expected r%0d",
                      length, release_edge(ar_time), expected_first_accept()));
    if (response != RESP_OKAY || data[0] !== 1'b0)
      error($sformatf("STATUS read held over a %0d-edge core reset returned 0x%08h, response %0d", length, data, response));
  endtask

  task automatic run_core_reset_pulses();
    check_start();
    for (int length = SHORT_FIRST; length <= SHORT_LAST; length++) begin
      core_reset_pulse(length);
      repeat (8) @(posedge core_clk);
    end
    expect_register(REG_SLOT_ERRORS, 32'h0, "SLOT_ERRORS after the short resets");
    check_done("reset_core short", $sformatf("core_rst_n low for %0d to %0d edges, ports closed from c3 until the core left, smp_ready low from edge %0d, SLOT_ERRORS 0",
               SHORT_FIRST, SHORT_LAST, core_entry_edge));
  endtask

  // --------------------------------------------------------------------------
  // Stream resumed inside a slot time
  // --------------------------------------------------------------------------

  // The stream resumes in round 0 of slot time 1 at channel 5, so channels 0
  // to 4 have no slot start before slot time 2 and channels 5 to 15 do.
  localparam int RESUME_SAMPLE = SLOT_TIME_SAMPLES + 5;
  localparam int RESUME_LAST   = 2 * SLOT_TIME_SAMPLES + 32;

  task automatic run_resume_mid_slot();
    logic [31:0] errors;
    logic [31:0] slot_now;
    logic [20:0] word;
    bit          opened [16];
    int          dropped;
    check_start();
    for (int c = 0; c < 16; c++)
      opened[c] = 1'b0;
    dropped = 0;

    // A sample without the start flag is dropped and counted until its
    // channel has opened a slot.
    for (int n = RESUME_SAMPLE; n < RESUME_LAST; n++) begin
      word = sample_mem[1 + n][20:0];
      if (word[20])
        opened[word[19:16]] = 1'b1;
      else if (!opened[word[19:16]])
        dropped++;
      offer_word(word);
      if (n == 2 * SLOT_TIME_SAMPLES - 1) begin
        repeat (256) @(posedge core_clk);
        reg_read(REG_SLOT_ERRORS, errors);
        if (errors != dropped)
          error($sformatf("SLOT_ERRORS is %0d at the end of the resumed slot time, expected %0d", errors, dropped));
      end
    end

    // no drop once every channel has a slot
    repeat (256) @(posedge core_clk);
    reg_read(REG_SLOT_ERRORS, errors);
    if (errors != dropped)
      error($sformatf("SLOT_ERRORS is %0d after the slot starts of the next slot time, expected %0d", errors, dropped));
    reg_read(REG_SLOT_TIME, slot_now);
    if (slot_now != 1)
      error($sformatf("SLOT_TIME is %0d after the resumed slot time, expected 1", slot_now));
    check_done("reset_core resume", $sformatf("samples %0d to %0d after a core reset, SLOT_ERRORS %0d, SLOT_TIME %0d",
               RESUME_SAMPLE, RESUME_LAST - 1, errors, slot_now));
  endtask

  // Each reset cuts the first packet of the pass before it, or falls in a
  // lane pass of that fragment test, and the pass after the last reset runs
  // whole. At the fourth cut pkt_ready is low and word 11 waits at the port,
  // which must hold it up to the close and then drop it.
  task automatic run_reset_core();
    logic [31:0] data;
    logic [31:0] busy;
    logic [1:0]  read_response;
    logic [1:0]  write_response;
    int          cut_word;
    int          cuts_before;
    int          phase;
    int          first_sample;
    longint      release_cycle;
    bit          seen;
    bit          aw_done;
    bit          w_done;
    bit          held;
    realtime     read_taken;
    realtime     write_taken;
    int          sample_leave_edges;
    run_entry_sweep();
    load_case("light");
    run_resume_mid_slot();
    run_core_reset_pulses();

    open_pass();
    first_sample  = 0;
    release_cycle = 0;

    for (int point = 0; point < CUT_POINTS + FRAME_PHASES; point++) begin
      cut_word = (point == 0) ? 0 : (point == 2) ? 24 : 10;
      held     = point == 3;
      phase    = point - CUT_POINTS;

      // traffic until the chosen word or pass
      check_start();
      cuts_before   = packets_cut;
      samples_abort = 1'b0;
      seen          = 1'b0;
      fork
        send_samples(first_sample, sample_count, RATE_FULL);
        if (point < CUT_POINTS) begin
          forever begin
            @(posedge core_clk);
            #(DRIVE_NS);
            if (cut_word == 24)
              seen = pkt_valid && pkt_last && in_packet && packet_length == 24;
            else
              seen = core_cycles - 1 == last_word_cycle && last_word_index == cut_word && in_packet;
            if (seen)
              break;
            if (!samples_running && core_cycles - last_progress > 200000)
              break;
          end
          if (seen && held) begin
            ready_mode = READY_LOW;
            pkt_ready  = 1'b0;
            do
              @(posedge core_clk);
            while (!pkt_valid);
            #(DRIVE_NS);
          end
          if (seen) begin
            core_rst_n    = 1'b0;
            samples_abort = 1'b1;
          end
        end else begin
          reset_in_pass(phase, release_cycle, seen, busy);
          samples_abort = 1'b1;
        end
      join
      if (!seen && point < CUT_POINTS)
        fail($sformatf("reset_core: no packet reached word %0d", cut_word));
      if (!seen)
        fail($sformatf("reset_core: no lane pass within %0d core cycles of a release", PASS_WAIT));
      if (held)
        $display("NOTE    core reset with word %0d held at the packet port, core cycle %0d", cut_word + 1, core_cycles);
      else if (point < CUT_POINTS)
        $display("NOTE    core reset at packet word %0d, core cycle %0d", cut_word, core_cycles);
      else
        $display("NOTE    core reset in a lane pass, %0d cycles past a multiple of 4 from the release, LANE_BUSY_CYCLES %0d a poll before, core cycle %0d",
                 phase, busy, core_cycles);

      // The monitor ends a cut packet on the edge after the close, and the
      // pass closes once the core is in reset.
      repeat (core_entry_edge + 2) @(posedge core_clk);
      pass_open  = 1'b0;
      ready_mode = READY_HIGH;

      // Words leave at least 4 cycles apart and core_rst_n falls just after
      // a word is taken or offered, so no later word reaches the port
      // before the close.
      if (point < CUT_POINTS) begin
        if (cut_word == 24 && packets_cut != cuts_before)
          error($sformatf("packet cut after %0d words, though its pkt_last word was offered before c1", cut_length));
        if (cut_word != 24 && packets_cut != cuts_before + 1)
          error($sformatf("%0d packets cut by one core reset, expected 1", packets_cut - cuts_before));
        else if (cut_word != 24 && cut_length != cut_word + 1)
          error($sformatf("packet cut after %0d words, expected %0d", cut_length, cut_word + 1));
      end
      check_done($sformatf("reset_core %0d cut", point),
                 $sformatf("%0d packets exact before the cut, %0d cut, %0d words in the cut packet",
                           packets_exact, packets_cut - cuts_before, (packets_cut > cuts_before) ? cut_length : 0));

      // in reset: sample port closed, an AXI write held off
      check_start();
      axi_acquire();
      @(posedge axi_clk);
      #(DRIVE_NS);
      s_axi_awaddr  = REG_CAND_RATE;
      s_axi_wdata   = 32'h0000_1234;
      s_axi_wstrb   = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid  = 1'b1;
      repeat (12) begin
        @(posedge sample_clk);
        if (smp_ready)
          error("smp_ready high while the core is in reset");
      end

      // release on an AXI edge with a read and a sample offered at once
      @(posedge axi_clk);
      #(DRIVE_NS);
      core_rst_n    = 1'b1;
      release_cycle = core_cycles;
      open_pass_state();
      samples_abort = 1'b0;
      fork
        begin
          axi_read_body(REG_ID, 1'b1, data, read_response);
          read_taken = ar_time;
        end
        begin
          aw_done     = 1'b0;
          w_done      = 1'b0;
          write_taken = 0;
          while (!(aw_done && w_done)) begin
            @(posedge axi_clk);
            if (write_taken == 0 && (s_axi_awready || s_axi_wready))
              write_taken = $realtime;
            aw_done = aw_done || s_axi_awready;
            w_done  = w_done || s_axi_wready;
            #(DRIVE_NS);
            s_axi_awvalid = !aw_done;
            s_axi_wvalid  = !w_done;
          end
          do
            @(posedge axi_clk);
          while (!s_axi_bvalid);
          write_response = s_axi_bresp;
          #(DRIVE_NS);
        end
        offer_sample(0);
      join
      axi_release();
      first_sample = 1;
      if (release_edge(read_taken) != expected_first_accept())
        error($sformatf("read offered at release taken at core edge r%0d, expected r%0d", release_edge(read_taken), expected_first_accept()));
      if (release_edge(write_taken) != expected_first_accept())
        error($sformatf("write held over the reset taken at core edge r%0d, expected r%0d", release_edge(write_taken), expected_first_accept()));
      if (data !== ID_VALUE || read_response != RESP_OKAY)
        error($sformatf("ID read at release returned 0x%08h, response %0d", data, read_response));
      if (write_response != RESP_OKAY)
        error($sformatf("write held over the reset answered %0d", write_response));
      sample_leave_edges = sample_edges_between(core_leave_time, sample_taken_time);
      if (sample_leave_edges != SAMPLE_AFTER_RESET)
        error($sformatf("sample offered at release taken at sample edge %0d after the core left reset, expected %0d",
                        sample_leave_edges, SAMPLE_AFTER_RESET));
      expect_register(REG_CAND_RATE, 32'h0000_1234, "CAND_RATE written across the reset");

      // counters cleared, and no pass since the release
      for (int k = 0; k < COUNTERS; k++)
        expect_register(counter_address(k), 32'h0, counter_name(k));
      expect_register(REG_LANE_BUSY_CYCLES, 32'h0, "LANE_BUSY_CYCLES after the release");
      expect_register(REG_SLOT_TIME, 32'h0, "SLOT_TIME after the release");
      expect_register(REG_SLOT_ERRORS, 32'h0, "SLOT_ERRORS after the release");
      check_done($sformatf("reset_core %0d release", point),
                 $sformatf("read and write taken at r%0d and r%0d, sample at sample edge %0d after r%0d, counters 0",
                           release_edge(read_taken), release_edge(write_taken), sample_leave_edges, core_leave_edge));
    end

    // the whole fresh pass after the last reset
    send_samples(1, sample_count, RATE_FULL);
    drain();
    close_pass("reset_core");
    check_counters("reset_core", 8'h00, 1'b1);
    check_status("reset_core", -1);
  endtask

  // --------------------------------------------------------------------------
  // AXI reset around candidate commands
  // --------------------------------------------------------------------------

  // whether a spare candidate armed in slot time now or the next would share a slot
  function automatic bit spare_collides(input logic [15:0] seed, input int now);
    logic [3:0] first;
    logic [3:0] second;
    first  = seed[3:0];
    second = fragment_channel(seed, 1);
    return busy_channels(now + 1)[first] || busy_channels(now + 2)[first]
        || busy_channels(now + 2)[second] || busy_channels(now + 3)[second];
  endfunction

  task automatic run_reset_axi();
    logic [31:0] data;
    logic [31:0] slot_now;
    logic [1:0]  response;
    int          spare;
    int          now;
    int          trials;
    int          read_edges;
    int          taken;
    int          dropped;
    int          either;
    bit          answered;
    bit          accepted;
    logic [15:0] seed;
    load_case("light");

    spare = -1;
    for (int c = CANDIDATES - 1; c >= 0; c--)
      if (!case_candidate[c] && spare < 0)
        spare = c;

    trials  = 0;
    taken   = 0;
    dropped = 0;
    either  = 0;
    open_pass();
    fork
      send_samples(0, sample_count, RATE_FULL);
      begin
        wait_slot_times(1);
        for (int offset = 0; offset < 9; offset++) begin
          reg_read(REG_SLOT_TIME, slot_now);
          now = int'(longint'(slot_now) - slot_time_base);
          if (now + 3 >= sample_count / SLOT_TIME_SAMPLES)
            break;
          check_start();

          // stage a spare candidate whose slots the case leaves free
          seed = 16'h9E30;
          while (spare_collides(seed, now))
            seed = seed + 16'd1;
          reg_write(REG_CAND_SEED, {16'h0, seed});
          reg_write(REG_CAND_OFFSET, 32'h0);
          reg_write(REG_CAND_FREQ, 32'h0000_1000);
          reg_write(REG_CAND_RATE, 32'h0);

          // axi_rst_n falls offset core cycles after the command is offered
          axi_acquire();
          fork
            begin
              axi_write_body(REG_CAND_COMMAND, 32'h100 | spare, 4'hF, 0, 0, response);
              answered = !axi_aborted && response == RESP_OKAY;
              accepted = aw_time > 0 && w_time > 0;
            end
            begin
              @(posedge axi_clk);
              #(DRIVE_NS);
              repeat (offset) @(posedge core_clk);
              #(DRIVE_NS);
              axi_rst_n = 1'b0;
            end
          join
          axi_idle();
          repeat (6) @(posedge axi_clk);

          // release with a read offered at once
          #(DRIVE_NS);
          axi_rst_n = 1'b1;
          axi_read_body(REG_MARGIN, 1'b1, data, response);
          axi_release();
          read_edges = ar_edges;
          if (read_edges > AXI_AFTER_AXI_RESET)
            error($sformatf("read offered at release taken at AXI edge %0d, limit %0d", read_edges, AXI_AFTER_AXI_RESET));
          if (data !== MARGIN_RESET || response != RESP_OKAY)
            error($sformatf("first read after release: MARGIN 0x%08h, response %0d", data, response));

          // reset values
          expect_register(REG_ID, ID_VALUE, "ID");
          expect_register(REG_STATUS, 32'h0, "STATUS");
          expect_register(REG_CAND_SEED, 32'h0, "CAND_SEED");
          expect_register(REG_CAND_OFFSET, 32'h0, "CAND_OFFSET");
          expect_register(REG_CAND_FREQ, 32'h0, "CAND_FREQ");
          expect_register(REG_CAND_RATE, 32'h0, "CAND_RATE");
          expect_register(REG_CAND_COMMAND, 32'h0, "CAND_COMMAND");

          // the command is taken whole or not at all
          reg_read(REG_SLOT_TIME, slot_now);
          wait_slot_times(int'(longint'(slot_now) - slot_time_base) + 1);
          for (int c = 0; c < CANDIDATES; c++) begin
            reg_read(REG_CAND_STATUS + 12'(4 * c), data);
            if (c == spare) begin
              if (answered && !data[22])
                error($sformatf("offset %0d: command answered OKAY but candidate %0d is not active", offset, c));
              if (!accepted && data[22])
                error($sformatf("offset %0d: command never taken but candidate %0d is active", offset, c));
              taken   += data[22] ? 1 : 0;
              dropped += data[22] ? 0 : 1;
              either  += (accepted && !answered) ? 1 : 0;
            end else if (!case_candidate[c] && data[22])
              error($sformatf("offset %0d: unwritten candidate %0d is active", offset, c));
          end
          reg_write(REG_CAND_COMMAND, spare);
          trials++;
          check_done($sformatf("reset_axi offset %0d", offset),
                     $sformatf("command %s, answered %0b, first read at AXI edge %0d",
                               accepted ? "taken" : "not taken", answered, read_edges));
        end
      end
    join
    drain();
    close_pass("reset_axi");
    check_counters("reset_axi", 8'b1111_0000, 1'b1);
    check_status("reset_axi", spare);
    check_start();
    if (trials < 6)
      error($sformatf("only %0d reset trials fitted in the case", trials));
    check_done("reset_axi trials", $sformatf("%0d trials on spare candidate %0d: active after %0d, inactive after %0d, %0d free to go either way",
               trials, spare, taken, dropped, either));
  endtask

  // --------------------------------------------------------------------------
  // Sample reset in mid-traffic
  // --------------------------------------------------------------------------

  localparam int MAX_SLOT_TIMES = 32;
  localparam int SAMPLE_RESET_CYCLES = 8;

  // slots that a sample reset may have cut, by slot time and channel
  bit damaged [MAX_SLOT_TIMES][16];
  bit hung = 1'b0;

  task automatic clear_damage();
    for (int t = 0; t < MAX_SLOT_TIMES; t++)
      for (int c = 0; c < 16; c++)
        damaged[t][c] = 1'b0;
  endtask

  // The FIFO holds at most the last 16 samples taken. After real-rate
  // pacing only the last one can still be in it.
  task automatic mark_damage(input bit last_only);
    int index;
    int count;
    count = (taken_total < FIFO_DEPTH) ? taken_total : FIFO_DEPTH;
    if (last_only && count > 1)
      count = 1;
    for (int k = 1; k <= count; k++) begin
      index = taken_ring[(taken_total - k) % FIFO_DEPTH];
      damaged[index / SLOT_TIME_SAMPLES][index % 16] = 1'b1;
    end
    for (int p = 0; p < packet_count; p++)
      disturbed[p] = packet_damaged(p);
  endtask

  // whether any part of an expected packet lies in a damaged slot
  function automatic bit packet_damaged(input int packet);
    logic [15:0] seed;
    logic [7:0]  offset;
    logic [3:0]  channel;
    int          candidate;
    int          start;
    int          first;
    candidate = int'(expect_word(packet, 0)[4:0]);
    seed      = '0;
    offset    = '0;
    start     = -1;
    for (int w = 0; w < write_count; w++)
      case (write_address(w))
        REG_CAND_SEED:   seed   = write_data(w)[15:0];
        REG_CAND_OFFSET: offset = write_data(w)[7:0];
        REG_CAND_COMMAND:
          if (write_data(w)[4:0] == 5'(candidate) && write_data(w)[8] && start < 0)
            start = write_index(w) / SLOT_TIME_SAMPLES + 1;
        default: ;
      endcase
    if (start < 0)
      return 1'b1;
    first = slot_first(packet) - start;
    for (int n = first; n < first + 4; n++) begin
      channel = fragment_channel(seed, n);
      if (start + n < MAX_SLOT_TIMES && damaged[start + n][channel])
        return 1'b1;
      if (offset != 0 && start + n + 1 < MAX_SLOT_TIMES && damaged[start + n + 1][channel])
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int undisturbed_packets();
    int kept;
    kept = 0;
    for (int p = 0; p < packet_count; p++)
      kept += disturbed[p] ? 0 : 1;
    return kept;
  endfunction

  // Samples with a hang watch. A sample that waits for smp_ready longer
  // than twice the time of 64 tests ends the sending, and the pass is
  // checked as it stands.
  task automatic guarded_send(input int first, input int last, input int rate);
    bit     done;
    longint since;
    done = 1'b0;
    if (hung)
      return;
    fork
      begin
        send_samples(first, last, rate);
        done = 1'b1;
      end
      begin
        since = core_cycles;
        while (!done) begin
          @(posedge core_clk);
          if (!smp_valid || smp_ready)
            since = core_cycles;
          else if (core_cycles - since > READY_WAIT_LIMIT && !hung) begin
            hung          = 1'b1;
            samples_abort = 1'b1;
            $display("NOTE    smp_ready low for %0d core cycles with sample %0d offered, sending stopped", READY_WAIT_LIMIT, samples_sent);
          end
        end
      end
    join
  endtask

  // sample_rst_n low for the given core cycles, from now
  task automatic sample_reset_pulse(input int cycles);
    sample_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(DRIVE_NS);
    sample_rst_n = 1'b1;
  endtask

  // The last samples before a reset come at the real rate, so only the
  // last one taken can still be in the FIFO.
  localparam int REAL_LEAD_SAMPLES = 8;

  // Sample resets that fall in the time step of a core_clk edge, or a
  // quarter or half period after it, 1 to 6 core cycles after a sample is
  // taken. The sample lies on a channel that no candidate claims in its slot
  // time or the next, and on no slot start, so every packet and SLOT_ERRORS
  // must stay as they were, and no slot time may end early.
  localparam int EDGE_DELAYS = 6;
  localparam int EDGE_PHASES = 3;

  task automatic edge_resets(input int slot_time, inout int next);
    logic [31:0] errors_before;
    logic [31:0] errors_after;
    logic [31:0] slot_now;
    logic [15:0] busy;
    int          index;
    int          trial;
    if (next < slot_time * SLOT_TIME_SAMPLES) begin
      guarded_send(next, slot_time * SLOT_TIME_SAMPLES, RATE_FULL);
      next = slot_time * SLOT_TIME_SAMPLES;
    end
    repeat (256) @(posedge core_clk);
    reg_read(REG_SLOT_ERRORS, errors_before);
    check_start();
    busy  = busy_channels(slot_time) | busy_channels(slot_time + 1);
    trial = 0;
    for (int round = 16; round < 255 && trial < EDGE_DELAYS * EDGE_PHASES; round += 12)
      for (int c = 1; c < 15 && trial < EDGE_DELAYS * EDGE_PHASES; c++) begin
        if (busy[c])
          continue;
        index = slot_time * SLOT_TIME_SAMPLES + round * 16 + c;
        if (index < next + REAL_LEAD_SAMPLES)
          continue;
        guarded_send(next, index + 1 - REAL_LEAD_SAMPLES, RATE_FULL);
        guarded_send(index + 1 - REAL_LEAD_SAMPLES, index + 1, RATE_REAL);
        if (hung)
          return;
        repeat (trial % EDGE_DELAYS) @(posedge core_clk);
        @(posedge core_clk);
        if (trial >= EDGE_DELAYS)
          #(core_period_ns * real'(trial / EDGE_DELAYS) / 4.0);
        mark_damage(1'b1);
        sample_reset_pulse(SAMPLE_RESET_CYCLES);
        next = index + 1;
        trial++;
        break;
      end
    repeat (256) @(posedge core_clk);
    reg_read(REG_SLOT_ERRORS, errors_after);
    if (errors_after != errors_before)
      error($sformatf("SLOT_ERRORS went from %0d to %0d over resets that lost no slot start", errors_before, errors_after));
    reg_read(REG_SLOT_TIME, slot_now);
    if (longint'(slot_now) - slot_time_base != slot_time)
      error($sformatf("SLOT_TIME advanced by %0d inside slot time %0d", longint'(slot_now) - slot_time_base, slot_time));
    if (trial < EDGE_DELAYS * EDGE_PHASES)
      error($sformatf("only %0d edge resets fitted in slot time %0d", trial, slot_time));
    check_done("reset_sample edges", $sformatf("%0d resets 0, 1/4 and 1/2 period after the core_clk edge 1 to %0d cycles after a sample, SLOT_ERRORS %0d, SLOT_TIME %0d",
               trial, EDGE_DELAYS, errors_after, longint'(slot_now) - slot_time_base));
  endtask

  task automatic check_sample_pass(input string name);
    logic [31:0] status;
    check_start();
    if (hung)
      error("smp_ready stayed low, the block stopped taking samples");
    check_done({name, " ready"}, $sformatf("%0d samples taken", samples_sent));
    check_start();
    reg_read(REG_STATUS, status);
    if (status != 0)
      error($sformatf("STATUS reads 0x%08h after the sample resets", status));
    reg_read(REG_SLOT_TIME, status);
    if (longint'(status) - slot_time_base != sample_count / SLOT_TIME_SAMPLES)
      error($sformatf("SLOT_TIME advanced by %0d, expected %0d", longint'(status) - slot_time_base,
                      sample_count / SLOT_TIME_SAMPLES));

    // Every channel has opened a slot before any reset, so a lost slot start
    // opens the next slot at index 1 and drops nothing.
    reg_read(REG_SLOT_ERRORS, status);
    if (status != 0)
      error($sformatf("SLOT_ERRORS is %0d after resets on channels that had opened slots", status));
    check_done({name, " status"}, "STATUS back to 0, one slot time ended for every 4,096 samples, SLOT_ERRORS 0");
    close_pass(name);
    check_status(name, -1);
    $display("NOTE    %0d of %0d packets have no part in a damaged slot and must be exact", undisturbed_packets(), packet_count);
  endtask

  // Resets on the light case at core_clk edges in slot time 3, across the
  // end of slot time 4, and with round 0 of slot time 6 in the FIFO. Then a
  // reset in the last part of a packet, on the case of its own.
  task automatic run_reset_sample();
    logic [31:0] status;
    int          split;
    int          next;
    int          last_part;
    logic [15:0] seed;
    load_case("light");
    clear_damage();
    hung          = 1'b0;
    samples_abort = 1'b0;
    open_pass();
    if (7 * SLOT_TIME_SAMPLES >= sample_count)
      fail("reset_sample: the light case is too short");

    // resets that lose at most one sample of a free channel
    next = 0;
    edge_resets(3, next);

    // Across the end of slot time 4, asserted between edges while the FIFO
    // is full, up to the slot start that opens the last part of the first
    // candidate's first packet.
    seed = '0;
    for (int w = write_count - 1; w >= 0; w--)
      if (write_address(w) == REG_CAND_SEED)
        seed = write_data(w)[15:0];
    split = 5 * SLOT_TIME_SAMPLES + int'(fragment_channel(seed, 3)) + 1;
    guarded_send(next, split, RATE_FULL);
    check_start();
    #(7.0);
    mark_damage(1'b0);
    sample_rst_n = 1'b0;
    fork
      repeat (10) begin
        @(posedge sample_clk);
        if (smp_ready)
          error("smp_ready high while sample_rst_n is low");
      end
      begin
        repeat (4) @(posedge sample_clk);
        reg_read(REG_STATUS, status);
        if (status[1] !== 1'b1)
          error($sformatf("STATUS reads 0x%08h during the sample reset", status));
      end
    join
    @(posedge sample_clk);
    #(DRIVE_NS);
    sample_rst_n = 1'b1;
    offer_sample(split);
    if (sample_edges != SAMPLE_AFTER_RESET)
      error($sformatf("sample offered at release taken at sample edge %0d, expected %0d", sample_edges, SAMPLE_AFTER_RESET));

    // The write side left reset two sample_clk edges before the sample was
    // taken, which is more than the three core_clk edges of STATUS[1].
    reg_read(REG_STATUS, status);
    if (status[1] !== 1'b0)
      error($sformatf("STATUS reads 0x%08h once a sample is taken after the sample reset", status));
    check_done("reset_sample release", $sformatf("sample taken at sample edge %0d, STATUS[1] 1 in reset and 0 after", sample_edges));

    // slot starts of slot time 6 still in the FIFO
    guarded_send(split + 1, 6 * SLOT_TIME_SAMPLES + 17, RATE_FULL);
    if (!hung) begin
      mark_damage(1'b0);
      sample_reset_pulse(SAMPLE_RESET_CYCLES);
    end
    guarded_send(6 * SLOT_TIME_SAMPLES + 17, sample_count, RATE_FULL);
    drain();
    check_sample_pass("reset_sample");

    // the last part of packet 0 cut in round 20
    start_up();
    load_case("sample_reset");
    clear_damage();
    hung          = 1'b0;
    samples_abort = 1'b0;
    open_pass();
    seed = '0;
    for (int w = 0; w < write_count; w++)
      if (write_address(w) == REG_CAND_SEED)
        seed = write_data(w)[15:0];
    last_part = slot_last(expect_order[int'(expect_word(0, 0)[4:0])][0]);
    split = last_part * SLOT_TIME_SAMPLES + 20 * 16 + int'(fragment_channel(seed, 3));
    guarded_send(0, split + 1 - REAL_LEAD_SAMPLES, RATE_FULL);
    guarded_send(split + 1 - REAL_LEAD_SAMPLES, split + 1, RATE_REAL);
    mark_damage(1'b1);
    sample_reset_pulse(SAMPLE_RESET_CYCLES);
    $display("NOTE    sample reset after sample %0d, channel %0d of slot time %0d", split, split % 16, last_part);
    guarded_send(split + 1, sample_count, RATE_FULL);
    drain();
    check_sample_pass("sample_reset");
  endtask

  // --------------------------------------------------------------------------
  // AXI access order
  // --------------------------------------------------------------------------

  task automatic check_reset_values(input string name);
    check_start();
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_MARGIN, MARGIN_RESET, "MARGIN");
    expect_register(REG_STATUS, 32'h0, "STATUS");
    expect_register(REG_CAND_SEED, 32'h0, "CAND_SEED");
    expect_register(REG_CAND_OFFSET, 32'h0, "CAND_OFFSET");
    expect_register(REG_CAND_FREQ, 32'h0, "CAND_FREQ");
    expect_register(REG_CAND_RATE, 32'h0, "CAND_RATE");
    expect_register(REG_CAND_COMMAND, 32'h0, "CAND_COMMAND");
    for (int k = 0; k < COUNTERS; k++)
      expect_register(counter_address(k), 32'h0, counter_name(k));
    expect_register(REG_LANE_BUSY_CYCLES, 32'h0, "LANE_BUSY_CYCLES");
    expect_register(REG_SLOT_TIME, 32'h0, "SLOT_TIME");
    expect_register(REG_SLOT_ERRORS, 32'h0, "SLOT_ERRORS");
    for (int c = 0; c < CANDIDATES; c++)
      expect_register(REG_CAND_STATUS + 12'(4 * c), 32'h0, $sformatf("CAND_STATUS[%0d]", c));
    check_done(name, "every register at its reset value");
  endtask

  function automatic logic [11:0] unmapped_address(input int k);
    case (k)
      0:       return 12'h00C;
      1:       return 12'h024;
      2:       return 12'h03C;
      3:       return 12'h06C;
      4:       return 12'h0FC;
      5:       return 12'h180;
      default: return 12'hFFC;
    endcase
  endfunction

  function automatic logic [11:0] read_only_address(input int k);
    case (k)
      0:       return REG_ID;
      1:       return REG_STATUS;
      2:       return REG_TESTS_DONE;
      3:       return REG_SLOT_TIME;
      default: return REG_CAND_STATUS + 12'h00C;
    endcase
  endfunction

  task automatic run_axi_order();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] value;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [1:0]  responses [2];
    bit          same_cycle;
    int          pending_seen;
    int          answers;
    realtime     first_taken;
    realtime     first_answer;
    realtime     second_taken;
    realtime     last_pending;

    check_reset_values("axi_order reset values");

    // write and read of one address
    check_start();
    same_cycle = 1'b0;
    for (int delay = 0; delay < 4; delay++) begin
      reg_read(REG_MARGIN, old_value);
      axi_acquire();
      fork
        axi_write_body(REG_MARGIN, 32'h0000_0100 + delay, 4'hF, 0, 0, write_response);
        begin
          repeat (delay) @(posedge axi_clk);
          axi_read_body(REG_MARGIN, 1'b0, data, read_response);
        end
      join
      axi_release();
      if (ar_time == aw_time) begin
        same_cycle = 1'b1;
        if (data !== old_value)
          error($sformatf("read taken with the write returned 0x%08h, expected the old 0x%08h", data, old_value));
      end else if (ar_time > aw_time && data !== 32'h0000_0100 + delay)
        error($sformatf("read taken after the write returned 0x%08h", data));
      else if (ar_time < aw_time && data !== old_value)
        error($sformatf("read taken before the write returned 0x%08h", data));
    end
    if (!same_cycle)
      error("the slave never took a write and a read of one address in one cycle");
    check_done("axi_order same address", same_cycle ? "a read taken with the write returns the old value" : "case not reached");

    // AW before W and W before AW
    check_start();
    axi_acquire();
    axi_write_body(REG_MARGIN, 32'h0000_1234, 4'hF, 0, 3, write_response);
    if (aw_time != w_time || write_response != RESP_OKAY)
      error($sformatf("AW first: AW taken at %0.1f ns, W at %0.1f ns, response %0d", aw_time, w_time, write_response));
    axi_write_body(REG_CAND_SEED, 32'h0000_ABCD, 4'hF, 3, 0, write_response);
    if (aw_time != w_time || write_response != RESP_OKAY)
      error($sformatf("W first: AW taken at %0.1f ns, W at %0.1f ns, response %0d", aw_time, w_time, write_response));
    axi_release();
    expect_register(REG_MARGIN, 32'h0000_1234, "MARGIN after AW first");
    expect_register(REG_CAND_SEED, 32'h0000_ABCD, "CAND_SEED after W first");
    check_done("axi_order AW and W", "taken in one cycle in either order");

    // byte strobes and read-only fields
    check_start();
    axi_acquire();
    axi_write_body(REG_MARGIN, 32'hFFFF_FFFF, 4'hF, 0, 0, write_response);
    axi_write_body(REG_MARGIN, 32'h0000_0077, 4'b0001, 0, 0, write_response);
    axi_write_body(REG_CAND_FREQ, 32'hA1B2_C3D4, 4'b1010, 0, 0, write_response);
    axi_write_body(REG_CAND_FREQ, 32'h0000_00E5, 4'b0001, 0, 0, write_response);
    axi_write_body(REG_CAND_COMMAND, 32'hFFFF_FF00, 4'b0010, 0, 0, write_response);
    axi_release();
    expect_register(REG_MARGIN, 32'h0000_FF77, "MARGIN after a byte 0 write");
    expect_register(REG_CAND_FREQ, 32'h0000_C3E5, "CAND_FREQ after bytes 1 and 3, then 0");
    expect_register(REG_CAND_COMMAND, 32'h0000_0100, "CAND_COMMAND after a byte 1 write");
    check_done("axi_order byte strobes", "MARGIN, CAND_FREQ and CAND_COMMAND");

    // DECERR and SLVERR
    check_start();
    for (int k = 0; k < 7; k++) begin
      axi_read(unmapped_address(k), data, read_response);
      if (read_response != RESP_DECERR || data != 0)
        error($sformatf("read of unmapped 0x%03h: response %0d, data 0x%08h", unmapped_address(k), read_response, data));
      axi_write(unmapped_address(k), 32'hFFFF_FFFF, write_response);
      if (write_response != RESP_DECERR)
        error($sformatf("write to unmapped 0x%03h: response %0d", unmapped_address(k), write_response));
    end
    for (int k = 0; k < 5; k++) begin
      reg_read(read_only_address(k), value);
      axi_write(read_only_address(k), 32'h5A5A_5A5A, write_response);
      if (write_response != RESP_SLVERR)
        error($sformatf("write to read-only 0x%03h: response %0d", read_only_address(k), write_response));
      reg_read(read_only_address(k), data);
      if (data !== value)
        error($sformatf("read-only 0x%03h changed from 0x%08h to 0x%08h", read_only_address(k), value, data));
    end
    check_done("axi_order errors", "DECERR on 7 unmapped addresses, SLVERR on 5 read-only registers");

    // A second command is offered right after the first is taken, while
    // STATUS is read back to back to see the first one pending.
    check_start();
    pending_seen = 0;
    answers      = 0;
    first_taken  = 0;
    first_answer = 0;
    second_taken = 0;
    last_pending = 0;
    axi_acquire();
    @(posedge axi_clk);
    #(DRIVE_NS);
    s_axi_awaddr  = REG_CAND_COMMAND;
    s_axi_wdata   = 32'h0000_0105;
    s_axi_wstrb   = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    fork
      begin
        while (second_taken == 0 || answers < 2) begin
          @(posedge axi_clk);
          if (s_axi_bvalid) begin
            responses[answers] = s_axi_bresp;
            answers++;
            if (first_answer == 0)
              first_answer = $realtime;
          end
          if (s_axi_awvalid && s_axi_awready && s_axi_wready) begin
            if (first_taken == 0)
              first_taken = $realtime;
            else
              second_taken = $realtime;
          end
          #(DRIVE_NS);
          if (second_taken != 0) begin
            s_axi_awvalid = 1'b0;
            s_axi_wvalid  = 1'b0;
          end else if (first_taken != 0)
            s_axi_wdata = 32'h0000_0106;
          if (answers > 2)
            fail("axi_order: more write responses than writes");
        end
      end
      repeat (8) begin
        axi_read_body(REG_STATUS, 1'b0, data, read_response);
        if (data[2]) begin
          pending_seen++;
          last_pending = ar_time;
        end
      end
    join
    axi_release();
    if (responses[0] != RESP_OKAY || responses[1] != RESP_OKAY)
      error($sformatf("commands answered %0d and %0d", responses[0], responses[1]));
    if (pending_seen != 0 && second_taken <= last_pending)
      error($sformatf("second command taken at %0.1f ns while STATUS still showed the first pending at %0.1f ns",
                      second_taken, last_pending));
    if (second_taken <= first_taken + 2.0 * core_period_ns)
      error("second command taken in the cycle after the first");
    expect_register(REG_CAND_COMMAND, 32'h0000_0106, "CAND_COMMAND after two commands");
    check_done("axi_order pending command", $sformatf("second taken %0.1f ns after the first, %0.1f ns after its answer, pending seen %0d times",
               second_taken - first_taken, second_taken - first_answer, pending_seen));

    run_test_mode();

    check_start();
    expect_register(REG_STATUS, 32'h0, "STATUS at the end");
    check_done("axi_order status", "STATUS reads 0 with every domain running");
  endtask

  // --------------------------------------------------------------------------
  // Reset bypass in test mode
  // --------------------------------------------------------------------------

  // With the synchronizers bypassed, the ready registers clear as a pin falls,
  // and a request offered as it rises is taken at the second edge, one for
  // the ready register and one for the transfer. After axi_rst_n the slave's
  // own reset flag adds an edge.
  localparam int EDGE_AFTER_BYPASS     = 2;
  localparam int AXI_EDGE_AFTER_BYPASS = 3;

  // sample k of the test-mode traffic, in channel order
  function automatic logic [20:0] bypass_word(input int k);
    return {k < 16, 4'(k), 8'(3 * k), 8'(-k)};
  endfunction

  // edges of axi_clk until a read of ID offered now is taken
  task automatic bypass_read(input string pin, input int limit, output int edges);
    edges = 0;
    s_axi_araddr  = REG_ID;
    s_axi_arvalid = 1'b1;
    do begin
      @(posedge axi_clk);
      edges++;
    end while (!s_axi_arready && edges < 20);
    #(DRIVE_NS);
    s_axi_arvalid = 1'b0;
    if (edges > limit)
      error($sformatf("test mode: read offered as %s rose taken at AXI edge %0d, limit %0d",
                      pin, edges, limit));
    while (!s_axi_rvalid && edges < 40) begin
      @(posedge axi_clk);
      edges++;
    end
    if (s_axi_rdata !== ID_VALUE)
      error($sformatf("test mode: ID read after %s rose returned 0x%08h", pin, s_axi_rdata));
    @(posedge axi_clk);
    #(DRIVE_NS);
  endtask

  // a read offered as the pin falls is never taken while it is low
  task automatic bypass_hold(input string pin, input bit sample_side);
    s_axi_araddr  = REG_ID;
    s_axi_arvalid = 1'b1;
    #(DRIVE_NS);
    if (sample_side && smp_ready)
      error($sformatf("test mode: smp_ready high %0.1f ns after %s fell", DRIVE_NS, pin));
    repeat (6) begin
      @(posedge axi_clk);
      if (s_axi_arready)
        error($sformatf("test mode: read taken while %s is low", pin));
    end
    #(DRIVE_NS);
    s_axi_arvalid = 1'b0;
    @(posedge axi_clk);
    #(DRIVE_NS);
  endtask

  task automatic run_test_mode();
    int          read_edges;
    int          core_read_edges;
    int          core_sample_edges;
    int          slowest;
    logic [31:0] data;
    logic [1:0]  read_response;

    check_start();
    axi_acquire();
    @(posedge axi_clk);
    #(DRIVE_NS);
    test_mode = 1'b1;
    repeat (2) @(posedge axi_clk);
    #(DRIVE_NS);

    // core reset
    core_rst_n = 1'b0;
    bypass_hold("core_rst_n", 1'b1);
    core_rst_n = 1'b1;
    fork
      bypass_read("core_rst_n", EDGE_AFTER_BYPASS, read_edges);
      offer_word(bypass_word(0));
    join
    core_read_edges   = read_edges;
    core_sample_edges = sample_edges;
    if (sample_edges > EDGE_AFTER_BYPASS)
      error($sformatf("test mode: sample offered as core_rst_n rose taken at sample edge %0d, limit %0d",
                      sample_edges, EDGE_AFTER_BYPASS));

    // AXI reset
    axi_rst_n = 1'b0;
    bypass_hold("axi_rst_n", 1'b0);
    axi_rst_n = 1'b1;
    bypass_read("axi_rst_n", AXI_EDGE_AFTER_BYPASS, read_edges);

    // sample reset, released just after a sample_clk edge
    sample_rst_n = 1'b0;
    #(DRIVE_NS);
    if (smp_ready)
      error($sformatf("test mode: smp_ready high %0.1f ns after sample_rst_n fell", DRIVE_NS));
    axi_read_body(REG_STATUS, 1'b0, data, read_response);
    if (data !== 32'h0000_0002)
      error($sformatf("test mode: STATUS reads 0x%08h during the sample reset", data));
    @(posedge sample_clk);
    #(DRIVE_NS);
    sample_rst_n = 1'b1;
    offer_word(bypass_word(1));
    if (sample_edges > EDGE_AFTER_BYPASS)
      error($sformatf("test mode: sample offered as sample_rst_n rose taken at sample edge %0d, limit %0d",
                      sample_edges, EDGE_AFTER_BYPASS));
    axi_release();

    // traffic with every pin released
    slowest = 0;
    for (int k = 2; k < 48; k++) begin
      @(posedge sample_clk);
      #(DRIVE_NS);
      offer_word(bypass_word(k));
      slowest = (sample_edges > slowest) ? sample_edges : slowest;
    end
    if (slowest > 1)
      error($sformatf("test mode: a sample waited %0d sample edges", slowest));
    reg_write(REG_MARGIN, 32'h0000_0021);
    expect_register(REG_MARGIN, 32'h0000_0021, "MARGIN in test mode");
    expect_register(REG_STATUS, 32'h0, "STATUS in test mode");
    expect_register(REG_SLOT_ERRORS, 32'h0, "SLOT_ERRORS in test mode");
    check_done("axi_order test mode", $sformatf("after core_rst_n read at AXI edge %0d and sample at edge %0d, 48 samples, slowest %0d edges",
               core_read_edges, core_sample_edges, slowest));

    run_short_resets();

    // back to the functional mode through a normal reset
    start_up();
    check_reset_values("axi_order after test mode");
  endtask

  // --------------------------------------------------------------------------
  // Short core resets in test mode
  // --------------------------------------------------------------------------

  // A trial commits one candidate and sends short slots of one sample on
  // every channel, so that its first fragment test ends about 2,400 core
  // cycles later. core_clk and sample_clk come back to the same phase every
  // 2,500 core cycles (8.47 ns x 2,500 = 25 ns x 847), so trials that start
  // a multiple of that apart replay each other edge for edge.
  localparam longint PHASE_REPEAT_CYCLES = 2500;
  localparam int     TRIAL_SAMPLES       = 33;
  localparam longint TRIAL_LIMIT         = 4000;
  localparam longint TRIAL_READ_CYCLES   = 12;

  // candidate 0, with fragment 0 on channel 0
  localparam logic [31:0] TRIAL_SEED    = 32'h0000_5A30;
  localparam logic [31:0] TRIAL_COMMAND = 32'h0000_0100;

  // the counters that a trial moves before its first test ends
  localparam int TRIAL_COUNTERS = 3;

  function automatic logic [11:0] trial_counter_address(input int k);
    case (k)
      0:       return REG_SLOT_TIME;
      1:       return REG_CLAIMS_QUEUED;
      default: return REG_TESTS_DONE;
    endcase
  endfunction

  function automatic string trial_counter_name(input int k);
    case (k)
      0:       return "SLOT_TIME";
      1:       return "CLAIMS_QUEUED";
      default: return "TESTS_DONE";
    endcase
  endfunction

  // sample k of a trial, each one a slot of its own
  function automatic logic [20:0] trial_word(input int k);
    return {1'b1, 4'(k), 8'(5 * k), 8'(k)};
  endfunction

  // core_rst_n low from 1 ns after a core_clk edge to half a period later
  task automatic short_core_reset();
    #(DRIVE_NS);
    core_rst_n = 1'b0;
    #(core_period_ns / 2.0);
    core_rst_n = 1'b1;
  endtask

  // With pulse_cycle >= 0, a pulse falls pulse_cycle cycles after the start
  // and the counters are read back. Without one, the trial returns the cycle
  // at which TESTS_DONE is first read nonzero and the cycle at which the read
  // before it started.
  task automatic short_reset_trial(input longint start, input int pulse_cycle,
                                   output longint seen_cycle, output longint before_cycle);
    logic [31:0] value;
    longint      read_start;
    seen_cycle   = -1;
    before_cycle = -1;
    while (core_cycles < start)
      @(posedge core_clk);
    short_core_reset();

    reg_write(REG_CAND_COMMAND, TRIAL_COMMAND);
    @(posedge sample_clk);
    #(DRIVE_NS);
    for (int k = 0; k < TRIAL_SAMPLES; k++)
      offer_word(trial_word(k));

    if (pulse_cycle < 0) begin
      while (core_cycles - start <= TRIAL_LIMIT) begin
        read_start = core_cycles - start;
        reg_read(REG_TESTS_DONE, value);
        if (value != 0) begin
          seen_cycle = core_cycles - start;
          break;
        end
        before_cycle = read_start;
      end
      return;
    end

    while (core_cycles < start + pulse_cycle)
      @(posedge core_clk);
    short_core_reset();
    for (int k = 0; k < TRIAL_COUNTERS; k++) begin
      reg_read(trial_counter_address(k), value);
      if (value != 0)
        error($sformatf("test mode: %s reads %0d after a core reset pulse at cycle %0d of a trial",
                        trial_counter_name(k), value, pulse_cycle));
    end
  endtask

  // With the synchronizers bypassed, a core_rst_n pulse between two edges
  // must clear every core register. The pulses step one cycle at a time
  // across the end of the first test, which lies after the start of the last
  // read of TESTS_DONE that returned 0 and before the first that did not. A
  // core reset leaves the staged candidate in the AXI slave.
  task automatic run_short_resets();
    longint start;
    longint spacing;
    longint seen_cycle;
    longint before_cycle;
    longint unused;
    int     trials;
    check_start();
    reg_write(REG_CAND_SEED, TRIAL_SEED);
    reg_write(REG_CAND_OFFSET, 32'h0);
    reg_write(REG_CAND_FREQ, 32'h0);
    reg_write(REG_CAND_RATE, 32'h0);

    start = core_cycles + 16;
    short_reset_trial(start, -1, seen_cycle, before_cycle);
    if (seen_cycle < 0)
      fail($sformatf("test mode: no fragment test ended within %0d cycles of a trial start", TRIAL_LIMIT));
    if (before_cycle < 0)
      fail("test mode: TESTS_DONE was already nonzero at the first read of a trial");
    spacing = PHASE_REPEAT_CYCLES * ((seen_cycle + TRIAL_COUNTERS * TRIAL_READ_CYCLES) / PHASE_REPEAT_CYCLES + 1);

    trials = 0;
    for (longint cycle = before_cycle; cycle < seen_cycle; cycle++) begin
      start += spacing;
      short_reset_trial(start, int'(cycle), unused, unused);
      trials++;
    end
    check_done("axi_order short resets", $sformatf("first test seen at trial cycle %0d, %0d pulses from cycle %0d, trials %0d cycles apart, counters 0 after each pulse",
               seen_cycle, trials, before_cycle, spacing));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    if ($value$plusargs("test=%s", test_name) == 0)
      test_name = "workload";
    if ($value$plusargs("rate=%d", rate_override) == 0)
      rate_override = -1;
    if ($value$plusargs("core_entry_edge=%d", core_entry_edge) == 0)
      core_entry_edge = 7;
    if ($value$plusargs("core_leave_edge=%d", core_leave_edge) == 0)
      core_leave_edge = 7;
    case (test_name)
      "workload", "overload":                     cycle_limit = 3_000_000;
      "idle":                                     cycle_limit = 1_000_000;
      "reset_core":                               cycle_limit = 2_000_000;
      default:                                    cycle_limit = 2_000_000;
    endcase

    start_up();
    run_start = core_cycles;
    $display("RUN     %s at %.3f ns", test_name, core_period_ns);

    case (test_name)
      "workload":         run_workload();
      "idle":             run_idle();
      "overload":         run_overload();
      "offsets":          run_offsets();
      "collisions":       begin load_case("collisions");   full_pass("collisions", RATE_FULL, 8'h00);   end
      "rewrite":          run_rewrite();
      "back_to_back":     run_back_to_back();
      "pkt_backpressure": run_pkt_backpressure();
      "reset_core":       run_reset_core();
      "reset_axi":        run_reset_axi();
      "reset_sample":     run_reset_sample();
      "axi_order":        run_axi_order();
      default:            fail({"unknown test ", test_name});
    endcase

    check_framing(test_name);
    $display("RUN     %s took %0d core cycles, %0.1f us", test_name, core_cycles, $realtime / 1000.0);
    if (errors != 0)
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
