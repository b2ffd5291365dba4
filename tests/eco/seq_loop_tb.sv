// ============================================================================
// seq_loop_tb.sv   Program memory reads of one-step loops
// ============================================================================

// ============================================================================
// Program memory access counter
// ============================================================================

// The program memory is counted without a path into the design. A counter
// is bound into the macro module (the block holds one instance) and adds
// each enabled clk edge to this package, which the bench reads.
package bpe_seq_loop_pkg;
  longint program_enables = 0;
  longint program_writes  = 0;
endpackage

module bpe_program_enable_counter (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      bpe_seq_loop_pkg::program_enables <= bpe_seq_loop_pkg::program_enables + 1;
      if (we_in === 1'b1) begin
        bpe_seq_loop_pkg::program_writes <= bpe_seq_loop_pkg::program_writes + 1;
      end
    end
  end

endmodule

bind fakeram7_128x64 bpe_program_enable_counter u_enable_counter (
  .clk   (clk),
  .ce_in (ce_in),
  .we_in (we_in)
);

// ============================================================================
// Bench
// ============================================================================

module bpe_seq_loop_tb;

  import bpe_seq_loop_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [15:0] CTRL_ADDRESS       = 16'h0004;
  localparam logic [15:0] STATUS_ADDRESS     = 16'h0008;
  localparam logic [15:0] START_PC_ADDRESS   = 16'h000C;
  localparam logic [15:0] PROGRAM_BASE       = 16'h1000;
  localparam logic [15:0] PAYLOAD_BASE       = 16'h2000;
  localparam logic [15:0] REGISTER_FILE_BASE = 16'h3000;

  localparam logic [31:0] CTRL_START     = 32'h1;
  localparam logic [31:0] CTRL_HALT      = 32'h2;
  localparam logic [31:0] STATUS_RUNNING = 32'h1;
  localparam logic [31:0] STATUS_DONE    = 32'h2;

  localparam int PB_IN_WRITE   = 3;
  localparam int PB_OUT_DIRECT = 5;
  localparam int DS_REGISTER   = 7;
  localparam int OUTPUT_AGU    = 0;
  localparam int INPUT_AGU     = 1;
  localparam int INPUT_RING    = 64;
  localparam int NO_LOOP       = -1;
  localparam int FOREVER       = 32'hFFFF;
  localparam int HALT_ENTRY    = 7;

  localparam int     HOST_TIMEOUT    = 64;
  localparam int     STATUS_POLLS    = 200;
  localparam longint WATCHDOG_CYCLES = 40000;

  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_SPARSE = 2;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  real          period_ns;
  int unsigned  period_ps;
  int unsigned  drive_ps;
  longint       cycle;

  logic         clk;
  logic         s_axil_aclk;
  logic         rst_n;
  logic         s_axil_aresetn;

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

  task automatic error(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    if (error_count == 0) begin
      first_error = message;
    end
    error_count = error_count + 1;
  endtask

  task automatic finish_bench();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s (%0d errors)", first_error, error_count);
    end
    $finish;
  endtask

  // ==========================================================================
  // Clocks, sample and drive points
  // ==========================================================================

  // s_axil_aclk rises on every second clk edge. Inputs change drive_ps after
  // a rising edge and outputs are read at the falling edge of clk.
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
    #(WATCHDOG_CYCLES * period_ps * 1ps);
    error($sformatf("watchdog: bench still running after %0d clk cycles", WATCHDOG_CYCLES));
    finish_bench();
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(posedge clk);
    end
    #(drive_ps * 1ps);
  endtask

  // The falling clk edge just before an s_axil_aclk rising edge
  task automatic host_sample();
    do begin
      @(negedge clk);
    end while (s_axil_aclk);
  endtask

  task automatic host_drive();
    @(posedge s_axil_aclk);
    #(drive_ps * 1ps);
  endtask

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  task automatic write_register(input logic [15:0] address, input logic [31:0] data,
                                input logic [1:0] expected = 2'b00);
    bit         address_fire;
    bit         data_fire;
    bit         response_fire;
    logic [1:0] response;
    int         waited;
    host_drive();
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    waited = 0;
    while (s_axil_awvalid || s_axil_wvalid) begin
      host_sample();
      address_fire = s_axil_awvalid && s_axil_awready;
      data_fire = s_axil_wvalid && s_axil_wready;
      host_drive();
      if (address_fire) begin
        s_axil_awvalid = 1'b0;
      end
      if (data_fire) begin
        s_axil_wvalid = 1'b0;
      end
      waited = waited + 1;
      if (waited > HOST_TIMEOUT) begin
        error($sformatf("write of %h to %h not taken", data, address));
        finish_bench();
      end
    end
    waited = 0;
    do begin
      host_sample();
      response_fire = s_axil_bvalid && s_axil_bready;
      response = s_axil_bresp;
      host_drive();
      waited = waited + 1;
      if (waited > HOST_TIMEOUT) begin
        error($sformatf("write of %h to %h not answered", data, address));
        finish_bench();
      end
    end while (!response_fire);
    if (response != expected) begin
      error($sformatf("write of %h to %h answered %0d, expected %0d", data, address, response, expected));
    end
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    bit         response_fire;
    logic [1:0] response;
    int         waited;
    host_drive();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    waited = 0;
    while (s_axil_arvalid) begin
      host_sample();
      response_fire = s_axil_arvalid && s_axil_arready;
      host_drive();
      if (response_fire) begin
        s_axil_arvalid = 1'b0;
      end
      waited = waited + 1;
      if (waited > HOST_TIMEOUT) begin
        error($sformatf("read of %h not taken", address));
        finish_bench();
      end
    end
    waited = 0;
    do begin
      host_sample();
      response_fire = s_axil_rvalid && s_axil_rready;
      response = s_axil_rresp;
      data = s_axil_rdata;
      host_drive();
      waited = waited + 1;
      if (waited > HOST_TIMEOUT) begin
        error($sformatf("read of %h not answered", address));
        finish_bench();
      end
    end while (!response_fire);
    if (response != 2'b00) begin
      error($sformatf("read of %h answered %0d", address, response));
    end
  endtask

  task automatic check_register(input logic [15:0] address, input logic [31:0] expected,
                                input string what, input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) !== (expected & mask)) begin
      error($sformatf("%s: %h reads %h, expected %h", what, address, value, expected));
    end
  endtask

  // ==========================================================================
  // Stream input driver
  // ==========================================================================

  // Stream beats and their cycles, folded into one figure so that two
  // releases of the RTL can be compared cycle for cycle
  longint       port_signature;

  logic [127:0] input_queue [$];
  int           input_gap;
  int           input_gap_left;
  longint       inputs_taken;

  task automatic stream_driver();
    bit fire;
    forever begin
      @(negedge clk);
      fire = s_axis_tvalid && s_axis_tready;
      @(posedge clk);
      #(drive_ps * 1ps);
      if (fire) begin
        inputs_taken = inputs_taken + 1;
        port_signature = port_signature * 64'd1_000_003 ^ 64'(cycle) ^ 64'(s_axis_tdata);
        void'(input_queue.pop_front());
        s_axis_tvalid = 1'b0;
        input_gap_left = input_gap;
      end
      if (!s_axis_tvalid && input_queue.size() != 0) begin
        if (input_gap_left > 0) begin
          input_gap_left = input_gap_left - 1;
        end else begin
          s_axis_tdata = input_queue[0];
          s_axis_tvalid = 1'b1;
        end
      end
    end
  endtask

  // ==========================================================================
  // Stream output monitor
  // ==========================================================================

  logic [144:0] received [$];
  int           ready_mode;

  task automatic output_monitor();
    forever begin
      @(negedge clk);
      if (m_axis_tvalid && m_axis_tready) begin
        received.push_back({m_axis_tlast, m_axis_tkeep, m_axis_tdata});
        port_signature = port_signature * 64'd1_000_003 ^ 64'(cycle) ^ 64'(m_axis_tdata) ^ 64'(m_axis_tlast);
      end
      @(posedge clk);
      #(drive_ps * 1ps);
      case (ready_mode)
        READY_HIGH: m_axis_tready = 1'b1;
        READY_LOW:  m_axis_tready = 1'b0;
        default:    m_axis_tready = cycle % 4 == 0;
      endcase
    end
  endtask

  // ==========================================================================
  // Programs
  // ==========================================================================

  function automatic logic [127:0] entry_value(input int index);
    return {16'hC0DE, 16'(index), 32'h0101_0101 * 32'(index + 1), 32'hFFFF_0000 ^ 32'(index),
            32'h8000_0000 >> index};
  endfunction

  function automatic logic [144:0] beat(input int entry, input bit last);
    return {last, 16'hFFFF, entry_value(entry)};
  endfunction

  function automatic logic [63:0] step_word(input bit halt, input int loop, input int repeats,
                                            input int pb_operation, input int agu, input int entry,
                                            input bit last);
    logic [63:0] word;
    word = '0;
    word[63] = halt;
    word[62:60] = loop == NO_LOOP ? 3'd0 : 3'(4 + loop);
    word[59:54] = 6'(repeats);
    word[13:11] = 3'(pb_operation);
    word[10:9] = 2'(agu);
    word[8:6] = 3'(DS_REGISTER);
    word[5:3] = 3'(entry);
    word[2] = last;
    return word;
  endfunction

  // Sends a register file entry as one output beat
  function automatic logic [63:0] output_step(input int loop, input int repeats, input int entry,
                                              input bit halt = 1'b0, input bit last = 1'b0);
    return step_word(halt, loop, repeats, PB_OUT_DIRECT, OUTPUT_AGU, entry, last);
  endfunction

  // Writes the next input beat into the input ring
  function automatic logic [63:0] input_step(input int loop, input int repeats);
    return step_word(1'b0, loop, repeats, PB_IN_WRITE, INPUT_AGU, 0, 1'b0);
  endfunction

  function automatic logic [63:0] halt_step();
    return output_step(NO_LOOP, 0, HALT_ENTRY, 1'b1, 1'b1);
  endfunction

  // Host accesses of the program memory expected so far
  longint host_program_reads;
  longint host_program_writes;

  // The first word of a step goes to the staging register, the second
  // writes the memory.
  task automatic write_step(input int index, input logic [63:0] word);
    write_register(PROGRAM_BASE + 16'(8 * index), word[31:0]);
    write_register(PROGRAM_BASE + 16'(8 * index + 4), word[63:32]);
    host_program_writes = host_program_writes + 1;
  endtask

  task automatic check_step(input int index, input logic [63:0] word);
    check_register(PROGRAM_BASE + 16'(8 * index), word[31:0], $sformatf("step %0d", index));
    check_register(PROGRAM_BASE + 16'(8 * index + 4), word[63:32], $sformatf("step %0d", index));
    host_program_reads = host_program_reads + 2;
  endtask

  task automatic write_entry(input int index, input logic [127:0] value);
    for (int part = 0; part < 4; part++) begin
      write_register(REGISTER_FILE_BASE + 16'(16 * index + 4 * part), value[32 * part +: 32]);
    end
  endtask

  task automatic check_payload(input int index, input logic [127:0] value, input string what);
    for (int part = 0; part < 4; part++) begin
      check_register(PAYLOAD_BASE + 16'(16 * index + 4 * part), value[32 * part +: 32], what);
    end
  endtask

  task automatic set_loop(input int loop, input int start, input int count);
    write_register(16'h0040 + 16'(8 * loop), 32'(start));
    write_register(16'h0044 + 16'(8 * loop), 32'(count));
  endtask

  function automatic logic [15:0] agu_address(input int agu, input int field);
    return 16'h0060 + 16'(16 * agu + 4 * field);
  endfunction

  task automatic set_agu(input int agu, input int start, input int last, input int pointer);
    write_register(agu_address(agu, 1), 32'(start));
    write_register(agu_address(agu, 2), 32'(last));
    write_register(agu_address(agu, 3), 32'd1);
    write_register(agu_address(agu, 0), 32'(pointer));
  endtask

  task automatic read_pointer(input int agu, output int pointer);
    logic [31:0] value;
    read_register(agu_address(agu, 0), value);
    pointer = int'(value[7:0]);
  endtask

  // ==========================================================================
  // Runs and their accounting
  // ==========================================================================

  longint counted_reads;
  longint counted_writes;
  longint run_enables;
  longint run_writes;
  longint run_inputs;

  // Every program memory access between runs must be a host access
  task automatic check_host_accesses(input string name);
    longint reads;
    longint writes;
    writes = program_writes - counted_writes;
    reads = (program_enables - counted_reads) - writes;
    if (reads != host_program_reads || writes != host_program_writes) begin
      error($sformatf("%s: program memory %0d reads and %0d writes while halted, expected %0d and %0d", name,
                      reads, writes, host_program_reads, host_program_writes));
    end
    counted_reads = program_enables;
    counted_writes = program_writes;
    host_program_reads = 0;
    host_program_writes = 0;
  endtask

  task automatic start_program(input string name, input int start_pc);
    write_register(START_PC_ADDRESS, 32'(start_pc));
    check_host_accesses(name);
    received.delete();
    run_enables = program_enables;
    run_writes = program_writes;
    run_inputs = inputs_taken;
    write_register(CTRL_ADDRESS, CTRL_START);
  endtask

  task automatic host_halt(input string name);
    check_register(STATUS_ADDRESS, STATUS_RUNNING, {name, ": STATUS before the host halt"},
                   STATUS_RUNNING | STATUS_DONE);
    write_register(CTRL_ADDRESS, CTRL_HALT);
  endtask

  // Polls STATUS until RUNNING falls, then clears DONE and lets the output
  // queue drain
  task automatic wait_halted(input string name);
    logic [31:0] status;
    for (int poll = 0; poll < STATUS_POLLS; poll++) begin
      read_register(STATUS_ADDRESS, status);
      if (!status[0]) begin
        if (!status[1]) begin
          error($sformatf("%s: STATUS.DONE not set when RUNNING fell", name));
        end
        write_register(STATUS_ADDRESS, STATUS_DONE);
        ready_mode = READY_HIGH;
        wait_cycles(16);
        return;
      end
    end
    error($sformatf("%s: still running after %0d STATUS reads", name, STATUS_POLLS));
    write_register(CTRL_ADDRESS, CTRL_HALT);
    wait_cycles(32);
  endtask

  task automatic check_beats(input string name, input logic [144:0] expected [$]);
    int count;
    count = received.size() > expected.size() ? received.size() : expected.size();
    for (int index = 0; index < count; index++) begin
      if (index >= received.size()) begin
        error($sformatf("%s: beat %0d missing, expected %h", name, index, expected[index]));
        break;
      end else if (index >= expected.size()) begin
        error($sformatf("%s: beat %0d unexpected, %h", name, index, received[index]));
        break;
      end else if (received[index] !== expected[index]) begin
        error($sformatf("%s: beat %0d is %h, expected %h", name, index, received[index], expected[index]));
        break;
      end
    end
  endtask

  function automatic int beats_of(input int entry);
    int count;
    count = 0;
    foreach (received[index]) begin
      if (received[index][127:0] == entry_value(entry)) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  function automatic string padded(input string name);
    string text;
    text = name;
    while (text.len() < 24) begin
      text = {text, " "};
    end
    return text;
  endfunction

  // One line for each run: issues of the looping step and program memory
  // reads, measured against the expected figures. Loop returns to the same
  // step are printed because they are the reads that the hold saves.
  task automatic report(input string name, input longint issues, input longint expected_issues,
                        input longint expected_reads, input longint self_returns);
    longint reads;
    longint writes;
    writes = program_writes - run_writes;
    reads = (program_enables - run_enables) - writes;
    $display("RUN %s issues %4d expected %4d   program reads %4d expected %3d   self-loop returns %3d",
             padded(name), issues, expected_issues, reads, expected_reads, self_returns);
    if (issues != expected_issues) begin
      error($sformatf("%s: %0d issues, expected %0d", name, issues, expected_issues));
    end
    if (reads != expected_reads) begin
      error($sformatf("%s: %0d program memory reads, expected %0d", name, reads, expected_reads));
    end
    if (writes != 0) begin
      error($sformatf("%s: %0d program memory writes while running", name, writes));
    end
    counted_reads = program_enables;
    counted_writes = program_writes;
  endtask

  task automatic check_output_pointer(input string name);
    int pointer;
    read_pointer(OUTPUT_AGU, pointer);
    if (pointer != received.size()) begin
      error($sformatf("%s: output AGU pointer %0d after %0d beats", name, pointer, received.size()));
    end
  endtask

  // ==========================================================================
  // Scenarios
  // ==========================================================================

  // Self loop on one output step, then a halt step
  task automatic self_loop_test(input string name, input int address, input int repeats, input int count,
                                input int ready);
    logic [144:0] expected [$];
    longint       issues;
    issues = longint'(count + 1) * longint'(repeats + 1);
    write_step(address, output_step(0, repeats, 1));
    write_step(address + 1, halt_step());
    set_loop(0, address, count);
    set_agu(OUTPUT_AGU, 0, 255, 0);
    repeat (issues) begin
      expected.push_back(beat(1, 1'b0));
    end
    expected.push_back(beat(HALT_ENTRY, 1'b1));
    ready_mode = ready;
    start_program(name, address);
    wait_halted(name);
    check_beats(name, expected);
    check_output_pointer(name);
    report(name, beats_of(1), issues, 2, count);
  endtask

  // Self loop until a host halt while the step issues. The issue count
  // depends on when the halt lands, so it is checked against the AGU.
  task automatic forever_test(input string name, input int address, input int repeats, input int entry);
    int pointer;
    write_step(address, output_step(0, repeats, entry));
    write_step(address + 1, halt_step());
    set_loop(0, address, FOREVER);
    set_agu(OUTPUT_AGU, 0, 255, 0);
    start_program(name, address);
    wait_cycles(60);
    host_halt(name);
    wait_halted(name);
    foreach (received[index]) begin
      if (received[index] !== beat(entry, 1'b0)) begin
        error($sformatf("%s: beat %0d is %h, expected %h", name, index, received[index], beat(entry, 1'b0)));
        break;
      end
    end
    if (received.size() < 16) begin
      error($sformatf("%s: only %0d beats before the halt", name, received.size()));
    end
    read_pointer(OUTPUT_AGU, pointer);
    report(name, received.size(), pointer, 1, (received.size() + repeats) / (repeats + 1) - 1);
  endtask

  // Self loop until a host halt while the step waits for output space.
  // With m_axis_tready low, three beats claim the four-entry queue and the
  // fourth issue waits, because a step that sends a beat needs two free
  // entries. The halt drops the waiting step.
  task automatic blocked_halt_test(input string name, input int address);
    logic [144:0] expected [$];
    write_step(address, output_step(0, 0, 3));
    write_step(address + 1, halt_step());
    set_loop(0, address, FOREVER);
    set_agu(OUTPUT_AGU, 0, 255, 0);
    repeat (3) begin
      expected.push_back(beat(3, 1'b0));
    end
    ready_mode = READY_LOW;
    start_program(name, address);
    wait_cycles(40);
    if (received.size() != 0) begin
      error($sformatf("%s: %0d beats taken with m_axis_tready low", name, received.size()));
    end
    host_halt(name);
    wait_halted(name);
    check_beats(name, expected);
    check_output_pointer(name);
    report(name, beats_of(3), 3, 1, 3);
  endtask

  // Self loop on an input step, fed one beat at a time so that the step
  // waits between beats
  task automatic input_loop_test(input string name, input int address, input int repeats, input int count);
    logic [144:0] expected [$];
    logic [127:0] beats [$];
    longint       issues;
    int           pointer;
    issues = longint'(count + 1) * longint'(repeats + 1);
    write_step(address, input_step(1, repeats));
    write_step(address + 1, halt_step());
    set_loop(1, address, count);
    set_agu(OUTPUT_AGU, 0, 255, 0);
    set_agu(INPUT_AGU, INPUT_RING, INPUT_RING + 15, INPUT_RING);
    for (int index = 0; index < issues; index++) begin
      beats.push_back({32'(index), 32'h1A5E_0000 + 32'(address), 64'h0123_4567_89AB_CDEF ^ 64'(index)});
    end
    expected.push_back(beat(HALT_ENTRY, 1'b1));
    input_gap = 6;
    start_program(name, address);
    foreach (beats[index]) begin
      input_queue.push_back(beats[index]);
    end
    wait_halted(name);
    check_beats(name, expected);
    foreach (beats[index]) begin
      check_payload(INPUT_RING + index, beats[index], name);
    end
    read_pointer(INPUT_AGU, pointer);
    if (pointer != INPUT_RING + issues) begin
      error($sformatf("%s: input AGU pointer %0d, expected %0d", name, pointer, INPUT_RING + issues));
    end
    report(name, inputs_taken - run_inputs, issues, 2, count);
  endtask

  // Self loop on an input step until a host halt while it waits for a beat
  task automatic input_halt_test(input string name, input int address, input int count);
    logic [127:0] beats [$];
    int           pointer;
    write_step(address, input_step(1, 0));
    write_step(address + 1, halt_step());
    set_loop(1, address, FOREVER);
    set_agu(INPUT_AGU, INPUT_RING, INPUT_RING + 15, INPUT_RING);
    for (int index = 0; index < count; index++) begin
      beats.push_back({32'(index), 32'hBEEF_0000 + 32'(address), 64'hFEDC_BA98_7654_3210 ^ 64'(index)});
    end
    input_gap = 6;
    start_program(name, address);
    foreach (beats[index]) begin
      input_queue.push_back(beats[index]);
    end
    for (int waited = 0; waited < 400 && input_queue.size() != 0; waited++) begin
      wait_cycles(1);
    end
    wait_cycles(30);
    host_halt(name);
    wait_halted(name);
    if (received.size() != 0) begin
      error($sformatf("%s: %0d output beats, expected none", name, received.size()));
    end
    foreach (beats[index]) begin
      check_payload(INPUT_RING + index, beats[index], name);
    end
    read_pointer(INPUT_AGU, pointer);
    if (pointer != INPUT_RING + count) begin
      error($sformatf("%s: input AGU pointer %0d, expected %0d", name, pointer, INPUT_RING + count));
    end
    report(name, inputs_taken - run_inputs, count, 1, count);
  endtask

  // A finite program of output steps whose beats give the issue order
  task automatic program_test(input string name, input int start_pc, input logic [144:0] expected [$],
                              input int loop_entry, input longint loop_issues, input longint expected_reads,
                              input longint self_returns);
    set_agu(OUTPUT_AGU, 0, 255, 0);
    start_program(name, start_pc);
    wait_halted(name);
    check_beats(name, expected);
    check_output_pointer(name);
    report(name, beats_of(loop_entry), loop_issues, expected_reads, self_returns);
  endtask

  // Loop 0 moved to start one step earlier, so that step 16 (a self loop
  // in the run before) now ends a two-step loop
  task automatic loop_moved_test();
    logic [144:0] expected [$];
    write_step(15, output_step(NO_LOOP, 0, 4));
    set_loop(0, 15, 1);
    repeat (2) begin
      expected.push_back(beat(4, 1'b0));
      expected.push_back(beat(1, 1'b0));
    end
    expected.push_back(beat(HALT_ENTRY, 1'b1));
    program_test("restart_loop_moved", 15, expected, 1, 2, 5, 0);
  endtask

  task automatic start_after_halt_test();
    logic [144:0] expected [$];
    write_step(56, output_step(2, 0, 6));
    write_step(57, halt_step());
    set_loop(2, 56, 2);
    repeat (3) begin
      expected.push_back(beat(6, 1'b0));
    end
    expected.push_back(beat(HALT_ENTRY, 1'b1));
    program_test("start_after_input_halt", 56, expected, 6, 3, 2, 2);
  endtask

  // Inner self loop (step 81, two issues a pass) inside an outer loop
  // (steps 80 to 82)
  task automatic nested_test();
    logic [144:0] expected [$];
    write_step(80, output_step(NO_LOOP, 0, 1));
    write_step(81, output_step(1, 1, 2));
    write_step(82, output_step(2, 0, 3));
    write_step(83, halt_step());
    set_loop(1, 81, 2);
    set_loop(2, 80, 2);
    repeat (3) begin
      expected.push_back(beat(1, 1'b0));
      repeat (6) begin
        expected.push_back(beat(2, 1'b0));
      end
      expected.push_back(beat(3, 1'b0));
    end
    expected.push_back(beat(HALT_ENTRY, 1'b1));
    program_test("nested_inner", 80, expected, 2, 18, 10, 6);
  endtask

  // Inner self loop on the first step of the outer loop, so that every
  // outer return reaches the held step from another step
  task automatic nested_start_test();
    logic [144:0] expected [$];
    write_step(88, output_step(1, 0, 4));
    write_step(89, output_step(2, 0, 5));
    write_step(90, halt_step());
    set_loop(1, 88, 1);
    set_loop(2, 88, 3);
    repeat (4) begin
      expected.push_back(beat(4, 1'b0));
      expected.push_back(beat(4, 1'b0));
      expected.push_back(beat(5, 1'b0));
    end
    expected.push_back(beat(HALT_ENTRY, 1'b1));
    program_test("nested_inner_first", 88, expected, 4, 8, 9, 4);
  endtask

  // Two-step loop, which reads on every return
  task automatic two_step_test();
    logic [144:0] expected [$];
    write_step(96, output_step(NO_LOOP, 0, 1));
    write_step(97, output_step(3, 0, 2));
    write_step(98, halt_step());
    set_loop(3, 96, 2);
    repeat (3) begin
      expected.push_back(beat(1, 1'b0));
      expected.push_back(beat(2, 1'b0));
    end
    expected.push_back(beat(HALT_ENTRY, 1'b1));
    program_test("two_step_loop", 96, expected, 2, 3, 7, 0);
  endtask

  // HALT on a self-loop step ignores the loop
  task automatic halt_loop_test();
    logic [144:0] expected [$];
    write_step(104, output_step(0, 2, 3, 1'b1, 1'b1));
    set_loop(0, 104, 5);
    repeat (3) begin
      expected.push_back(beat(3, 1'b1));
    end
    program_test("halt_on_self_loop", 104, expected, 3, 3, 1, 0);
  endtask

  // Host window accesses count one memory access each
  task automatic host_window_test();
    logic [63:0] words [2];
    longint      enables;
    longint      writes;
    words[0] = 64'h0123_4567_89AB_CDEF;
    words[1] = 64'hFEDC_BA98_7654_3210;
    check_host_accesses("host_window_before");
    enables = program_enables;
    writes = program_writes;
    write_step(120, words[0]);
    write_step(121, words[1]);
    check_step(120, words[0]);
    check_step(121, words[1]);
    $display("RUN %s host writes %0d expected 2   host reads %0d expected 4", padded("host_window"),
             program_writes - writes, (program_enables - enables) - (program_writes - writes));
    check_host_accesses("host_window");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8889;
    end
    period_ps = int'(period_ns * 1000.0);
    drive_ps = period_ps / 4;
    $display("NOTE clk period %0d ps", period_ps);

    error_count = 0;
    first_error = "";
    cycle = 0;
    inputs_taken = 0;
    port_signature = 0;
    input_gap = 0;
    input_gap_left = 0;
    ready_mode = READY_HIGH;
    host_program_reads = 0;
    host_program_writes = 0;

    clk = 1'b0;
    s_axil_aclk = 1'b0;
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = 16'hFFFF;
    s_axis_tlast = 1'b1;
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
      output_monitor();
    join_none

    // Resets
    wait_cycles(16);
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    wait_cycles(16);
    counted_reads = program_enables;
    counted_writes = program_writes;

    // Register file entries sent by the output steps
    for (int index = 0; index < 8; index++) begin
      write_entry(index, entry_value(index));
    end
    host_window_test();

    // REPEAT and loop counts
    self_loop_test("repeat0_count0", 8, 0, 0, READY_HIGH);
    self_loop_test("repeat0_count1", 8, 0, 1, READY_HIGH);
    self_loop_test("repeat3_count0", 8, 3, 0, READY_HIGH);
    self_loop_test("repeat3_count1", 8, 3, 1, READY_HIGH);
    self_loop_test("repeat0_count40", 8, 0, 40, READY_HIGH);

    // Count 0xFFFF until a host halt, then START of the same step rewritten,
    // and of a loop that no longer starts on it
    forever_test("forever_repeat0", 16, 0, 2);
    forever_test("forever_repeat3", 16, 3, 6);
    self_loop_test("restart_rewritten", 16, 0, 1, READY_HIGH);
    loop_moved_test();

    // Waiting steps while the word is held
    blocked_halt_test("blocked_halt", 24);
    self_loop_test("blocked_repeat3_count9", 32, 3, 9, READY_SPARSE);
    input_loop_test("input_repeat1_count2", 40, 1, 2);
    input_halt_test("input_halt", 48, 3);

    // START of another program right after a halt of a held input step
    start_after_halt_test();

    // Loop structures
    nested_test();
    nested_start_test();
    two_step_test();
    halt_loop_test();

    check_host_accesses("end");
    $display("NOTE program memory: %0d enabled edges, %0d writes in %0d cycles", program_enables,
             program_writes, cycle);
    $display("NOTE stream port signature %h", port_signature);
    finish_bench();
  end

endmodule
