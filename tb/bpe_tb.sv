// ============================================================================
// bpe_tb.sv   Self-checking top-level testbench of bpe
// ============================================================================

module bpe_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [1:0] OKAY         = 2'b00;
  localparam logic [1:0] SLVERR       = 2'b10;
  localparam int         EITHER       = -1;
  localparam longint     NEVER        = 64'sh3fff_ffff_ffff_ffff;
  localparam int         CASE_LINES   = 65536;
  localparam int         HOST_TIMEOUT = 256;
  localparam real        CRC_GOAL     = 0.99;

  localparam logic [15:0] ID_ADDRESS         = 16'h0000;
  localparam logic [15:0] CTRL_ADDRESS       = 16'h0004;
  localparam logic [15:0] STATUS_ADDRESS     = 16'h0008;
  localparam logic [15:0] START_PC_ADDRESS   = 16'h000C;
  localparam logic [15:0] LA_POLY_ADDRESS    = 16'h0010;
  localparam logic [15:0] CRC_CTRL_ADDRESS   = 16'h0020;
  localparam logic [15:0] CRC_INIT_ADDRESS   = 16'h0024;
  localparam logic [15:0] CRC_XOROUT_ADDRESS = 16'h0028;
  localparam logic [15:0] CRC_FRAMES_ADDRESS = 16'h002C;
  localparam logic [15:0] CRC_LAST_ADDRESS   = 16'h0030;
  localparam logic [15:0] PROGRAM_BASE       = 16'h1000;
  localparam logic [15:0] PAYLOAD_BASE       = 16'h2000;
  localparam logic [15:0] REGISTER_FILE_BASE = 16'h3000;
  localparam logic [15:0] TABLE_BASE         = 16'h4000;

  localparam logic [31:0] CTRL_START      = 32'h01;
  localparam logic [31:0] CTRL_HALT       = 32'h02;
  localparam logic [31:0] CTRL_CRC_STREAM = 32'h04;
  localparam logic [31:0] CTRL_IRQ_EN     = 32'h08;
  localparam logic [31:0] STATUS_RUNNING  = 32'h01;
  localparam logic [31:0] STATUS_DONE     = 32'h02;

  localparam int PB_WRITE      = 2;
  localparam int PB_IN_WRITE   = 3;
  localparam int PB_OUT_READ   = 4;
  localparam int PB_OUT_DIRECT = 5;
  localparam int DS_REGISTER   = 7;

  // Case commands
  localparam logic [7:0] OP_WRITE       = 8'h01;
  localparam logic [7:0] OP_READ        = 8'h02;
  localparam logic [7:0] OP_STREAM_IN   = 8'h03;
  localparam logic [7:0] OP_EXPECT_OUT  = 8'h04;
  localparam logic [7:0] OP_WAIT_DONE   = 8'h05;
  localparam logic [7:0] OP_WAIT_OUT    = 8'h06;
  localparam logic [7:0] OP_WAIT_CYCLES = 8'h07;
  localparam logic [7:0] OP_MARK        = 8'h08;
  localparam logic [7:0] OP_CRC_FIGURE  = 8'h09;
  localparam logic [7:0] OP_WAIT_IN     = 8'h0A;
  localparam logic [7:0] OP_END         = 8'hFF;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  real         period_ns;
  int unsigned period_ps;
  int unsigned drive_ps;
  int unsigned reset_ps;
  string       test_name;
  int unsigned seed;
  longint      watchdog_cycles;
  int          lanes;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  logic         clk;
  logic         s_axil_aclk;
  logic         rst_n;
  logic         s_axil_aresetn;
  longint       cycle;

  logic [127:0] s_axis_tdata;
  logic [15:0]  s_axis_tkeep;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  logic         s_axis_tready;

  logic [127:0] m_axis_tdata;
  logic [15:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready;

  logic [15:0]  s_axil_awaddr;
  logic [2:0]   s_axil_awprot;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [15:0]  s_axil_araddr;
  logic [2:0]   s_axil_arprot;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready;

  logic         irq;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  bpe dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axil_aclk    (s_axil_aclk),
    .s_axil_aresetn (s_axil_aresetn),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (s_axil_awprot),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (s_axil_arprot),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Verdict
  // ==========================================================================

  int    error_count;
  string first_error;

  // The simulator completes the time step after $finish, so the caller is
  // held here and a second verdict is never printed.
  bit   run_finished;
  event never;

  task automatic finish_run();
    if (!run_finished) begin
      run_finished = 1'b1;
      print_errors();
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %s (%0d errors)", first_error, error_count);
      end
      $finish;
    end
    @(never);
  endtask

  // Messages are printed by one process, which keeps each check small where
  // the simulator inlines it.
  string error_messages [$];

  task automatic error(input string message);
    error_count = error_count + 1;
    error_messages.push_back(message);
  endtask

  task automatic print_errors();
    while (error_messages.size() != 0) begin
      $display("ERROR cycle %0d: %s", cycle, error_messages[0]);
      if (first_error == "") begin
        first_error = error_messages[0];
      end
      void'(error_messages.pop_front());
    end
  endtask

  task automatic error_reporter();
    forever begin
      wait (error_messages.size() != 0);
      print_errors();
      if (error_count >= 20) begin
        finish_run();
      end
    end
  endtask

  task automatic fatal(input string message);
    error(message);
    finish_run();
  endtask

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Every process draws from its own generator, so a seed gives the same
  // stimulus whatever the order in which processes wake.
  int unsigned input_random;
  int unsigned output_random;
  int unsigned host_random;
  int unsigned test_random;

  function automatic int unsigned next_random(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic logic [127:0] random_word(inout int unsigned state);
    logic [127:0] word;
    for (int part = 0; part < 4; part++) begin
      word[32 * part +: 32] = next_random(state);
    end
    return word;
  endfunction

  // ==========================================================================
  // Sample and drive points
  // ==========================================================================

  // Inputs change drive_ps after a rising edge and outputs are read at the
  // falling edge of clk, so nothing is sampled on an edge. A host sample point
  // is the clk falling edge just before an s_axil_aclk rising edge.
  realtime last_host_drive;

  function automatic bit is_host_edge(input longint edge_number);
    return edge_number[0];
  endfunction

  task automatic clock_drive();
    @(posedge clk);
    #(drive_ps * 1ps);
  endtask

  task automatic host_wait_sample();
    do begin
      @(negedge clk);
    end while (s_axil_aclk);
  endtask

  task automatic host_wait_drive();
    @(posedge s_axil_aclk);
    #(drive_ps * 1ps);
    last_host_drive = $realtime;
  endtask

  task automatic host_align();
    if ($realtime != last_host_drive) begin
      host_wait_drive();
    end
  endtask

  task automatic wait_cycles(input longint count);
    repeat (count) begin
      @(posedge clk);
    end
    #(drive_ps * 1ps);
  endtask

  // ==========================================================================
  // Reset windows
  // ==========================================================================

  // Edges at which the synchronized resets act, in clk edge numbers. A reset
  // released after edge g acts up to edge g + 2 in its own domain.
  longint core_first;
  longint core_last;
  longint core_asserted;
  longint host_first;
  longint host_last;
  longint core_windows_first [$];
  longint core_windows_last [$];
  bit     host_abandon;
  bit     core_reset_low;
  bit     host_reset_low;

  // Stream queues, flushed by rst_n
  logic [144:0] input_queue [$];
  logic [144:0] expect_queue [$];
  logic [144:0] expect_crc_queue [$];
  bit           split_crc_results;
  bit           input_flush;

  function automatic bit in_window(input longint edge_number, input longint first, input longint last);
    return first >= 0 && edge_number >= first && edge_number <= last;
  endfunction

  function automatic longint next_host_edge_after(input longint edge_number);
    return is_host_edge(edge_number + 1) ? edge_number + 1 : edge_number + 2;
  endfunction

  // Called at a clk drive point or earlier in the cycle
  task automatic core_reset_pulse(input int length);
    rst_n = 1'b0;
    core_reset_low = 1'b1;
    core_asserted = cycle;
    core_first = cycle + 3;
    core_last = NEVER;
    input_flush = 1'b1;
    expect_queue.delete();
    expect_crc_queue.delete();
    repeat (length) begin
      @(posedge clk);
    end
    #(reset_ps * 1ps);
    rst_n = 1'b1;
    core_reset_low = 1'b0;
    core_last = cycle + 2;
    core_windows_first.push_back(core_first);
    core_windows_last.push_back(core_last);
  endtask

  // The master shares the host reset, so its valids and response readies
  // drop as soon as s_axil_aresetn is asserted.
  task automatic host_reset_pulse(input int length);
    s_axil_aresetn = 1'b0;
    host_reset_low = 1'b1;
    host_abandon = 1'b1;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    host_first = next_host_edge_after(cycle) + 4;
    host_last = NEVER;
    repeat (length) begin
      @(posedge s_axil_aclk);
    end
    #(reset_ps * 1ps);
    s_axil_aresetn = 1'b1;
    host_reset_low = 1'b0;
    host_last = cycle + 4;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    host_abandon = 1'b0;
  endtask

  // Response expected for a transfer whose response was due at response_edge,
  // given every core reset so far. The request reached the core four clk edges
  // before that, and the core takes it at the next edge.
  function automatic int predict_core_response(input longint response_edge);
    longint launch;
    int     result;
    launch = response_edge - 4;
    result = OKAY;
    for (int index = 0; index < core_windows_first.size(); index++) begin
      if (core_windows_last[index] == launch) begin
        result = EITHER;
      end else if (core_windows_first[index] <= launch + 3 && core_windows_last[index] >= launch + 1) begin
        return SLVERR;
      end
    end
    if (core_first >= 0 && core_last == NEVER && core_first <= launch + 3) begin
      return SLVERR;
    end
    return result;
  endfunction

  function automatic bit core_reset_near(input longint first_edge, input longint last_edge);
    for (int index = 0; index < core_windows_first.size(); index++) begin
      if (core_windows_first[index] <= last_edge + 2 && core_windows_last[index] >= first_edge - 2) begin
        return 1'b1;
      end
    end
    return core_reset_low || (core_last == NEVER);
  endfunction

  // ==========================================================================
  // Stream input driver
  // ==========================================================================

  bit           input_gaps;
  int           input_gap;
  int           frame_bytes;
  bit           frame_open;
  bit           frame_is_crc;
  bit           crc_stream_shadow;
  int           crc_frame_bytes [$];
  longint       input_beats;

  function automatic int keep_bytes(input logic [15:0] keep);
    int count;
    count = 0;
    for (int index = 0; index < 16; index++) begin
      count = count + int'(keep[index]);
    end
    return count;
  endfunction

  task automatic count_input_beat(input logic [15:0] keep, input logic last);
    if (!frame_open) begin
      frame_open = 1'b1;
      frame_is_crc = crc_stream_shadow;
      frame_bytes = 0;
    end
    frame_bytes = frame_bytes + keep_bytes(keep);
    if (last) begin
      if (frame_is_crc) begin
        crc_frame_bytes.push_back(frame_bytes);
      end
      frame_open = 1'b0;
    end
    input_beats = input_beats + 1;
  endtask

  task automatic stream_driver();
    bit fire;
    forever begin
      @(negedge clk);
      fire = s_axis_tvalid && s_axis_tready;
      clock_drive();
      if (fire) begin
        count_input_beat(s_axis_tkeep, s_axis_tlast);
        void'(input_queue.pop_front());
        s_axis_tvalid = 1'b0;
        // Short gaps, and now and then one long enough to drain the CRC funnel
        if (input_gaps && next_random(input_random) % 4 == 0) begin
          if (next_random(input_random) % 4 == 0) begin
            input_gap = 8 + int'(next_random(input_random) % 16);
          end else begin
            input_gap = 1 + int'(next_random(input_random) % 3);
          end
        end
      end
      if (input_flush) begin
        input_queue.delete();
        s_axis_tvalid = 1'b0;
        frame_open = 1'b0;
        input_gap = 0;
        input_flush = 1'b0;
      end
      if (!s_axis_tvalid && input_queue.size() != 0) begin
        if (input_gap > 0) begin
          input_gap = input_gap - 1;
        end else begin
          {s_axis_tlast, s_axis_tkeep, s_axis_tdata} = input_queue[0];
          s_axis_tvalid = 1'b1;
        end
      end
    end
  endtask

  // ==========================================================================
  // Stream output checker
  // ==========================================================================

  int           output_ready_mode;   // 0 always ready, 1 random, 2 held low
  longint       crc_result_edges [$];
  int           crc_mark_index;
  longint       output_beats;

  // Host cost of each codeword between marks 3 and 4
  longint       codeword_from_cycle;
  longint       codeword_from_writes;
  longint       codeword_from_reads;
  longint       codeword_from_polls;
  longint       status_polls;
  longint       codeword_writes [$];
  longint       codeword_reads [$];
  longint       codeword_polls [$];
  longint       codeword_cycles [$];

  function automatic string beat_text(input logic [144:0] beat);
    return $sformatf("data %h keep %h last %0d", beat[127:0], beat[143:128], beat[144]);
  endfunction

  task automatic output_checker();
    bit           fire;
    bit           stalled;
    bit           discard;
    bit           crc_result;
    int           stall_left;
    logic [144:0] beat;
    logic [144:0] held;
    logic [144:0] expected;
    stalled = 1'b0;
    stall_left = 0;
    held = '0;
    forever begin
      @(negedge clk);
      beat = {m_axis_tlast, m_axis_tkeep, m_axis_tdata};
      discard = core_reset_low || in_window(cycle, core_asserted, core_last);

      // Beats held under backpressure
      if (stalled && !discard) begin
        if (!m_axis_tvalid) begin
          error("m_axis_tvalid fell before its beat was taken");
        end else if (beat != held) begin
          error($sformatf("m_axis beat changed under backpressure: %s, was %s", beat_text(beat), beat_text(held)));
        end
      end
      fire = m_axis_tvalid && m_axis_tready;
      stalled = m_axis_tvalid && !m_axis_tready;
      held = beat;

      // Comparison with the expected queue. CRC results may have a queue of
      // their own, where a native run cannot predict how they interleave.
      if (fire && !discard) begin
        output_beats = output_beats + 1;
        crc_result = m_axis_tkeep == 16'h000F && m_axis_tlast;
        if (split_crc_results && crc_result) begin
          if (expect_crc_queue.size() == 0) begin
            error($sformatf("CRC result with none expected: %s", beat_text(beat)));
          end else begin
            expected = expect_crc_queue.pop_front();
            if (beat != expected) begin
              error($sformatf("CRC result mismatch: got %s, expected %s", beat_text(beat), beat_text(expected)));
            end
          end
        end else if (expect_queue.size() == 0) begin
          error($sformatf("m_axis beat with none expected: %s", beat_text(beat)));
        end else begin
          expected = expect_queue.pop_front();
          if (beat != expected) begin
            error($sformatf("m_axis beat %0d mismatch: got %s, expected %s", output_beats, beat_text(beat),
                            beat_text(expected)));
          end
        end
        if (m_axis_tkeep == 16'h000F && m_axis_tlast) begin
          crc_result_edges.push_back(cycle + 1);
        end
      end

      // Random ready, with a long stall now and then to fill the output queue
      clock_drive();
      if (output_ready_mode == 1 && stall_left == 0 && next_random(output_random) % 32 == 0) begin
        stall_left = 8 + int'(next_random(output_random) % 16);
      end
      case (output_ready_mode)
        0: m_axis_tready = 1'b1;
        1: m_axis_tready = stall_left == 0 && next_random(output_random) % 8 < 5;
        default: m_axis_tready = 1'b0;
      endcase
      if (stall_left > 0) begin
        stall_left = stall_left - 1;
      end
    end
  endtask

  // ==========================================================================
  // Port monitors
  // ==========================================================================

  task automatic clock_monitor();
    forever begin
      @(negedge clk);
      if (in_window(cycle, core_first, core_last)) begin
        if (s_axis_tready) begin
          error("s_axis_tready high while rst_n is active");
        end
        if (m_axis_tvalid) begin
          error("m_axis_tvalid high while rst_n is active");
        end
      end
    end
  endtask

  int     reads_outstanding;
  int     writes_outstanding;
  int     address_beats_taken;
  int     data_beats_taken;
  longint last_response_edge;

  task automatic host_monitor();
    longint     state_edge;
    bit         aw_fire;
    bit         w_fire;
    bit         ar_fire;
    bit         b_fire;
    bit         r_fire;
    bit         last_aw_fire;
    bit         last_w_fire;
    bit         last_ar_fire;
    bit         write_started;
    bit         write_busy;
    bit         b_stalled;
    bit         r_stalled;
    logic [1:0] held_bresp;
    logic [1:0] held_rresp;
    logic [31:0] held_rdata;
    bit         quiet;
    last_aw_fire = 1'b0;
    last_w_fire = 1'b0;
    last_ar_fire = 1'b0;
    b_stalled = 1'b0;
    r_stalled = 1'b0;
    forever begin
      host_wait_sample();
      state_edge = cycle - 1;

      // Outputs while a reset acts
      if (in_window(state_edge, host_first, host_last)) begin
        if (s_axil_awready || s_axil_wready || s_axil_arready) begin
          error("s_axil ready high while s_axil_aresetn is active");
        end
        if (s_axil_bvalid || s_axil_rvalid) begin
          error("s_axil_bvalid or s_axil_rvalid high while s_axil_aresetn is active");
        end
      end
      if (in_window(state_edge, core_first, core_last)) begin
        if (s_axil_awready || s_axil_wready || s_axil_arready) begin
          error("s_axil ready high while rst_n is active");
        end
      end
      if (in_window(state_edge, core_first + 2, core_last + 2)) begin
        if (irq) begin
          error("irq high while rst_n is active");
        end
      end

      // Readies after a handshake
      if (!in_window(state_edge, host_first, host_last)) begin
        if (last_aw_fire && s_axil_awready) begin
          error("s_axil_awready still high after an address write handshake");
        end
        if (last_w_fire && s_axil_wready) begin
          error("s_axil_wready still high after a data write handshake");
        end
        if (last_ar_fire && s_axil_arready) begin
          error("s_axil_arready still high after a read handshake");
        end
        if (last_ar_fire && !write_started && (s_axil_awready || s_axil_wready)) begin
          error("write readies still high after a read handshake");
        end
        if ((last_aw_fire || last_w_fire) && !last_ar_fire && reads_outstanding == 0 && s_axil_arready) begin
          error("s_axil_arready still high after a write handshake");
        end
      end

      // Readies while a transfer is in flight
      if (!host_abandon && !in_window(state_edge, host_first, host_last)) begin
        if (s_axil_arready
            && (reads_outstanding + writes_outstanding + address_beats_taken + data_beats_taken) != 0) begin
          error("s_axil_arready high while a transfer is in flight");
        end
        if ((s_axil_awready || s_axil_wready) && writes_outstanding != 0) begin
          error("write readies high while a write is in flight");
        end
      end

      // Responses held until taken
      if (!in_window(state_edge, host_first, host_last) && !host_abandon) begin
        if (b_stalled && (!s_axil_bvalid || s_axil_bresp != held_bresp)) begin
          error("write response changed or withdrawn before it was taken");
        end
        if (r_stalled && (!s_axil_rvalid || s_axil_rresp != held_rresp || s_axil_rdata != held_rdata)) begin
          error("read response changed or withdrawn before it was taken");
        end
      end

      // Responses that answer no transfer
      if (!host_abandon && state_edge > host_last) begin
        if (s_axil_bvalid && writes_outstanding == 0) begin
          error("s_axil_bvalid with no write outstanding");
        end
        if (s_axil_rvalid && reads_outstanding == 0) begin
          error("s_axil_rvalid with no read outstanding");
        end
      end

      // Idle readies
      quiet = !host_abandon && reads_outstanding == 0 && writes_outstanding == 0 && address_beats_taken == 0
              && data_beats_taken == 0 && state_edge >= last_response_edge && state_edge > host_last + 8
              && state_edge > core_last + 12 && !core_reset_low && !host_reset_low;
      if (quiet && !(s_axil_awready && s_axil_wready && s_axil_arready)) begin
        error("s_axil readies not all high while the port is idle");
      end

      // Handshakes at the coming edge
      aw_fire = s_axil_awvalid && s_axil_awready;
      w_fire = s_axil_wvalid && s_axil_wready;
      ar_fire = s_axil_arvalid && s_axil_arready;
      b_fire = s_axil_bvalid && s_axil_bready;
      r_fire = s_axil_rvalid && s_axil_rready;
      write_busy = address_beats_taken != 0 || data_beats_taken != 0 || writes_outstanding != 0;
      write_started = write_busy || aw_fire || w_fire;
      b_stalled = s_axil_bvalid && !s_axil_bready;
      r_stalled = s_axil_rvalid && !s_axil_rready;
      held_bresp = s_axil_bresp;
      held_rresp = s_axil_rresp;
      held_rdata = s_axil_rdata;
      if (host_abandon) begin
        reads_outstanding = 0;
        writes_outstanding = 0;
        address_beats_taken = 0;
        data_beats_taken = 0;
      end else begin
        if (ar_fire) begin
          reads_outstanding = reads_outstanding + 1;
        end
        if (aw_fire) begin
          address_beats_taken = address_beats_taken + 1;
        end
        if (w_fire) begin
          data_beats_taken = data_beats_taken + 1;
        end
        if (address_beats_taken > 0 && data_beats_taken > 0) begin
          address_beats_taken = address_beats_taken - 1;
          data_beats_taken = data_beats_taken - 1;
          writes_outstanding = writes_outstanding + 1;
        end
        if (b_fire && writes_outstanding > 0) begin
          writes_outstanding = writes_outstanding - 1;
          last_response_edge = cycle + 1;
        end
        if (r_fire && reads_outstanding > 0) begin
          reads_outstanding = reads_outstanding - 1;
          last_response_edge = cycle + 1;
        end
      end
      last_aw_fire = aw_fire;
      last_w_fire = w_fire;
      last_ar_fire = ar_fire;
    end
  endtask

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  typedef struct {
    logic [1:0]  resp;
    logic [31:0] data;
    longint      request_edge;
    longint      rise_edge;
    longint      done_edge;
    bit          aborted;
  } transfer_t;

  typedef struct {
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          data_delay;
    int          hold;
    bit          check;
    logic [1:0]  expected;
    bit          check_data;
    logic [31:0] expected_data;
    logic [31:0] mask;
  } request_t;

  bit     latency_checks;

  longint read_latency;
  longint write_latency;

  task automatic address_write_beat(input logic [15:0] address, output longint taken_edge, output bit aborted);
    bit fire;
    int waited;
    waited = 0;
    aborted = host_abandon;
    taken_edge = -1;
    if (aborted) begin
      return;
    end
    s_axil_awaddr = address;
    s_axil_awprot = 3'(next_random(host_random));
    s_axil_awvalid = 1'b1;
    forever begin
      host_wait_sample();
      fire = s_axil_awvalid && s_axil_awready;
      taken_edge = cycle + 1;
      host_wait_drive();
      if (fire) begin
        break;
      end
      if (host_abandon) begin
        aborted = 1'b1;
        break;
      end
      waited = waited + 1;
      if (waited > HOST_TIMEOUT) begin
        error($sformatf("no s_axil ready for %0d s_axil_aclk cycles", HOST_TIMEOUT));
        aborted = 1'b1;
        break;
      end
    end
    s_axil_awvalid = 1'b0;
  endtask

  task automatic data_write_beat(input logic [31:0] data, input logic [3:0] strobe, output longint taken_edge,
                                 output bit aborted);
    bit fire;
    int waited;
    waited = 0;
    aborted = host_abandon;
    taken_edge = -1;
    if (aborted) begin
      return;
    end
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_wvalid = 1'b1;
    forever begin
      host_wait_sample();
      fire = s_axil_wvalid && s_axil_wready;
      taken_edge = cycle + 1;
      host_wait_drive();
      if (fire) begin
        break;
      end
      if (host_abandon) begin
        aborted = 1'b1;
        break;
      end
      waited = waited + 1;
      if (waited > HOST_TIMEOUT) begin
        error($sformatf("no s_axil ready for %0d s_axil_aclk cycles", HOST_TIMEOUT));
        aborted = 1'b1;
        break;
      end
    end
    s_axil_wvalid = 1'b0;
  endtask

  task automatic address_read_beat(input logic [15:0] address, output longint taken_edge, output bit aborted);
    bit fire;
    int waited;
    waited = 0;
    aborted = host_abandon;
    taken_edge = -1;
    if (aborted) begin
      return;
    end
    s_axil_araddr = address;
    s_axil_arprot = 3'(next_random(host_random));
    s_axil_arvalid = 1'b1;
    forever begin
      host_wait_sample();
      fire = s_axil_arvalid && s_axil_arready;
      taken_edge = cycle + 1;
      host_wait_drive();
      if (fire) begin
        break;
      end
      if (host_abandon) begin
        aborted = 1'b1;
        break;
      end
      waited = waited + 1;
      if (waited > HOST_TIMEOUT) begin
        error($sformatf("no s_axil ready for %0d s_axil_aclk cycles", HOST_TIMEOUT));
        aborted = 1'b1;
        break;
      end
    end
    s_axil_arvalid = 1'b0;
  endtask

  // hold: aclk cycles for which the response is left waiting once valid
  task automatic response_wait(input bit is_write, input int hold, inout transfer_t transfer);
    bit fire;
    bit valid;
    int waited;
    waited = 0;
    transfer.rise_edge = -1;
    if (hold > 0) begin
      if (is_write) begin
        s_axil_bready = 1'b0;
      end else begin
        s_axil_rready = 1'b0;
      end
    end
    forever begin
      host_wait_sample();
      valid = is_write ? s_axil_bvalid : s_axil_rvalid;
      if (valid && transfer.rise_edge < 0) begin
        transfer.rise_edge = cycle - 1;
      end
      fire = is_write ? s_axil_bvalid && s_axil_bready : s_axil_rvalid && s_axil_rready;
      transfer.resp = is_write ? s_axil_bresp : s_axil_rresp;
      transfer.data = s_axil_rdata;
      transfer.done_edge = cycle + 1;
      host_wait_drive();
      if (fire) begin
        break;
      end
      if (host_abandon) begin
        transfer.aborted = 1'b1;
        break;
      end
      waited = waited + 1;
      if (waited > HOST_TIMEOUT + hold) begin
        error($sformatf("no s_axil response for %0d s_axil_aclk cycles", HOST_TIMEOUT));
        transfer.aborted = 1'b1;
        break;
      end
      if (valid && hold > 0) begin
        hold = hold - 1;
      end
      if (hold == 0 && !host_abandon) begin
        s_axil_bready = 1'b1;
        s_axil_rready = 1'b1;
      end
    end
  endtask

  // data_delay > 0 sends W that many aclk cycles after AW, < 0 AW after W
  task automatic perform_write(input request_t request, output transfer_t transfer);
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          data_delay;
    int          hold;
    longint      address_edge;
    longint      data_edge;
    bit          address_aborted;
    bit          data_aborted;
    address = request.address;
    data = request.data;
    strobe = request.strobe;
    data_delay = request.data_delay;
    hold = request.hold;
    host_align();
    transfer.aborted = 1'b0;
    transfer.request_edge = -1;
    transfer.rise_edge = -1;
    transfer.done_edge = -1;
    transfer.resp = 2'b11;
    transfer.data = '0;
    fork
      begin
        repeat (data_delay < 0 ? -data_delay : 0) begin
          host_wait_drive();
        end
        address_write_beat(address, address_edge, address_aborted);
      end
      begin
        repeat (data_delay > 0 ? data_delay : 0) begin
          host_wait_drive();
        end
        data_write_beat(data, strobe, data_edge, data_aborted);
      end
    join
    if (address_aborted || data_aborted) begin
      transfer.aborted = 1'b1;
      return;
    end
    transfer.request_edge = address_edge > data_edge ? address_edge : data_edge;
    response_wait(1'b1, hold, transfer);
  endtask

  task automatic perform_read(input request_t request, output transfer_t transfer);
    bit aborted;
    host_align();
    transfer.aborted = 1'b0;
    transfer.request_edge = -1;
    transfer.rise_edge = -1;
    transfer.done_edge = -1;
    transfer.resp = 2'b11;
    transfer.data = '0;
    address_read_beat(request.address, transfer.request_edge, aborted);
    if (aborted) begin
      transfer.aborted = 1'b1;
      transfer.request_edge = -1;
      return;
    end
    response_wait(1'b0, request.hold, transfer);
  endtask

  // ------------------------------------------------------------------------
  // One master process for each direction
  // ------------------------------------------------------------------------

  // Callers queue a request and wait for its result, so that the handshake
  // code is compiled once and a read and a write can be outstanding together.
  request_t  write_requests [$];
  request_t  read_requests [$];
  transfer_t write_results [$];
  transfer_t read_results [$];
  longint    write_tickets;
  longint    write_done;
  longint    read_tickets;
  longint    read_done;

  // Service time: the response rises a fixed number of clk edges after the
  // request handshake, the same for every register and memory.
  task automatic check_latency(input bit is_write, input transfer_t transfer, input string what);
    longint latency;
    latency = transfer.rise_edge - transfer.request_edge;
    if (is_write) begin
      if (write_latency < 0) begin
        write_latency = latency;
        $display("NOTE write service time %0d clk cycles from the handshake", latency);
      end
      if (latency != write_latency) begin
        error($sformatf("%s: response after %0d clk cycles, expected %0d", what, latency, write_latency));
      end
    end else begin
      if (read_latency < 0) begin
        read_latency = latency;
        $display("NOTE read service time %0d clk cycles from the handshake", latency);
      end
      if (latency != read_latency) begin
        error($sformatf("%s: response after %0d clk cycles, expected %0d", what, latency, read_latency));
      end
    end
    if (latency != 4 && latency != 6) begin
      error($sformatf("%s: response after %0d clk cycles, not two s_axil_aclk cycles after the request", what,
                      latency));
    end
  endtask


  task automatic check_transfer(input bit is_write, input request_t request, input transfer_t transfer);
    string what;
    if (!request.check) begin
      return;
    end
    what = is_write ? $sformatf("write of %h to %h", request.data, request.address)
                    : $sformatf("read of %h", request.address);
    if (transfer.aborted) begin
      error($sformatf("%s: abandoned", what));
      return;
    end
    if (transfer.resp != request.expected) begin
      error($sformatf("%s: response %0d, expected %0d", what, transfer.resp, request.expected));
    end
    if (request.check_data && (transfer.data & request.mask) != (request.expected_data & request.mask)) begin
      error($sformatf("%s returned %h, expected %h (mask %h)", what, transfer.data, request.expected_data,
                      request.mask));
    end
    if (latency_checks && !core_reset_near(transfer.request_edge, transfer.done_edge)) begin
      check_latency(is_write, transfer, what);
    end
  endtask

  task automatic write_master();
    request_t  request;
    transfer_t transfer;
    forever begin
      wait (write_requests.size() != 0);
      request = write_requests[0];
      perform_write(request, transfer);
      check_transfer(1'b1, request, transfer);
      void'(write_requests.pop_front());
      write_results.push_back(transfer);
      write_done = write_done + 1;
    end
  endtask

  task automatic read_master();
    request_t  request;
    transfer_t transfer;
    forever begin
      wait (read_requests.size() != 0);
      request = read_requests[0];
      perform_read(request, transfer);
      check_transfer(1'b0, request, transfer);
      void'(read_requests.pop_front());
      read_results.push_back(transfer);
      read_done = read_done + 1;
    end
  endtask

  task automatic queue_write(input request_t request, output transfer_t transfer);
    longint ticket;
    ticket = write_tickets;
    write_tickets = write_tickets + 1;
    write_requests.push_back(request);
    wait (write_done > ticket);
    transfer = write_results.pop_front();
  endtask

  task automatic queue_read(input request_t request, output transfer_t transfer);
    longint ticket;
    ticket = read_tickets;
    read_tickets = read_tickets + 1;
    read_requests.push_back(request);
    wait (read_done > ticket);
    transfer = read_results.pop_front();
  endtask

  task automatic write_transfer(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input int data_delay, input int hold, output transfer_t transfer);
    queue_write('{address, data, strobe, data_delay, hold, 1'b0, OKAY, 1'b0, '0, '0}, transfer);
  endtask

  task automatic read_transfer(input logic [15:0] address, input int hold, output transfer_t transfer);
    queue_read('{address, '0, '0, 0, hold, 1'b0, OKAY, 1'b0, '0, '0}, transfer);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data,
                                input logic [1:0] expected = OKAY, input logic [3:0] strobe = 4'hF);
    transfer_t transfer;
    queue_write('{address, data, strobe, 0, 0, 1'b1, expected, 1'b0, '0, '0}, transfer);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data,
                               input logic [1:0] expected = OKAY);
    transfer_t transfer;
    queue_read('{address, '0, '0, 0, 0, 1'b1, expected, 1'b0, '0, '0}, transfer);
    data = transfer.data;
  endtask

  task automatic check_register(input logic [15:0] address, input logic [31:0] expected,
                                input logic [31:0] mask = 32'hFFFF_FFFF, input logic [1:0] response = OKAY);
    transfer_t transfer;
    queue_read('{address, '0, '0, 0, 0, 1'b1, response, response == OKAY, expected, mask}, transfer);
  endtask

  // ==========================================================================
  // Host windows and programs
  // ==========================================================================

  function automatic logic [63:0] step_word(input bit halt, input int loop, input int pb_operation, input int agu,
                                            input int data_source, input int read_address, input bit last);
    logic [63:0] word;
    word = '0;
    word[63] = halt;
    word[62:60] = 3'(loop);
    word[13:11] = 3'(pb_operation);
    word[10:9] = 2'(agu);
    word[8:6] = 3'(data_source);
    word[5:3] = 3'(read_address);
    word[2] = last;
    return word;
  endfunction

  task automatic write_step(input int index, input logic [63:0] word, input logic [1:0] expected = OKAY);
    write_register(PROGRAM_BASE + 16'(8 * index), word[31:0], expected);
    write_register(PROGRAM_BASE + 16'(8 * index + 4), word[63:32], expected);
  endtask

  task automatic check_step(input int index, input logic [63:0] word);
    check_register(PROGRAM_BASE + 16'(8 * index), word[31:0]);
    check_register(PROGRAM_BASE + 16'(8 * index + 4), word[63:32]);
  endtask

  task automatic write_wide(input logic [15:0] base, input int index, input logic [127:0] value,
                            input logic [1:0] expected = OKAY);
    for (int part = 0; part < 4; part++) begin
      write_register(base + 16'(16 * index + 4 * part), value[32 * part +: 32], expected);
    end
  endtask

  task automatic check_wide(input logic [15:0] base, input int index, input logic [127:0] value);
    for (int part = 0; part < 4; part++) begin
      check_register(base + 16'(16 * index + 4 * part), value[32 * part +: 32]);
    end
  endtask

  function automatic logic [15:0] table_address(input int layer, input int lane, input int entry);
    return TABLE_BASE + 16'(16'h400 * (4 * layer + lane) + 4 * entry);
  endfunction

  function automatic logic [15:0] agu_address(input int agu, input int field);
    return 16'h0060 + 16'(16 * agu + 4 * field);
  endfunction

  function automatic logic [15:0] loop_start_address(input int loop);
    return 16'h0040 + 16'(8 * loop);
  endfunction

  function automatic logic [15:0] loop_count_address(input int loop);
    return 16'h0044 + 16'(8 * loop);
  endfunction

  // Layers 0 to 4 are T1, LA, T2, LB and T3; half 1 holds bits 63:32
  function automatic logic [15:0] config_address(input int layer, input int index, input int half);
    return 16'h0100 + 16'(16'h40 * layer + 8 * index + 4 * half);
  endfunction

  task automatic set_agu(input int agu, input int start, input int last, input int step, input int pointer);
    write_register(agu_address(agu, 1), 32'(start));
    write_register(agu_address(agu, 2), 32'(last));
    write_register(agu_address(agu, 3), 32'(step));
    write_register(agu_address(agu, 0), 32'(pointer));
  endtask

  // Polls STATUS until RUNNING is 0 and checks that DONE is then set
  task automatic wait_halted(input int attempts, input string what);
    logic [31:0] status;
    for (int attempt = 0; attempt < attempts; attempt++) begin
      read_register(STATUS_ADDRESS, status);
      if (!status[0]) begin
        if (!status[1]) begin
          error($sformatf("%s: STATUS.DONE not set when RUNNING fell", what));
        end
        return;
      end
    end
    error($sformatf("%s: engine still running after %0d STATUS reads", what, attempts));
  endtask

  task automatic wait_output_empty(input longint limit, input string what);
    longint start;
    start = cycle;
    while (expect_queue.size() != 0 || expect_crc_queue.size() != 0) begin
      if (cycle - start > limit) begin
        error($sformatf("%s: %0d expected output beats missing after %0d cycles", what,
                        expect_queue.size() + expect_crc_queue.size(), limit));
        expect_queue.delete();
        expect_crc_queue.delete();
        return;
      end
      @(posedge clk);
    end
  endtask

  // ==========================================================================
  // Host port run
  // ==========================================================================

  logic [15:0] register_addresses [$];
  logic [31:0] register_write_masks [$];
  logic [31:0] register_read_masks [$];
  logic [31:0] register_values [$];

  task automatic add_register(input logic [15:0] address, input logic [31:0] write_mask, input logic [31:0] read_mask);
    register_addresses.push_back(address);
    register_write_masks.push_back(write_mask);
    register_read_masks.push_back(read_mask);
    register_values.push_back('0);
  endtask

  // Writable fields of every RW register. Lane 3 of a table configuration is
  // not compared at LANES = 3, where its fields are ignored.
  task automatic build_register_list();
    logic [31:0] lane3_mask;
    lane3_mask = lanes == 3 ? 32'hFFFF_000F : 32'hFFFF_FFFF;
    add_register(START_PC_ADDRESS, 32'h7F, 32'h7F);
    add_register(LA_POLY_ADDRESS, 32'hFF, 32'hFF);
    add_register(16'h0014, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    add_register(16'h0018, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    add_register(CRC_CTRL_ADDRESS, 32'h7, 32'h7);
    add_register(CRC_INIT_ADDRESS, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    add_register(CRC_XOROUT_ADDRESS, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    for (int loop = 0; loop < 4; loop++) begin
      add_register(loop_start_address(loop), 32'h7F, 32'h7F);
      add_register(loop_count_address(loop), 32'hFFFF, 32'hFFFF);
    end
    for (int agu = 0; agu < 4; agu++) begin
      for (int field = 0; field < 4; field++) begin
        add_register(agu_address(agu, field), 32'hFF, 32'hFF);
      end
    end
    for (int layer = 0; layer < 5; layer++) begin
      for (int index = 0; index < 8; index++) begin
        case (layer)
          0: begin
            add_register(config_address(0, index, 0), 32'hFFFF_FFFF, 32'hFFFF_FFFF);
            add_register(config_address(0, index, 1), 32'hFFFF_FFFF, lane3_mask);
          end
          1: begin
            add_register(config_address(1, index, 0), 32'hFFFF_FFFF, 32'hFFFF_FFFF);
            add_register(config_address(1, index, 1), 32'h3, 32'hFFFF_FFFF);
          end
          3: begin
            add_register(config_address(3, index, 0), 32'h7FFF, 32'hFFFF_FFFF);
            add_register(config_address(3, index, 1), 32'h0, 32'hFFFF_FFFF);
          end
          default: begin
            // crc is written as 0 outside T1
            add_register(config_address(layer, index, 0), 32'hFFFF_FFFF, 32'hFFFF_FFFF);
            add_register(config_address(layer, index, 1), 32'hFFFD_FFFF, lane3_mask);
          end
        endcase
      end
    end
  endtask

  function automatic logic [31:0] register_value(input logic [15:0] address);
    for (int index = 0; index < register_addresses.size(); index++) begin
      if (register_addresses[index] == address) begin
        return register_values[index];
      end
    end
    return '0;
  endfunction

  task automatic write_all_registers(input bit invert);
    logic [31:0] pattern;
    for (int index = 0; index < register_addresses.size(); index++) begin
      pattern = 32'h9E37_79B9 * (32'(register_addresses[index]) + 32'h1F);
      pattern = invert ? ~pattern : pattern;
      register_values[index] = pattern & register_write_masks[index];
      write_register(register_addresses[index], register_values[index]);
    end
  endtask

  task automatic check_all_registers();
    for (int index = 0; index < register_addresses.size(); index++) begin
      check_register(register_addresses[index], register_values[index], register_read_masks[index]);
    end
  endtask

  // Unmapped addresses in every window gap, and lane 3 of each table layer at LANES = 3
  logic [15:0] unmapped [$];

  task automatic build_unmapped_list();
    unmapped = '{16'h001C, 16'h0034, 16'h0038, 16'h003C, 16'h00A0, 16'h00FC, 16'h0240, 16'h0400, 16'h0FFC,
                  16'h1400, 16'h1FFC, 16'h3080, 16'h3FFC, 16'h7000, 16'h8000, 16'hFFFC};
    if (lanes == 3) begin
      for (int layer = 0; layer < 3; layer++) begin
        unmapped.push_back(table_address(layer, 3, 0));
        unmapped.push_back(table_address(layer, 3, 255));
      end
    end
  endtask

  task automatic register_map_test();
    logic [31:0] id;

    // Reset values
    check_register(CTRL_ADDRESS, 32'h0);
    check_register(STATUS_ADDRESS, 32'h0);
    check_register(CRC_FRAMES_ADDRESS, 32'h0);
    check_register(CRC_LAST_ADDRESS, 32'h0);
    check_all_registers();

    // Two patterns, with refused writes between them
    write_all_registers(1'b0);
    check_all_registers();
    write_all_registers(1'b1);
    read_register(ID_ADDRESS, id);
    write_register(ID_ADDRESS, ~id, SLVERR);
    write_register(CRC_FRAMES_ADDRESS, 32'h1234_5678, SLVERR);
    write_register(CRC_LAST_ADDRESS, 32'h8765_4321, SLVERR);
    write_register(CRC_INIT_ADDRESS, 32'h0BAD_0001, SLVERR, 4'h7);
    write_register(CRC_INIT_ADDRESS, 32'h0BAD_0002, SLVERR, 4'h0);
    write_register(CRC_INIT_ADDRESS, 32'h0BAD_0003, SLVERR, 4'hE);
    write_register(START_PC_ADDRESS, 32'h0000_0005, SLVERR, 4'h1);
    build_unmapped_list();
    foreach (unmapped[index]) begin
      write_register(unmapped[index], 32'hFFFF_FFFF, SLVERR);
    end
    check_all_registers();
    check_register(ID_ADDRESS, id);
    check_register(CRC_FRAMES_ADDRESS, 32'h0);
    check_register(CRC_LAST_ADDRESS, 32'h0);
    foreach (unmapped[index]) begin
      check_register(unmapped[index], 32'h0, 32'h0, SLVERR);
    end

    // The two low address bits are ignored
    check_register(16'h0003, id);
    write_register(CRC_XOROUT_ADDRESS | 16'h0003, 32'h00C0_FFEE);
    check_register(CRC_XOROUT_ADDRESS, 32'h00C0_FFEE);
    write_register(CRC_XOROUT_ADDRESS, register_value(CRC_XOROUT_ADDRESS));

    // CTRL fields: W1S bits read as 0
    write_register(CTRL_ADDRESS, CTRL_CRC_STREAM | CTRL_IRQ_EN);
    check_register(CTRL_ADDRESS, CTRL_CRC_STREAM | CTRL_IRQ_EN);
    if (irq) begin
      error("irq high with STATUS.DONE clear");
    end
    write_register(CTRL_ADDRESS, 32'h0);
    check_register(CTRL_ADDRESS, 32'h0);
  endtask

  task automatic memory_window_test();
    logic [63:0]  steps [4];
    int           step_index [4];
    logic [127:0] payload [4];
    int           payload_index [4];
    logic [127:0] entries [8];
    logic [31:0]  table_words [3][4][3];
    int           table_entries [3];
    logic [63:0]  first;
    logic [127:0] word;

    // Program memory
    step_index = '{0, 1, 63, 127};
    foreach (steps[index]) begin
      steps[index] = {next_random(test_random), next_random(test_random)};
      write_step(step_index[index], steps[index]);
    end
    foreach (steps[index]) begin
      check_step(step_index[index], steps[index]);
    end

    // A lower part waits in the staging register until the last part is written
    first = {next_random(test_random), next_random(test_random)};
    write_step(9, first);
    write_register(PROGRAM_BASE + 16'(8 * 9), 32'h5EED_0009);
    check_step(9, first);
    write_register(PROGRAM_BASE + 16'(8 * 9 + 4), 32'h0DD0_0009);
    check_step(9, {32'h0DD0_0009, 32'h5EED_0009});

    // A last part alone commits whatever the staging register holds
    first = {next_random(test_random), next_random(test_random)};
    write_step(20, first);
    write_register(PROGRAM_BASE + 16'(8 * 21 + 4), 32'h0DD0_0021);
    check_step(21, {32'h0DD0_0021, first[31:0]});
    word = random_word(test_random);
    write_wide(PAYLOAD_BASE, 5, word);
    write_register(PAYLOAD_BASE + 16'(16 * 6 + 12), 32'h0DD0_0006);
    check_wide(PAYLOAD_BASE, 6, {32'h0DD0_0006, word[95:0]});

    // Payload buffer
    payload_index = '{0, 1, 128, 255};
    foreach (payload[index]) begin
      payload[index] = random_word(test_random);
      write_wide(PAYLOAD_BASE, payload_index[index], payload[index]);
    end
    foreach (payload[index]) begin
      check_wide(PAYLOAD_BASE, payload_index[index], payload[index]);
    end

    // A refused last part leaves the word as it was
    word = random_word(test_random);
    for (int part = 0; part < 3; part++) begin
      write_register(PAYLOAD_BASE + 16'(16 * 255 + 4 * part), word[32 * part +: 32]);
    end
    write_register(PAYLOAD_BASE + 16'(16 * 255 + 12), word[127:96], SLVERR, 4'h3);
    check_wide(PAYLOAD_BASE, 255, payload[3]);

    // Register file
    foreach (entries[index]) begin
      entries[index] = random_word(test_random);
      write_wide(REGISTER_FILE_BASE, index, entries[index]);
    end
    foreach (entries[index]) begin
      check_wide(REGISTER_FILE_BASE, index, entries[index]);
    end

    // Table macros of every lane
    table_entries = '{0, 255, 0};
    for (int layer = 0; layer < 3; layer++) begin
      for (int lane = 0; lane < lanes; lane++) begin
        table_entries[2] = 17 * lane + 5 * layer + 3;
        for (int entry = 0; entry < 3; entry++) begin
          table_words[layer][lane][entry] = next_random(test_random);
          write_register(table_address(layer, lane, table_entries[entry]), table_words[layer][lane][entry]);
        end
      end
    end
    for (int layer = 0; layer < 3; layer++) begin
      for (int lane = 0; lane < lanes; lane++) begin
        table_entries[2] = 17 * lane + 5 * layer + 3;
        for (int entry = 0; entry < 3; entry++) begin
          check_register(table_address(layer, lane, table_entries[entry]), table_words[layer][lane][entry]);
        end
      end
    end
  endtask

  // A one-step loop stores register file entry 1 into a four-word ring of
  // the payload buffer until the host halts it. Every host access that the
  // engine must refuse while running is tried against the state it uses.
  task automatic running_program_test();
    logic [127:0] source;
    logic [63:0]  store_step;
    logic [31:0]  table_word;
    logic [31:0]  status;
    logic [15:0]  refused [$];
    logic [31:0]  kept [$];

    source = random_word(test_random);
    table_word = next_random(test_random);
    store_step = step_word(1'b0, 4, PB_WRITE, 0, DS_REGISTER, 1, 1'b0);
    write_wide(REGISTER_FILE_BASE, 1, source);
    for (int index = 15; index <= 20; index++) begin
      write_wide(PAYLOAD_BASE, index, '0);
    end
    write_step(0, store_step);
    write_register(table_address(0, 0, 3), table_word);
    write_register(START_PC_ADDRESS, 32'h0);
    write_register(loop_start_address(0), 32'h0);
    write_register(loop_count_address(0), 32'hFFFF);
    set_agu(0, 16, 19, 1, 16);
    refused = '{START_PC_ADDRESS, LA_POLY_ADDRESS, 16'h0014, CRC_CTRL_ADDRESS, CRC_INIT_ADDRESS, CRC_XOROUT_ADDRESS,
                loop_start_address(0), loop_count_address(0), agu_address(0, 2), agu_address(0, 3),
                config_address(0, 0, 0), config_address(1, 0, 1), config_address(3, 0, 0), config_address(4, 6, 1)};
    kept.delete();
    foreach (refused[index]) begin
      logic [31:0] value;
      read_register(refused[index], value);
      kept.push_back(value);
    end

    write_register(CTRL_ADDRESS, CTRL_START);
    check_register(STATUS_ADDRESS, STATUS_RUNNING, STATUS_RUNNING);

    // Memory windows refused while running
    write_wide(PAYLOAD_BASE, 16, ~source, SLVERR);
    write_register(REGISTER_FILE_BASE + 16'h001C, 32'hDEAD_BEEF, SLVERR);
    write_step(0, step_word(1'b1, 0, 0, 0, 0, 0, 1'b0), SLVERR);
    write_register(table_address(0, 0, 3), ~table_word, SLVERR);
    write_register(table_address(2, lanes - 1, 3), 32'h0, SLVERR);
    check_register(PAYLOAD_BASE + 16'h0100, 32'h0, 32'h0, SLVERR);
    check_register(REGISTER_FILE_BASE + 16'h0010, 32'h0, 32'h0, SLVERR);
    check_register(PROGRAM_BASE, 32'h0, 32'h0, SLVERR);
    check_register(table_address(1, 0, 3), 32'h0, 32'h0, SLVERR);

    // Halted-only registers refused, but readable
    foreach (refused[index]) begin
      write_register(refused[index], ~kept[index] & 32'h7F, SLVERR);
    end
    check_register(START_PC_ADDRESS, 32'h0);
    check_register(loop_count_address(0), 32'hFFFF);

    // CRC_CLEAR is halted only, and a refused CTRL write sets nothing
    write_register(CTRL_ADDRESS, 32'h10 | CTRL_IRQ_EN, SLVERR);
    check_register(CTRL_ADDRESS, 32'h0);

    // START while running is accepted and does nothing
    write_register(CTRL_ADDRESS, CTRL_START);
    check_register(STATUS_ADDRESS, STATUS_RUNNING, STATUS_RUNNING);
    write_register(CTRL_ADDRESS, CTRL_HALT);
    wait_halted(8, "host halt of the store loop");

    // Program result and every refused target unchanged
    for (int index = 16; index <= 19; index++) begin
      check_wide(PAYLOAD_BASE, index, source);
    end
    check_wide(PAYLOAD_BASE, 15, '0);
    check_wide(PAYLOAD_BASE, 20, '0);
    check_wide(REGISTER_FILE_BASE, 1, source);
    check_step(0, store_step);
    check_register(table_address(0, 0, 3), table_word);
    foreach (refused[index]) begin
      check_register(refused[index], kept[index]);
    end
    read_register(STATUS_ADDRESS, status);
    if (status[0]) begin
      error("STATUS.RUNNING still set after the halt");
    end
  endtask

  // A host halt drops a step that waits for a stream beat
  task automatic halt_waiting_test();
    logic [127:0] guard;
    logic [127:0] beat;
    guard = random_word(test_random);
    write_wide(PAYLOAD_BASE, 32, guard);
    set_agu(1, 32, 33, 1, 32);
    write_step(1, step_word(1'b1, 0, PB_IN_WRITE, 1, 0, 0, 1'b0));
    write_register(START_PC_ADDRESS, 32'h1);
    write_register(CTRL_ADDRESS, CTRL_START);
    wait_cycles(40);
    check_register(STATUS_ADDRESS, STATUS_RUNNING, STATUS_RUNNING);
    write_register(CTRL_ADDRESS, CTRL_HALT);
    wait_halted(8, "host halt of a waiting step");
    check_wide(PAYLOAD_BASE, 32, guard);
    check_register(agu_address(1, 0), 32'd32);

    // A beat that arrives after the halt is left for the next program
    beat = random_word(test_random);
    input_queue.push_back({1'b1, 16'hFFFF, beat});
    wait_cycles(40);
    check_register(STATUS_ADDRESS, STATUS_DONE, STATUS_DONE | STATUS_RUNNING);
    check_wide(PAYLOAD_BASE, 32, guard);
    check_register(agu_address(1, 0), 32'd32);
    write_step(3, step_word(1'b1, 0, PB_IN_WRITE, 1, 0, 0, 1'b0));
    write_register(START_PC_ADDRESS, 32'h3);
    write_register(CTRL_ADDRESS, CTRL_START);
    wait_halted(8, "one stream-input step");
    check_wide(PAYLOAD_BASE, 32, beat);
    check_register(agu_address(1, 0), 32'd33);
    if (input_queue.size() != 0) begin
      error("stream beat never taken by the input step");
    end
  endtask

  task automatic expect_irq(input bit level, input string what);
    wait_cycles(8);
    if (irq != level) begin
      error($sformatf("irq is %0d %s", irq, what));
    end
  endtask

  task automatic irq_test();
    longint start;

    // STATUS.DONE is set from the previous halt
    check_register(STATUS_ADDRESS, STATUS_DONE, STATUS_DONE | STATUS_RUNNING);
    expect_irq(1'b0, "with IRQ_EN clear");
    write_register(CTRL_ADDRESS, CTRL_IRQ_EN);
    expect_irq(1'b1, "with DONE and IRQ_EN set");
    write_register(STATUS_ADDRESS, 32'h0);
    check_register(STATUS_ADDRESS, STATUS_DONE, STATUS_DONE);
    expect_irq(1'b1, "after a STATUS write of 0");
    write_register(STATUS_ADDRESS, STATUS_DONE);
    check_register(STATUS_ADDRESS, 32'h0, STATUS_DONE);
    expect_irq(1'b0, "after DONE was cleared");

    // A one-step program raises irq when it halts
    write_step(2, step_word(1'b1, 0, 0, 0, 0, 0, 1'b0));
    write_register(START_PC_ADDRESS, 32'h2);
    write_register(CTRL_ADDRESS, CTRL_START | CTRL_IRQ_EN);
    start = cycle;
    while (!irq) begin
      if (cycle - start > 200) begin
        error("irq not raised by a program that halts");
        break;
      end
      @(negedge clk);
    end
    check_register(STATUS_ADDRESS, STATUS_DONE, STATUS_DONE | STATUS_RUNNING);
    write_register(CTRL_ADDRESS, 32'h0);
    expect_irq(1'b0, "after IRQ_EN was cleared");
    write_register(CTRL_ADDRESS, CTRL_IRQ_EN);
    expect_irq(1'b1, "after IRQ_EN was set again");
    write_register(STATUS_ADDRESS, STATUS_DONE);
    expect_irq(1'b0, "after DONE was cleared with IRQ_EN set");
    write_register(CTRL_ADDRESS, 32'h0);
  endtask

  task automatic ordering_test();
    transfer_t read;
    transfer_t write;
    transfer_t chain [8];
    logic [31:0] values [8];
    logic [31:0] id;

    // AR, AW and W in one cycle: all taken, the read performed first
    write_register(CRC_XOROUT_ADDRESS, 32'h1111_0001);
    fork
      read_transfer(CRC_XOROUT_ADDRESS, 0, read);
      write_transfer(CRC_XOROUT_ADDRESS, 32'h2222_0002, 4'hF, 0, 0, write);
    join
    if (read.resp != OKAY || write.resp != OKAY) begin
      error($sformatf("simultaneous read and write answered %0d and %0d", read.resp, write.resp));
    end
    if (read.request_edge != write.request_edge) begin
      error($sformatf("simultaneous AR, AW and W taken at edges %0d and %0d", read.request_edge, write.request_edge));
    end
    if (read.data != 32'h1111_0001) begin
      error($sformatf("read beside a write returned %h, expected the old value", read.data));
    end
    check_register(CRC_XOROUT_ADDRESS, 32'h2222_0002);

    // AW first, W three cycles later, and an AR presented in between
    fork
      write_transfer(CRC_XOROUT_ADDRESS, 32'h3333_0003, 4'hF, 3, 0, write);
      begin
        host_wait_drive();
        read_transfer(CRC_XOROUT_ADDRESS, 0, read);
      end
    join
    if (write.resp != OKAY || read.resp != OKAY) begin
      error("address-first write or the read behind it was refused");
    end
    if (read.request_edge <= write.done_edge) begin
      error($sformatf("read taken at edge %0d while a write waited for its data (response taken at %0d)",
                      read.request_edge, write.done_edge));
    end
    if (read.data != 32'h3333_0003) begin
      error($sformatf("read after an address-first write returned %h", read.data));
    end

    // W first, AW two cycles later
    write_transfer(CRC_XOROUT_ADDRESS, 32'h4444_0004, 4'hF, -2, 0, write);
    if (write.resp != OKAY) begin
      error("data-first write refused");
    end
    check_register(CRC_XOROUT_ADDRESS, 32'h4444_0004);

    // Back-to-back transfers
    for (int index = 0; index < 8; index++) begin
      values[index] = next_random(test_random) & 32'hFF;
      write_transfer(agu_address(index / 4, index % 4), values[index], 4'hF, 0, 0, chain[index]);
    end
    for (int index = 0; index < 8; index++) begin
      read_transfer(agu_address(index / 4, index % 4), 0, chain[index]);
      if (chain[index].resp != OKAY || chain[index].data != values[index]) begin
        error($sformatf("back-to-back read %0d returned %h (response %0d), expected %h", index, chain[index].data,
                        chain[index].resp, values[index]));
      end
      if (index > 0 && chain[index].request_edge - chain[index - 1].done_edge != 2) begin
        error($sformatf("back-to-back read %0d taken %0d clk cycles after the previous response", index,
                        chain[index].request_edge - chain[index - 1].done_edge));
      end
    end
    $display("NOTE back-to-back reads: %0d clk cycles from one response to the next request",
             chain[7].request_edge - chain[6].done_edge);

    // Responses held until taken
    read_register(ID_ADDRESS, id);
    read_transfer(ID_ADDRESS, 3, read);
    if (read.resp != OKAY || read.data != id) begin
      error("held read response lost its data");
    end
    if (read.done_edge - read.rise_edge != 8) begin
      error($sformatf("held read response taken %0d clk cycles after it rose", read.done_edge - read.rise_edge));
    end
    write_transfer(CRC_XOROUT_ADDRESS, 32'h5555_0005, 4'hF, 0, 3, write);
    if (write.resp != OKAY) begin
      error("held write response changed");
    end
    check_register(CRC_XOROUT_ADDRESS, 32'h5555_0005);
  endtask

  // Each store names its own register file entry, so the payload ring shows
  // the order in which the steps issued.
  task automatic sequencer_test(input int inner, input int outer);
    logic [127:0] entries [3];
    logic [127:0] guard;
    logic [63:0]  repeated;

    foreach (entries[index]) begin
      entries[index] = random_word(test_random);
      write_wide(REGISTER_FILE_BASE, index + 2, entries[index]);
    end
    guard = random_word(test_random);
    for (int index = 96; index <= 106; index++) begin
      write_wide(PAYLOAD_BASE, index, guard);
    end
    for (int index = 128; index <= 132; index++) begin
      write_wide(PAYLOAD_BASE, index, guard);
    end

    // Step 10 issues three times, the inner loop (step 11) nests in the outer
    // loop (steps 11 and 12)
    repeated = step_word(1'b0, 0, PB_WRITE, 2, DS_REGISTER, 2, 1'b0);
    repeated[59:54] = 6'd2;
    write_step(10, repeated);
    write_step(11, step_word(1'b0, 4 + inner, PB_WRITE, 2, DS_REGISTER, 3, 1'b0));
    write_step(12, step_word(1'b0, 4 + outer, PB_WRITE, 3, DS_REGISTER, 4, 1'b0));
    write_step(13, step_word(1'b1, 0, 0, 0, 0, 0, 1'b0));
    write_register(loop_start_address(inner), 32'd11);
    write_register(loop_count_address(inner), 32'd1);
    write_register(loop_start_address(outer), 32'd11);
    write_register(loop_count_address(outer), 32'd2);
    set_agu(2, 96, 127, 1, 96);
    set_agu(3, 128, 130, 2, 128);
    write_register(START_PC_ADDRESS, 32'd10);
    write_register(CTRL_ADDRESS, CTRL_START);
    wait_halted(8, $sformatf("loop %0d nested in loop %0d", inner, outer));

    for (int index = 96; index <= 98; index++) begin
      check_wide(PAYLOAD_BASE, index, entries[0]);
    end
    for (int index = 99; index <= 104; index++) begin
      check_wide(PAYLOAD_BASE, index, entries[1]);
    end
    check_wide(PAYLOAD_BASE, 105, guard);
    check_wide(PAYLOAD_BASE, 128, entries[2]);
    check_wide(PAYLOAD_BASE, 129, guard);
    check_wide(PAYLOAD_BASE, 130, entries[2]);
    check_wide(PAYLOAD_BASE, 131, guard);
    check_register(agu_address(2, 0), 32'd105);
    check_register(agu_address(3, 0), 32'd130);
  endtask

  // With zero frames, CRC_INIT 0 and entry 0 of every T1 lane 0, each CRC
  // result equals CRC_XOROUT. An output step in the same loop keeps the
  // output queue busy while results complete under random backpressure.
  task automatic crc_queue_test();
    logic [127:0] ring [8];
    logic [63:0]  loop_step;
    logic [31:0]  xorout;
    int           frames;
    int           length;
    int           steps;

    xorout = next_random(test_random);
    for (int lane = 0; lane < lanes; lane++) begin
      write_register(table_address(0, lane, 0), 32'h0);
    end
    write_register(config_address(0, 1, 0), 32'h0);
    write_register(config_address(0, 1, 1), 32'h0002_0000);
    write_register(CRC_CTRL_ADDRESS, 32'h7);
    write_register(CRC_INIT_ADDRESS, 32'h0);
    write_register(CRC_XOROUT_ADDRESS, xorout);
    foreach (ring[index]) begin
      ring[index] = random_word(test_random);
      write_wide(PAYLOAD_BASE, 144 + index, ring[index]);
    end
    set_agu(0, 144, 151, 1, 144);

    // Two steps take CRC groups on T1 and the first also sends a beat from
    // the ring, so that a result can complete behind three waiting beats.
    steps = 600;
    loop_step = step_word(1'b0, 0, PB_OUT_READ, 0, 0, 0, 1'b0);
    loop_step[53] = 1'b1;
    loop_step[52:50] = 3'd1;
    write_step(24, loop_step);
    loop_step = step_word(1'b0, 4, 0, 0, 0, 0, 1'b0);
    loop_step[53] = 1'b1;
    loop_step[52:50] = 3'd1;
    write_step(25, loop_step);
    write_step(26, step_word(1'b1, 0, 0, 0, 0, 0, 1'b0));
    write_register(loop_start_address(0), 32'd24);
    write_register(loop_count_address(0), 32'(steps - 1));
    write_register(START_PC_ADDRESS, 32'd24);

    split_crc_results = 1'b1;
    input_gaps = 1'b1;
    output_ready_mode = 1;
    frames = 24;
    for (int index = 0; index < steps; index++) begin
      expect_queue.push_back({1'b0, 16'hFFFF, ring[index % 8]});
    end
    write_register(CTRL_ADDRESS, CTRL_START | CTRL_CRC_STREAM);
    crc_stream_shadow = 1'b1;
    for (int frame = 0; frame < frames; frame++) begin
      length = 1 + int'(next_random(test_random) % 40);
      while (length > 0) begin
        input_queue.push_back({length <= 16, length >= 16 ? 16'hFFFF : 16'((1 << length) - 1), 128'h0});
        length = length - 16;
      end
      expect_crc_queue.push_back({1'b1, 16'h000F, 96'h0, xorout});
    end
    wait_halted(400, "CRC groups beside output steps");
    wait_output_empty(2000, "CRC groups beside output steps");
    check_register(CRC_FRAMES_ADDRESS, 32'(frames));
    check_register(CRC_LAST_ADDRESS, xorout);
    write_register(CTRL_ADDRESS, 32'h0);
    crc_stream_shadow = 1'b0;
    split_crc_results = 1'b0;
    input_gaps = 1'b0;
    output_ready_mode = 0;
  endtask

  // With the output held, three step beats leave one entry free, and a CRC
  // result completes into it. Uses the tables and CRC registers that
  // crc_queue_test leaves.
  task automatic crc_last_entry_test();
    logic [127:0] value;
    logic [63:0]  word;
    logic [31:0]  xorout;
    longint       start;

    read_register(CRC_XOROUT_ADDRESS, xorout);
    value = random_word(test_random);
    write_wide(REGISTER_FILE_BASE, 5, value);
    word = step_word(1'b0, 0, PB_OUT_DIRECT, 0, DS_REGISTER, 5, 1'b0);
    word[59:54] = 6'd2;
    write_step(42, word);
    word = step_word(1'b1, 0, 0, 0, 0, 0, 1'b0);
    word[53] = 1'b1;
    word[52:50] = 3'd1;
    write_step(43, word);
    write_register(START_PC_ADDRESS, 32'd42);

    output_ready_mode = 2;
    write_register(CTRL_ADDRESS, CTRL_CRC_STREAM);
    crc_stream_shadow = 1'b1;
    input_queue.push_back({1'b1, 16'h0001, 128'h0});
    start = cycle;
    while (input_queue.size() != 0 && cycle - start < 200) begin
      @(posedge clk);
    end
    for (int index = 0; index < 3; index++) begin
      expect_queue.push_back({1'b0, 16'hFFFF, value});
    end
    expect_queue.push_back({1'b1, 16'h000F, 96'h0, xorout});
    write_register(CTRL_ADDRESS, CTRL_START | CTRL_CRC_STREAM);
    wait_halted(8, "a CRC result behind three held beats");
    wait_cycles(16);
    output_ready_mode = 0;
    wait_output_empty(200, "a CRC result behind three held beats");
    write_register(CTRL_ADDRESS, 32'h0);
    crc_stream_shadow = 1'b0;
  endtask

  // CRC-8/MAXIM, reflected, one bit at a time
  function automatic logic [7:0] crc8_byte(input logic [7:0] register, input logic [7:0] data);
    logic [7:0] value;
    value = register ^ data;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      value = value[0] ? (value >> 1) ^ 8'h8C : value >> 1;
    end
    return value;
  endfunction

  // Every frame stops after its first beat until the funnel has run dry, so
  // the next group resumes from the stored CRC register.
  task automatic crc_pause_test();
    logic [7:0]   slices [4][256];
    logic [7:0]   register;
    logic [7:0]   init;
    logic [7:0]   xorout;
    logic [127:0] data;
    logic [7:0]   result;
    int           frames;
    int           length;
    int           sent;
    longint       start;

    for (int entry = 0; entry < 256; entry++) begin
      slices[0][entry] = crc8_byte(8'h00, 8'(entry));
      for (int zeros = 1; zeros < 4; zeros++) begin
        slices[zeros][entry] = crc8_byte(slices[zeros - 1][entry], 8'h00);
      end
    end
    for (int lane = 0; lane < lanes; lane++) begin
      for (int entry = 0; entry < 256; entry++) begin
        write_register(table_address(0, lane, entry), 32'(slices[lanes - 1 - lane][entry]));
      end
    end
    init = 8'(next_random(test_random));
    xorout = 8'(next_random(test_random));
    write_register(config_address(0, 2, 0), 32'h0);
    write_register(config_address(0, 2, 1), 32'h0002_0000);
    write_register(CRC_CTRL_ADDRESS, 32'h1);
    write_register(CRC_INIT_ADDRESS, 32'(init));
    write_register(CRC_XOROUT_ADDRESS, 32'(xorout));
    write_step(28, step_word(1'b0, 4, 0, 0, 0, 0, 1'b0) | 64'h0028_0000_0000_0000);
    write_register(loop_start_address(0), 32'd28);
    write_register(loop_count_address(0), 32'hFFFF);
    write_register(START_PC_ADDRESS, 32'd28);
    write_register(CTRL_ADDRESS, CTRL_START | CTRL_CRC_STREAM);
    crc_stream_shadow = 1'b1;

    frames = 12;
    for (int frame = 0; frame < frames; frame++) begin
      length = 17 + int'(next_random(test_random) % 32);
      register = init;
      sent = 0;
      while (sent < length) begin
        data = random_word(test_random);
        for (int position = 0; position < 16; position++) begin
          if (sent + position < length) begin
            register = crc8_byte(register, data[8 * position +: 8]);
          end
        end
        input_queue.push_back({sent + 16 >= length, sent + 16 >= length ? 16'((1 << (length - sent)) - 1) : 16'hFFFF,
                               data});
        if (sent == 0) begin
          start = cycle;
          while (input_queue.size() != 0 && cycle - start < 200) begin
            @(posedge clk);
          end
          wait_cycles(24);
        end
        sent = sent + 16;
      end
      result = register ^ xorout;
      expect_queue.push_back({1'b1, 16'h000F, 120'h0, result});
    end
    wait_output_empty(2000, "CRC frames that pause after their first beat");
    write_register(CTRL_ADDRESS, CTRL_HALT | CTRL_CRC_STREAM);
    wait_halted(8, "CRC frames that pause after their first beat");
    check_register(CRC_LAST_ADDRESS, 32'(result));

    // The halted funnel takes two beats, also when the second comes later,
    // and CRC_CLEAR drops them
    input_queue.push_back({1'b0, 16'hFFFF, random_word(test_random)});
    wait_cycles(12);
    input_queue.push_back({1'b0, 16'hFFFF, random_word(test_random)});
    wait_cycles(24);
    if (input_queue.size() != 0) begin
      error($sformatf("the halted CRC funnel took %0d of two beats", 2 - input_queue.size()));
      input_queue.delete();
    end
    write_register(CTRL_ADDRESS, CTRL_CRC_STREAM | 32'h10);
    write_register(CTRL_ADDRESS, CTRL_START | CTRL_CRC_STREAM);
    data = random_word(test_random);
    register = init;
    for (int position = 0; position < 5; position++) begin
      register = crc8_byte(register, data[8 * position +: 8]);
    end
    input_queue.push_back({1'b1, 16'h001F, data});
    expect_queue.push_back({1'b1, 16'h000F, 120'h0, register ^ xorout});
    wait_output_empty(500, "a CRC frame after CRC_CLEAR");
    write_register(CTRL_ADDRESS, CTRL_HALT | CTRL_CRC_STREAM);
    wait_halted(8, "a CRC frame after CRC_CLEAR");
    write_register(CTRL_ADDRESS, 32'h0);
    crc_stream_shadow = 1'b0;
  endtask

  // LB loads the four LFSR quarters from register file entries 0 to 3 and
  // reads them back into entries 4 to 7. LA then sums the bytes of entries
  // 0 and 2, which are set to give 0xA5 and 0x5A, into entries 1 and 3.
  task automatic logic_layer_test();
    logic [127:0] entries [4];
    logic [63:0]  word;
    logic [7:0]   byte_sum;

    foreach (entries[index]) begin
      entries[index] = random_word(test_random);
      if (index == 0 || index == 2) begin
        byte_sum = '0;
        for (int position = 1; position < 16; position++) begin
          byte_sum = byte_sum ^ entries[index][8 * position +: 8];
        end
        entries[index][7:0] = byte_sum ^ (index == 0 ? 8'hA5 : 8'h5A);
      end
      write_wide(REGISTER_FILE_BASE, index, entries[index]);
    end
    for (int quarter = 0; quarter < 4; quarter++) begin
      write_register(config_address(3, quarter, 0), 32'(3 | quarter << 3 | 8 << 6 | quarter << 10));
      write_register(config_address(3, quarter + 4, 0), 32'(3 | 14 << 6 | quarter << 10));
    end
    write_register(config_address(1, 0, 0), 32'(3 | 13 << 6 | 32'h3FFF << 18));
    write_register(config_address(1, 0, 1), 32'h3);
    write_register(config_address(1, 1, 0), 32'(3 | 2 << 3 | 13 << 6 | 32'h3FFF << 18));
    write_register(config_address(1, 1, 1), 32'h3);

    // Steps 30 to 33 load, 34 to 37 read, each read written one step later
    for (int index = 0; index < 8; index++) begin
      word = '0;
      word[38] = 1'b1;
      word[37:35] = 3'(index);
      if (index >= 5) begin
        word[27] = 1'b1;
        word[26:24] = 3'(index - 1);
        word[23:21] = 3'd4;
      end
      write_step(30 + index, word);
    end
    word = '0;
    word[27] = 1'b1;
    word[26:24] = 3'd7;
    word[23:21] = 3'd4;
    word[49] = 1'b1;
    write_step(38, word);
    word = '0;
    word[27] = 1'b1;
    word[26:24] = 3'd1;
    word[23:21] = 3'd1;
    word[49] = 1'b1;
    word[48:46] = 3'd1;
    write_step(39, word);
    word = '0;
    word[63] = 1'b1;
    word[27] = 1'b1;
    word[26:24] = 3'd3;
    word[23:21] = 3'd1;
    write_step(40, word);
    write_register(START_PC_ADDRESS, 32'd30);
    write_register(CTRL_ADDRESS, CTRL_START);
    wait_halted(8, "LFSR quarters and a byte sum");

    for (int quarter = 0; quarter < 4; quarter++) begin
      check_wide(REGISTER_FILE_BASE, quarter + 4, entries[quarter]);
    end
    check_wide(REGISTER_FILE_BASE, 1, {16{8'hA5}});
    check_wide(REGISTER_FILE_BASE, 3, {16{8'h5A}});
  endtask

  task automatic host_test();
    build_register_list();
    register_map_test();
    memory_window_test();
    running_program_test();
    halt_waiting_test();
    irq_test();
    ordering_test();
    sequencer_test(0, 1);
    sequencer_test(2, 3);
    logic_layer_test();
    crc_queue_test();
    crc_last_entry_test();
    crc_pause_test();
    $display("NOTE host run finished at cycle %0d", cycle);
  endtask

  // ==========================================================================
  // Reset run
  // ==========================================================================

  localparam int CORE_RESET_CYCLES = 4;
  localparam int HOST_RESET_CYCLES = 4;
  localparam int CORE_KIND         = 0;
  localparam int HOST_KIND         = 1;
  localparam int BOTH_KIND         = 2;

  int sweep_responses [3][4];

  function automatic string kind_name(input int kind);
    case (kind)
      CORE_KIND: return "rst_n";
      HOST_KIND: return "s_axil_aresetn";
      default:   return "both resets";
    endcase
  endfunction

  task automatic apply_resets(input int kind);
    case (kind)
      CORE_KIND: core_reset_pulse(CORE_RESET_CYCLES);
      HOST_KIND: host_reset_pulse(HOST_RESET_CYCLES);
      default: begin
        fork
          core_reset_pulse(CORE_RESET_CYCLES);
          host_reset_pulse(HOST_RESET_CYCLES);
        join
      end
    endcase
  endtask

  // ------------------------------------------------------------------------
  // Outputs held low in reset
  // ------------------------------------------------------------------------

  // A halted program leaves an output beat waiting and irq raised. The host
  // reset alone keeps both, and rst_n clears both.
  task automatic reset_outputs_test();
    logic [127:0] value;
    longint       start;
    value = random_word(test_random);
    write_wide(REGISTER_FILE_BASE, 0, value);
    write_step(6, step_word(1'b1, 0, PB_OUT_DIRECT, 0, DS_REGISTER, 0, 1'b1));
    write_register(START_PC_ADDRESS, 32'h6);
    output_ready_mode = 2;
    expect_queue.push_back({1'b1, 16'hFFFF, value});
    write_register(CTRL_ADDRESS, CTRL_START | CTRL_CRC_STREAM | CTRL_IRQ_EN);
    crc_stream_shadow = 1'b1;
    start = cycle;
    while (!irq && cycle - start < 200) begin
      @(negedge clk);
    end
    wait_cycles(8);
    if (!irq || !m_axis_tvalid) begin
      error($sformatf("before the resets: irq %0d and m_axis_tvalid %0d, expected both high", irq, m_axis_tvalid));
    end
    if (!s_axis_tready) begin
      $display("NOTE s_axis_tready low with CRC_STREAM set and the funnel empty");
    end

    host_reset_pulse(HOST_RESET_CYCLES);
    wait_cycles(16);
    if (!irq || !m_axis_tvalid) begin
      error($sformatf("after s_axil_aresetn alone: irq %0d and m_axis_tvalid %0d, expected both high", irq,
                      m_axis_tvalid));
    end

    core_reset_pulse(CORE_RESET_CYCLES);
    wait_cycles(8);
    if (irq || m_axis_tvalid) begin
      error($sformatf("after rst_n: irq %0d and m_axis_tvalid %0d, expected both low", irq, m_axis_tvalid));
    end
    crc_stream_shadow = 1'b0;
    output_ready_mode = 0;
    check_register(CTRL_ADDRESS, 32'h0);
    check_register(STATUS_ADDRESS, 32'h0);
  endtask

  // ------------------------------------------------------------------------
  // Resets in mid-traffic
  // ------------------------------------------------------------------------

  task automatic start_loopback();
    write_step(4, step_word(1'b0, 0, PB_IN_WRITE, 0, 0, 0, 1'b0));
    write_step(5, step_word(1'b0, 4, PB_OUT_READ, 1, 0, 0, 1'b1));
    write_register(START_PC_ADDRESS, 32'h4);
    write_register(loop_start_address(0), 32'h4);
    write_register(loop_count_address(0), 32'hFFFF);
    set_agu(0, 64, 67, 1, 64);
    set_agu(1, 64, 67, 1, 64);
    write_register(CTRL_ADDRESS, CTRL_START);
  endtask

  task automatic queue_loopback_beats(input int count);
    logic [127:0] word;
    logic         last;
    for (int index = 0; index < count; index++) begin
      word = random_word(test_random);
      last = next_random(test_random) % 2;
      input_queue.push_back({last, 16'hFFFF, word});
      expect_queue.push_back({1'b1, 16'hFFFF, word});
    end
  endtask

  // A two-step loop copies every input beat to the output through the
  // payload buffer. The reset comes while beats flow both ways and a host
  // read is in flight.
  task automatic mid_traffic_test(input int kind);
    logic [127:0] guard;
    logic [31:0]  table_word;
    logic [31:0]  id;
    longint       start;
    longint       beats_before;
    transfer_t    transfer;
    string        what;
    what = $sformatf("%s in mid-traffic", kind_name(kind));
    guard = random_word(test_random);
    table_word = next_random(test_random);
    read_register(ID_ADDRESS, id);
    write_wide(PAYLOAD_BASE, 80, guard);
    write_register(table_address(1, 1, 7), table_word);
    input_gaps = 1'b1;
    output_ready_mode = 1;
    start_loopback();
    queue_loopback_beats(24);
    beats_before = output_beats;
    start = cycle;
    while (output_beats < beats_before + 8) begin
      if (cycle - start > 2000) begin
        error($sformatf("%s: loopback program passed %0d beats in 2000 cycles", what, output_beats - beats_before));
        break;
      end
      @(posedge clk);
    end

    fork
      read_transfer(ID_ADDRESS, 0, transfer);
      begin
        wait_cycles(3);
        apply_resets(kind);
      end
    join
    if (!transfer.aborted) begin
      int predicted;
      predicted = predict_core_response(transfer.rise_edge);
      if (predicted != EITHER && transfer.resp != 2'(predicted)) begin
        error($sformatf("%s: read in flight answered %0d, expected %0d", what, transfer.resp, predicted));
      end
      if (transfer.resp == OKAY && transfer.data != id) begin
        error($sformatf("%s: read in flight returned %h", what, transfer.data));
      end
    end

    if (kind == HOST_KIND) begin
      // Core unaffected: every beat arrives and the program still runs
      wait_output_empty(4000, what);
      check_register(STATUS_ADDRESS, STATUS_RUNNING, STATUS_RUNNING);
      write_register(CTRL_ADDRESS, CTRL_HALT);
      wait_halted(8, what);
    end else begin
      // Queues empty, registers at reset values, memories kept
      wait_cycles(100);
      if (input_queue.size() != 0 || expect_queue.size() != 0) begin
        error($sformatf("%s: bench queues not flushed", what));
      end
      check_register(STATUS_ADDRESS, 32'h0);
      check_register(CTRL_ADDRESS, 32'h0);
      check_register(START_PC_ADDRESS, 32'h0);
      check_register(loop_start_address(0), 32'h0);
      check_register(loop_count_address(0), 32'h0);
      for (int field = 0; field < 4; field++) begin
        check_register(agu_address(0, field), 32'h0);
        check_register(agu_address(1, field), 32'h0);
      end
      check_step(4, step_word(1'b0, 0, PB_IN_WRITE, 0, 0, 0, 1'b0));
      check_step(5, step_word(1'b0, 4, PB_OUT_READ, 1, 0, 0, 1'b1));
      check_wide(PAYLOAD_BASE, 80, guard);
      check_register(table_address(1, 1, 7), table_word);
    end
    input_gaps = 1'b0;
    output_ready_mode = 0;
  endtask

  // ------------------------------------------------------------------------
  // Reset in each cycle of a host transfer
  // ------------------------------------------------------------------------

  // The transfer under test starts eight clk cycles after t0 and the reset is
  // asserted offset cycles after t0. The first access after the reset goes
  // in the other direction, so that both can be outstanding.
  task automatic sweep_iteration(input int kind, input bit is_write, input int offset, input int iteration);
    logic [31:0] before_value;
    logic [31:0] new_value;
    logic [31:0] after_value;
    logic [31:0] expected;
    logic [31:0] id;
    transfer_t   transfer;
    transfer_t   access;
    longint      t0;
    longint      launch;
    longint      reset_first;
    longint      reset_last;
    bit          performed;
    bit          core_hit;
    int          predicted;
    string       what;

    what = $sformatf("%s asserted %0d cycles into a %s", kind_name(kind), offset, is_write ? "write" : "read");
    before_value = 32'h1100_0000 | iteration;
    new_value = 32'hA500_0000 | iteration;
    after_value = 32'h5A00_0000 | iteration;
    id = {24'h4250_01, 8'(lanes)};
    write_register(CRC_INIT_ADDRESS, before_value);
    host_align();
    t0 = cycle;
    fork
      begin
        repeat (4) begin
          host_wait_drive();
        end
        if (is_write) begin
          write_transfer(CRC_INIT_ADDRESS, new_value, 4'hF, 0, 0, transfer);
        end else begin
          read_transfer(CRC_INIT_ADDRESS, 0, transfer);
        end
      end
      begin
        while (cycle < t0 + offset) begin
          @(posedge clk);
        end
        #(reset_ps * 1ps);
        apply_resets(kind);
        host_wait_drive();
        if (is_write) begin
          read_transfer(ID_ADDRESS, 0, access);
        end else begin
          write_transfer(CRC_XOROUT_ADDRESS, after_value, 4'hF, 0, 0, access);
        end
      end
    join
    reset_first = core_first;
    reset_last = core_last;
    core_hit = kind != HOST_KIND;

    // The transfer under test
    performed = 1'b0;
    launch = -1;
    if (!transfer.aborted) begin
      launch = transfer.rise_edge - 4;
      predicted = predict_core_response(transfer.rise_edge);
      if (kind == CORE_KIND) begin
        sweep_responses[is_write][predicted == EITHER ? 3 : predicted == SLVERR ? 2 : 0]++;
      end
      if (predicted != EITHER && transfer.resp != 2'(predicted)) begin
        error($sformatf("%s: answered %0d, expected %0d (response rose at edge %0d, reset acted at edges %0d to %0d)",
                        what, transfer.resp, predicted, transfer.rise_edge, reset_first, reset_last));
      end
      if (kind != CORE_KIND && transfer.resp != OKAY) begin
        error($sformatf("%s: answered %0d though it completed outside the resets", what, transfer.resp));
      end
      if (!(is_write && access.request_edge == transfer.request_edge)) begin
        if (transfer.rise_edge - transfer.request_edge != (is_write ? write_latency : read_latency)) begin
          error($sformatf("%s: response rose %0d cycles after the request", what,
                          transfer.rise_edge - transfer.request_edge));
        end
      end
      performed = transfer.resp == OKAY;
      if (!is_write && transfer.resp == OKAY) begin
        expected = core_hit && launch + 1 >= reset_first ? 32'h0 : before_value;
        if (transfer.data != expected) begin
          error($sformatf("%s: returned %h, expected %h", what, transfer.data, expected));
        end
      end
    end else if (transfer.request_edge >= 0) begin
      // Taken, then abandoned with the master's reset
      launch = transfer.request_edge + (is_write ? write_latency : read_latency) - 4;
      performed = launch < host_first;
      if (kind == HOST_KIND) begin
        sweep_responses[is_write][1]++;
      end
    end

    // The access in the first cycle after the reset
    if (access.aborted || access.resp != OKAY) begin
      error($sformatf("%s: access after the reset answered %0d (abandoned %0d)", what, access.resp, access.aborted));
    end else if (is_write && access.data != id) begin
      error($sformatf("%s: read after the reset returned %h", what, access.data));
    end

    // Register state: no lost, phantom or repeated write
    if (is_write) begin
      if (core_hit) begin
        expected = performed && launch >= reset_last ? new_value : 32'h0;
      end else begin
        expected = performed ? new_value : before_value;
      end
    end else begin
      expected = core_hit ? 32'h0 : before_value;
    end
    check_register(CRC_INIT_ADDRESS, expected);
    if (!is_write) begin
      check_register(CRC_XOROUT_ADDRESS, after_value);
    end
  endtask

  task automatic resets_test();
    int iteration;
    for (int is_write = 0; is_write < 2; is_write++) begin
      for (int outcome = 0; outcome < 4; outcome++) begin
        sweep_responses[is_write][outcome] = 0;
      end
    end
    check_register(CRC_INIT_ADDRESS, 32'h0);
    reset_outputs_test();
    for (int kind = 0; kind < 3; kind++) begin
      mid_traffic_test(kind);
    end
    $display("NOTE mid-traffic resets finished at cycle %0d", cycle);
    iteration = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int is_write = 0; is_write < 2; is_write++) begin
        for (int offset = 1; offset <= 22; offset++) begin
          iteration = iteration + 1;
          sweep_iteration(kind, is_write[0], offset, iteration);
        end
      end
    end
    for (int is_write = 0; is_write < 2; is_write++) begin
      $display("NOTE %s sweep: %0d answered OKAY, %0d SLVERR, %0d on the boundary; %0d abandoned by the host reset",
               is_write ? "write" : "read", sweep_responses[is_write][0], sweep_responses[is_write][2],
               sweep_responses[is_write][3], sweep_responses[is_write][1]);
    end
    $display("NOTE reset run finished at cycle %0d", cycle);
  endtask

  // ==========================================================================
  // Case interpreter
  // ==========================================================================

  logic [255:0] commands [0:CASE_LINES-1];

  task automatic crc_figure(input int line);
    int     first;
    int     last;
    longint bytes;
    longint cycles;
    real    value;
    first = crc_mark_index;
    last = crc_result_edges.size() - 1;
    if (last - first < 1) begin
      error($sformatf("line %0d: CRC_FIGURE needs two CRC results after the mark, saw %0d", line, last - first + 1));
      return;
    end
    if (last >= crc_frame_bytes.size()) begin
      error($sformatf("line %0d: %0d CRC results but only %0d CRC frames sent", line, last + 1,
                      crc_frame_bytes.size()));
      return;
    end
    bytes = 0;
    for (int index = first + 1; index <= last; index++) begin
      bytes = bytes + crc_frame_bytes[index];
    end
    cycles = crc_result_edges[last] - crc_result_edges[first];
    value = real'(bytes) / (real'(lanes) * real'(cycles));
    $display("NOTE CRC window: results %0d to %0d, %0d bytes in %0d cycles", first, last, bytes, cycles);
    $display("FIGURE crc_bytes_per_lane_cycle %0.4f", value);
    if (value < CRC_GOAL) begin
      error($sformatf("line %0d: CRC throughput %0.4f bytes per lane and cycle, below the goal of %0.2f", line, value,
                      CRC_GOAL));
    end
  endtask

  // Every completed host transfer counts, STATUS polls included. The cycles
  // run from the mark before the first access to the return of the last read.
  task automatic codeword_mark(input logic [31:0] argument, input int line);
    if (argument == 3) begin
      if (codeword_from_cycle >= 0) begin
        error($sformatf("line %0d: mark 3 while a codeword is open", line));
      end
      codeword_from_cycle = cycle;
      codeword_from_writes = write_done;
      codeword_from_reads = read_done;
      codeword_from_polls = status_polls;
      return;
    end
    if (codeword_from_cycle < 0) begin
      error($sformatf("line %0d: mark 4 without mark 3", line));
      return;
    end
    codeword_writes.push_back(write_done - codeword_from_writes);
    codeword_reads.push_back(read_done - codeword_from_reads);
    codeword_polls.push_back(status_polls - codeword_from_polls);
    codeword_cycles.push_back(cycle - codeword_from_cycle);
    codeword_from_cycle = -1;
    $display("NOTE codeword %0d: %0d host writes, %0d host reads (%0d STATUS polls), %0d cycles",
             codeword_cycles.size(), codeword_writes[$], codeword_reads[$], codeword_polls[$], codeword_cycles[$]);
  endtask

  // The first codeword also loads the tables and steps. The last stands for
  // one codeword with the decoder resident.
  task automatic codeword_figures(input int line);
    int  count;
    real writes;
    real reads;
    real cycles;
    if (codeword_from_cycle >= 0) begin
      error($sformatf("line %0d: the case ends inside a codeword", line));
    end
    count = codeword_cycles.size();
    if (count == 0) begin
      return;
    end
    writes = 0.0;
    reads = 0.0;
    cycles = 0.0;
    for (int index = 0; index < count; index++) begin
      writes = writes + real'(codeword_writes[index]);
      reads = reads + real'(codeword_reads[index]);
      cycles = cycles + real'(codeword_cycles[index]);
    end
    $display("FIGURE rs_codeword_cycles %0d", codeword_cycles[$]);
    $display("FIGURE rs_codeword_host_writes %0d", codeword_writes[$]);
    $display("FIGURE rs_codeword_host_reads %0d", codeword_reads[$]);
    $display("FIGURE rs_codeword_status_polls %0d", codeword_polls[$]);
    $display("FIGURE rs_first_codeword_host_writes %0d", codeword_writes[0]);
    $display("FIGURE rs_first_codeword_host_reads %0d", codeword_reads[0]);
    $display("FIGURE rs_first_codeword_cycles %0d", codeword_cycles[0]);
    $display("FIGURE rs_mean_codeword_host_writes %0.1f", writes / real'(count));
    $display("FIGURE rs_mean_codeword_host_reads %0.1f", reads / real'(count));
    $display("FIGURE rs_mean_codeword_cycles %0.1f", cycles / real'(count));
    $display("FIGURE rs_codewords %0d", count);
  endtask

  task automatic wait_done(input logic [255:0] command, input int line);
    longint      limit;
    longint      start;
    logic [31:0] status;
    transfer_t   transfer;
    limit = longint'(command[223:192]);
    start = cycle;
    if (command[240]) begin
      forever begin
        read_transfer(STATUS_ADDRESS, 0, transfer);
        status_polls = status_polls + 1;
        if (transfer.resp != OKAY) begin
          error($sformatf("line %0d: STATUS read answered %0d", line, transfer.resp));
          return;
        end
        status = transfer.data;
        if (status[1]) begin
          return;
        end
        if (cycle - start > limit) begin
          error($sformatf("line %0d: STATUS.DONE not set after %0d cycles", line, limit));
          return;
        end
      end
    end else begin
      while (!irq) begin
        if (cycle - start > limit) begin
          error($sformatf("line %0d: irq not raised after %0d cycles", line, limit));
          return;
        end
        @(negedge clk);
      end
    end
  endtask

  task automatic wait_queue(input bit output_side, input longint limit, input int line);
    longint start;
    start = cycle;
    forever begin
      @(negedge clk);
      if (output_side ? expect_queue.size() == 0 : input_queue.size() == 0) begin
        break;
      end
      if (cycle - start > limit) begin
        error($sformatf("line %0d: %s queue still holds %0d beats after %0d cycles", line,
                        output_side ? "expected output" : "input",
                        output_side ? expect_queue.size() : input_queue.size(), limit));
        if (output_side) begin
          expect_queue.delete();
        end
        break;
      end
    end
    clock_drive();
  endtask

  task automatic case_test();
    string        path;
    int           file;
    logic [255:0] command;
    logic [7:0]   opcode;
    logic [7:0]   flags;
    logic [15:0]  address;
    logic [31:0]  argument;
    logic [31:0]  mask;
    transfer_t    transfer;
    bit           first_stream_in;
    bit           first_expect_out;
    int           line;
    longint       start;

    path = $sformatf("tests/cases/LANES%0d/%s.hex", lanes, test_name);
    file = $fopen(path, "r");
    if (file == 0) begin
      fatal($sformatf("case file %s not found", path));
    end
    $fclose(file);
    for (int index = 0; index < CASE_LINES; index++) begin
      commands[index] = '0;
    end
    $readmemh(path, commands);
    first_stream_in = 1'b1;
    first_expect_out = 1'b1;
    start = cycle;

    for (int index = 0; index < CASE_LINES; index++) begin
      command = commands[index];
      line = index + 1;
      opcode = command[255:248];
      flags = command[247:240];
      address = command[239:224];
      argument = command[223:192];
      mask = command[191:160];
      case (opcode)
        OP_WRITE: begin
          write_transfer(address, command[31:0], 4'hF, 0, 0, transfer);
          if (transfer.resp != flags[1:0]) begin
            error($sformatf("line %0d: write of %h to %h answered %0d, expected %0d", line, command[31:0], address,
                            transfer.resp, flags[1:0]));
          end else begin
            check_latency(1'b1, transfer, $sformatf("line %0d", line));
          end
          if (transfer.resp == OKAY && address[15:2] == CTRL_ADDRESS[15:2]) begin
            crc_stream_shadow = command[2];
          end
        end
        OP_READ: begin
          read_transfer(address, 0, transfer);
          if (transfer.resp != flags[1:0]) begin
            error($sformatf("line %0d: read of %h answered %0d, expected %0d", line, address, transfer.resp,
                            flags[1:0]));
          end else begin
            check_latency(1'b0, transfer, $sformatf("line %0d", line));
            if (transfer.resp == OKAY && (transfer.data & mask) != (command[31:0] & mask)) begin
              error($sformatf("line %0d: read of %h returned %h, expected %h (mask %h)", line, address, transfer.data,
                              command[31:0], mask));
            end
          end
        end
        OP_STREAM_IN: begin
          if (first_stream_in) begin
            input_gaps = flags[0];
            first_stream_in = 1'b0;
          end
          input_queue.push_back(command[144:0]);
        end
        OP_EXPECT_OUT: begin
          if (first_expect_out) begin
            output_ready_mode = flags[0] ? 1 : 0;
            first_expect_out = 1'b0;
          end
          expect_queue.push_back(command[144:0]);
        end
        OP_WAIT_DONE: begin
          wait_done(command, line);
        end
        OP_WAIT_OUT: begin
          wait_queue(1'b1, longint'(argument), line);
        end
        OP_WAIT_CYCLES: begin
          wait_cycles(longint'(argument));
        end
        OP_MARK: begin
          $display("MARK %0d %0d", argument, cycle);
          // Marks 1 and 2 bound a case's steady window. The window's ends
          // are the rising clk edges of the marked cycles, in ns, which the
          // power analysis takes as its window.
          if (argument == 1) begin
            $display("FIGURE window_from_ns %0.3f", real'(edge_ps(cycle)) / 1000.0);
          end else if (argument == 2) begin
            $display("FIGURE window_to_ns %0.3f", real'(edge_ps(cycle)) / 1000.0);
          end
          crc_mark_index = crc_result_edges.size();
          if (argument == 3 || argument == 4) begin
            codeword_mark(argument, line);
          end
        end
        OP_CRC_FIGURE: begin
          crc_figure(line);
        end
        OP_WAIT_IN: begin
          wait_queue(1'b0, longint'(argument), line);
        end
        OP_END: begin
          // Late or extra beats
          wait_queue(1'b1, 2000, line);
          wait_cycles(64);
          codeword_figures(line);
          $display("NOTE case %s: %0d commands, %0d beats in, %0d beats out, %0d cycles", path, index, input_beats,
                   output_beats, cycle - start);
          if (input_queue.size() != 0) begin
            $display("NOTE %0d input beats were never taken", input_queue.size());
          end
          return;
        end
        8'h00: begin
          fatal($sformatf("%s ends at line %0d without an END command", path, line));
        end
        default: begin
          fatal($sformatf("line %0d of %s: unknown command %h", line, path, opcode));
        end
      endcase
    end
    fatal($sformatf("%s has no END command in %0d lines", path, CASE_LINES));
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  // Time of the rising clk edge that starts cycle n (the first edge comes
  // after the low half of the period)
  function automatic longint edge_ps(longint n);
    return longint'(period_ps - period_ps / 2) + (n - 1) * longint'(period_ps);
  endfunction

  task automatic clock_generator();
    forever begin
      #((period_ps - period_ps / 2) * 1ps);
      cycle = cycle + 1;
      clk = 1'b1;
      s_axil_aclk = ~s_axil_aclk;
      #((period_ps / 2) * 1ps);
      clk = 1'b0;
    end
  endtask

  task automatic watchdog();
    #(watchdog_cycles * period_ps * 1ps);
    fatal($sformatf("watchdog: run %s still going after %0d clk cycles", test_name, watchdog_cycles));
  endtask

  initial begin
    logic [31:0] id;

    // Settings
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8889;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("watchdog_cycles=%d", watchdog_cycles)) begin
      watchdog_cycles = 400000;
    end
    period_ps = int'(period_ns * 1000.0);
    drive_ps = period_ps / 4;
    reset_ps = period_ps / 8;
    input_random = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    output_random = 32'h8765_4321 ^ (seed * 32'h85EB_CA6B);
    host_random = 32'h0F1E_2D3C ^ (seed * 32'hC2B2_AE35);
    test_random = 32'h5A5A_1234 ^ (seed * 32'h27D4_EB2F);
    $display("NOTE run %s, seed %0d, clk period %0d ps", test_name, seed, period_ps);

    // Bench state
    error_count = 0;
    first_error = "";
    run_finished = 1'b0;
    cycle = 0;
    last_host_drive = -1.0;
    core_first = -1;
    core_last = -1;
    core_asserted = -1;
    host_first = -1;
    host_last = -1;
    host_abandon = 1'b0;
    core_reset_low = 1'b0;
    host_reset_low = 1'b0;
    input_gaps = 1'b0;
    input_flush = 1'b0;
    input_gap = 0;
    frame_bytes = 0;
    frame_open = 1'b0;
    frame_is_crc = 1'b0;
    crc_stream_shadow = 1'b0;
    input_beats = 0;
    output_ready_mode = 0;
    split_crc_results = 1'b0;
    crc_mark_index = 0;
    output_beats = 0;
    codeword_from_cycle = -1;
    status_polls = 0;
    reads_outstanding = 0;
    writes_outstanding = 0;
    address_beats_taken = 0;
    data_beats_taken = 0;
    last_response_edge = 0;
    read_latency = -1;
    write_latency = -1;
    latency_checks = 1'b1;
    write_tickets = 0;
    write_done = 0;
    read_tickets = 0;
    read_done = 0;

    // Port defaults
    clk = 1'b0;
    s_axil_aclk = 1'b0;
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tlast = 1'b0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b1;
    s_axil_awaddr = '0;
    s_axil_awprot = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    s_axil_araddr = '0;
    s_axil_arprot = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;

    fork
      clock_generator();
      watchdog();
      stream_driver();
      output_checker();
      clock_monitor();
      host_monitor();
      write_master();
      read_master();
      error_reporter();
    join_none

    // Both resets, longer than their minimum lengths
    fork
      core_reset_pulse(16);
      host_reset_pulse(8);
    join

    // LANES from the ID register
    read_register(ID_ADDRESS, id);
    lanes = int'(id[7:0]);
    if (id[31:8] != 24'h4250_01 || (lanes != 3 && lanes != 4)) begin
      fatal($sformatf("ID register reads %h", id));
    end
    $display("NOTE LANES %0d", lanes);

    case (test_name)
      "host":   host_test();
      "resets": resets_test();
      default:  case_test();
    endcase
    finish_run();
  end

endmodule
