// ============================================================================
// host_port_tb.sv   Host port cases around resets and idle
// ============================================================================

`timescale 1ns/1ps

module host_port_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [1:0] OKAY         = 2'b00;
  localparam logic [1:0] SLVERR       = 2'b10;
  localparam int         HOST_TIMEOUT = 64;
  localparam int         IRQ_TIMEOUT  = 2000;

  localparam logic [15:0] ID_ADDRESS         = 16'h0000;
  localparam logic [15:0] CTRL_ADDRESS       = 16'h0004;
  localparam logic [15:0] STATUS_ADDRESS     = 16'h0008;
  localparam logic [15:0] START_PC_ADDRESS   = 16'h000C;
  localparam logic [15:0] LA_POLY_ADDRESS    = 16'h0010;
  localparam logic [15:0] LA_PERM_LO_ADDRESS = 16'h0014;
  localparam logic [15:0] CRC_INIT_ADDRESS   = 16'h0024;
  localparam logic [15:0] CRC_XOROUT_ADDRESS = 16'h0028;
  localparam logic [15:0] LOOP_START_ADDRESS = 16'h0040;
  localparam logic [15:0] LOOP_COUNT_ADDRESS = 16'h0044;
  localparam logic [15:0] PROGRAM_BASE       = 16'h1000;
  localparam logic [15:0] UNMAPPED_ADDRESS   = 16'h8000;

  localparam logic [31:0] CTRL_START     = 32'h01;
  localparam logic [31:0] CTRL_IRQ_EN    = 32'h08;
  localparam logic [31:0] STATUS_RUNNING = 32'h01;
  localparam logic [31:0] STATUS_DONE    = 32'h02;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk;
  logic         s_axil_aclk;
  logic         rst_n;
  logic         s_axil_aresetn;

  logic [127:0] s_axis_tdata;
  logic [15:0]  s_axis_tkeep;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  wire          s_axis_tready;

  wire  [127:0] m_axis_tdata;
  wire  [15:0]  m_axis_tkeep;
  wire          m_axis_tlast;
  wire          m_axis_tvalid;
  logic         m_axis_tready;

  logic [15:0]  s_axil_awaddr;
  logic [2:0]   s_axil_awprot;
  logic         s_axil_awvalid;
  wire          s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  wire          s_axil_wready;
  wire  [1:0]   s_axil_bresp;
  wire          s_axil_bvalid;
  logic         s_axil_bready;
  logic [15:0]  s_axil_araddr;
  logic [2:0]   s_axil_arprot;
  logic         s_axil_arvalid;
  wire          s_axil_arready;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  wire          s_axil_rvalid;
  logic         s_axil_rready;

  wire          irq;
  logic         scan_en;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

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
  // Clocks
  // ==========================================================================

  // s_axil_aclk toggles at every rising clk edge, so its rising edges meet
  // every second one, as at the block's pins.
  real         period_ns;
  int unsigned period_ps;
  int unsigned drive_ps;
  longint      cycle;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8889;
    end
    period_ps = int'(period_ns * 1000.0);
    drive_ps = period_ps / 4;
    cycle = 0;
    clk = 1'b0;
    s_axil_aclk = 1'b0;
    forever begin
      #((period_ps - period_ps / 2) * 1ps);
      cycle = cycle + 1;
      clk = 1'b1;
      s_axil_aclk = ~s_axil_aclk;
      #((period_ps / 2) * 1ps);
      clk = 1'b0;
    end
  end

  // Inputs change drive_ps after a rising s_axil_aclk edge, and outputs are
  // read at the falling clk edge before the next one.
  task automatic drive_point();
    @(posedge s_axil_aclk);
    #(drive_ps * 1ps);
  endtask

  task automatic sample_point();
    do begin
      @(negedge clk);
    end while (s_axil_aclk);
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) begin
      @(posedge clk);
    end
    #(drive_ps * 1ps);
  endtask

  // ==========================================================================
  // Verdict and trace
  // ==========================================================================

  string  case_name;
  longint case_start;
  int     case_errors;
  int     cases_failed;
  bit     tracing;

  task automatic fail(input string message);
    case_errors = case_errors + 1;
    $display("ERROR %s cycle %0d: %s", case_name, cycle - case_start, message);
  endtask

  task automatic case_begin(input string name);
    case_name = name;
    case_start = cycle;
    case_errors = 0;
    tracing = 1'b1;
    $display("BEGIN %s", name);
  endtask

  task automatic case_end();
    tracing = 1'b0;
    if (case_errors == 0) begin
      $display("CASE %s PASS", case_name);
    end else begin
      $display("CASE %s FAIL (%0d errors)", case_name, case_errors);
      cases_failed = cases_failed + 1;
    end
    case_name = "between";
  endtask

  // Every host and stream output, one line at each falling clk edge
  always @(negedge clk) begin
    if (tracing) begin
      $display("TRACE %s %0d aw%b w%b b%b%b ar%b r%b%b %h irq%b | s%b m%b%b %h %h | %h", case_name, cycle - case_start,
               s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid,
               s_axil_rresp, s_axil_rdata, irq, s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tkeep,
               m_axis_tdata, scan_out);
    end
  end

  // ==========================================================================
  // Host master
  // ==========================================================================

  task automatic read_transfer(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    s_axil_araddr = address;
    s_axil_arprot = 3'd0;
    s_axil_arvalid = 1'b1;
    waited = 0;
    forever begin
      sample_point();
      if (s_axil_arready) begin
        break;
      end
      drive_point();
      waited = waited + 1;
      if (waited > HOST_TIMEOUT) begin
        fail($sformatf("read of %h not taken", address));
        s_axil_arvalid = 1'b0;
        response = 2'bxx;
        return;
      end
    end
    drive_point();
    s_axil_arvalid = 1'b0;
    waited = 0;
    forever begin
      sample_point();
      if (s_axil_rvalid && s_axil_rready) begin
        break;
      end
      drive_point();
      waited = waited + 1;
      if (waited > HOST_TIMEOUT) begin
        fail($sformatf("read of %h not answered", address));
        response = 2'bxx;
        return;
      end
    end
    data = s_axil_rdata;
    response = s_axil_rresp;
    drive_point();
  endtask

  task automatic address_beat(input logic [15:0] address);
    int waited;
    s_axil_awaddr = address;
    s_axil_awprot = 3'd0;
    s_axil_awvalid = 1'b1;
    waited = 0;
    forever begin
      sample_point();
      if (s_axil_awready) begin
        break;
      end
      drive_point();
      waited = waited + 1;
      if (waited > HOST_TIMEOUT) begin
        fail($sformatf("write address %h not taken", address));
        break;
      end
    end
    drive_point();
    s_axil_awvalid = 1'b0;
  endtask

  task automatic data_beat(input logic [31:0] data);
    int waited;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    waited = 0;
    forever begin
      sample_point();
      if (s_axil_wready) begin
        break;
      end
      drive_point();
      waited = waited + 1;
      if (waited > HOST_TIMEOUT) begin
        fail($sformatf("write data %h not taken", data));
        break;
      end
    end
    drive_point();
    s_axil_wvalid = 1'b0;
  endtask

  // data_delay > 0 presents W that many s_axil_aclk cycles after AW, < 0 AW
  // after W
  task automatic write_transfer(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response,
                                input int data_delay = 0);
    int waited;
    fork
      begin
        repeat (data_delay < 0 ? -data_delay : 0) begin
          drive_point();
        end
        address_beat(address);
      end
      begin
        repeat (data_delay > 0 ? data_delay : 0) begin
          drive_point();
        end
        data_beat(data);
      end
    join
    waited = 0;
    forever begin
      sample_point();
      if (s_axil_bvalid && s_axil_bready) begin
        break;
      end
      drive_point();
      waited = waited + 1;
      if (waited > HOST_TIMEOUT) begin
        fail($sformatf("write of %h to %h not answered", data, address));
        response = 2'bxx;
        return;
      end
    end
    response = s_axil_bresp;
    drive_point();
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data,
                                input logic [1:0] expected = OKAY, input int data_delay = 0);
    logic [1:0] response;
    write_transfer(address, data, response, data_delay);
    if (response !== expected) begin
      fail($sformatf("write of %h to %h answered %b", data, address, response));
    end
  endtask

  task automatic check_register(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                input logic [1:0] expected_response = OKAY);
    logic [31:0] data;
    logic [1:0]  response;
    read_transfer(address, data, response);
    if (response !== expected_response) begin
      fail($sformatf("read of %h answered %b", address, response));
    end else if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("read of %h returned %h, expected %h (mask %h)", address, data, expected, mask));
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic reset_both();
    drive_point();
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    clk_cycles(16);
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    wait_ready(32, "after both resets");
  endtask

  task automatic wait_ready(input int limit, input string what);
    for (int waited = 0; waited <= limit; waited++) begin
      sample_point();
      if (s_axil_arready === 1'b1 && s_axil_awready === 1'b1 && s_axil_wready === 1'b1) begin
        drive_point();
        return;
      end
    end
    fail($sformatf("readies not high within %0d s_axil_aclk cycles %s", limit, what));
    drive_point();
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  // A read and a write presented in the cycle in which s_axil_aresetn ends.
  // The transfers before the reset leave SLVERR on B and data on R, which
  // the reset must clear.
  task automatic host_reset_access();
    logic [31:0] id;
    logic [1:0]  read_response;
    logic [1:0]  write_response;
    write_register(START_PC_ADDRESS, 32'h15);
    check_register(UNMAPPED_ADDRESS, 32'h0, 32'h0, SLVERR);
    write_register(ID_ADDRESS, 32'h0, SLVERR);
    check_register(START_PC_ADDRESS, 32'h15, 32'h7F);

    s_axil_aresetn = 1'b0;
    repeat (6) begin
      drive_point();
    end
    s_axil_aresetn = 1'b1;
    fork
      read_transfer(ID_ADDRESS, id, read_response);
      write_transfer(START_PC_ADDRESS, 32'h2A, write_response);
    join
    if (read_response !== OKAY || id[31:8] !== 24'h4250_01) begin
      fail($sformatf("ID read after the host reset returned %h, answered %b", id, read_response));
    end
    if (write_response !== OKAY) begin
      fail($sformatf("START_PC write after the host reset answered %b", write_response));
    end
    check_register(START_PC_ADDRESS, 32'h2A, 32'h7F);
  endtask

  // rst_n alone, with the host idle. The readies must be low from the fourth
  // clk edge after rst_n falls until it rises, and high again afterwards.
  task automatic core_reset_idle();
    longint fall;
    int     low_samples;
    write_register(START_PC_ADDRESS, 32'h33);
    check_register(START_PC_ADDRESS, 32'h33, 32'h7F);

    fall = cycle;
    rst_n = 1'b0;
    low_samples = 0;
    repeat (6) begin
      sample_point();
      if (cycle - fall >= 4) begin
        if (s_axil_arready !== 1'b0 || s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0) begin
          fail($sformatf("readies %b%b%b while rst_n is low", s_axil_arready, s_axil_awready, s_axil_wready));
        end else begin
          low_samples = low_samples + 1;
        end
      end
      drive_point();
    end
    rst_n = 1'b1;
    if (low_samples < 4) begin
      fail($sformatf("readies sampled low only %0d times while rst_n was low", low_samples));
    end
    wait_ready(16, "after rst_n");
    check_register(START_PC_ADDRESS, 32'h0, 32'h7F);
  endtask

  // A looping program whose end raises irq long after the last transfer
  task automatic irq_idle();
    longint last_transfer;
    longint rise;
    write_register(PROGRAM_BASE + 16'h10, 32'h0);
    write_register(PROGRAM_BASE + 16'h14, 32'h4FC0_0000);
    write_register(PROGRAM_BASE + 16'h18, 32'h0);
    write_register(PROGRAM_BASE + 16'h1C, 32'h8000_0000);
    write_register(LOOP_START_ADDRESS, 32'h2);
    write_register(LOOP_COUNT_ADDRESS, 32'h3);
    write_register(START_PC_ADDRESS, 32'h2);
    write_register(CTRL_ADDRESS, CTRL_START | CTRL_IRQ_EN);
    last_transfer = cycle;

    rise = -1;
    for (int waited = 0; waited < IRQ_TIMEOUT; waited++) begin
      @(negedge clk);
      if (s_axil_arvalid || s_axil_awvalid || s_axil_wvalid || s_axil_bvalid || s_axil_rvalid) begin
        fail("host port busy while the program runs");
      end
      if (irq === 1'b1) begin
        rise = cycle;
        break;
      end
    end
    if (rise < 0) begin
      fail($sformatf("irq not raised within %0d clk cycles", IRQ_TIMEOUT));
    end else if (rise - last_transfer < 64) begin
      fail($sformatf("irq rose %0d clk cycles after the last transfer, too soon to show an idle port",
                     rise - last_transfer));
    end else begin
      $display("NOTE irq rose %0d clk cycles after the last transfer", rise - last_transfer);
    end
    drive_point();
    check_register(STATUS_ADDRESS, STATUS_DONE, STATUS_DONE | STATUS_RUNNING);
    write_register(STATUS_ADDRESS, STATUS_DONE);
    clk_cycles(8);
    if (irq !== 1'b0) begin
      fail("irq still high after DONE was cleared");
    end
  endtask

  // Reads of different registers, each presented as soon as the one before
  // it is answered
  task automatic back_to_back_reads();
    logic [15:0] addresses [7];
    logic [31:0] values [7];
    logic [31:0] masks [7];
    logic [31:0] data;
    logic [1:0]  response;
    addresses = '{START_PC_ADDRESS, LA_POLY_ADDRESS, LA_PERM_LO_ADDRESS, CRC_INIT_ADDRESS, CRC_XOROUT_ADDRESS,
                  LOOP_COUNT_ADDRESS + 16'h8, ID_ADDRESS};
    values = '{32'h55, 32'hA7, 32'h7654_3210, 32'h1234_5678, 32'h9ABC_DEF0, 32'hBEEF, 32'h4250_0100};
    masks = '{32'h7F, 32'hFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF, 32'hFFFF_FF00};
    for (int index = 0; index < 6; index++) begin
      write_register(addresses[index], values[index]);
    end
    for (int round = 0; round < 2; round++) begin
      for (int index = 0; index < 7; index++) begin
        int pick;
        pick = round == 0 ? index : 6 - index;
        read_transfer(addresses[pick], data, response);
        if (response !== OKAY) begin
          fail($sformatf("read of %h answered %b", addresses[pick], response));
        end else if ((data & masks[pick]) !== (values[pick] & masks[pick])) begin
          fail($sformatf("read of %h returned %h, expected %h", addresses[pick], data, values[pick]));
        end
      end
    end
  endtask

  // Writes whose address and data beats are taken in different cycles, each
  // read back
  task automatic split_write_beats();
    logic [15:0] addresses [4];
    logic [31:0] values [4];
    int          delays [4];
    addresses = '{CRC_INIT_ADDRESS, CRC_XOROUT_ADDRESS, LA_PERM_LO_ADDRESS, CRC_INIT_ADDRESS};
    values = '{32'h0BAD_F00D, 32'h1357_9BDF, 32'h0246_8ACE, 32'hFEDC_BA98};
    delays = '{1, -1, 3, -2};
    for (int index = 0; index < 4; index++) begin
      write_register(addresses[index], values[index], OKAY, delays[index]);
      check_register(addresses[index], values[index], 32'hFFFF_FFFF);
    end
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    case_name = "setup";
    case_start = 0;
    case_errors = 0;
    cases_failed = 0;
    tracing = 1'b0;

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

    reset_both();

    case_begin("host_reset_access");
    reset_both();
    host_reset_access();
    case_end();

    case_begin("core_reset_idle");
    reset_both();
    core_reset_idle();
    case_end();

    case_begin("irq_idle");
    reset_both();
    irq_idle();
    case_end();

    case_begin("back_to_back_reads");
    reset_both();
    back_to_back_reads();
    case_end();

    case_begin("split_write_beats");
    reset_both();
    split_write_beats();
    case_end();

    if (cases_failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d cases", cases_failed);
    end
    $finish;
  end

  initial begin
    #(200us);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
