// ============================================================================
// xstate_tb.sv   Control outputs known after every reset sequence
// ============================================================================

`timescale 1ns/1ps

module xstate_tb;

  localparam real CLK_PERIOD_NS   = 0.8889;
  localparam int  CORE_RESET_MIN  = 4;
  localparam int  HOST_RESET_MIN  = 4;
  localparam int  SETTLE_CYCLES   = 64;
  localparam int  HOST_TIMEOUT    = 64;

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

  // Every second clk edge is an s_axil_aclk edge, as at the block's pins.
  initial begin
    clk = 1'b0;
    s_axil_aclk = 1'b0;
    forever begin
      #(CLK_PERIOD_NS / 2);
      clk = 1'b1;
      s_axil_aclk = ~s_axil_aclk;
      #(CLK_PERIOD_NS / 2);
      clk = 1'b0;
    end
  end

  // ==========================================================================
  // Unknown control outputs
  // ==========================================================================

  localparam int OUTPUTS = 11;
  string names [OUTPUTS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "s_axil_awready", "s_axil_wready",
                              "s_axil_arready", "s_axil_bvalid", "s_axil_rvalid", "irq", "s_axil_bresp", "s_axil_rresp"};
  int    unknown [OUTPUTS];
  int    first_unknown [OUTPUTS];
  int    samples;
  int    transfers;
  bit    checking;
  string phase;
  int    cycle;

  task automatic note_unknown(input int index, input logic [1:0] value);
    if ($isunknown(value)) begin
      if (unknown[index] == 0) begin
        $display("XSTATE %s unknown first at cycle %0d (%s)", names[index], cycle, phase);
      end
      unknown[index]++;
    end
  endtask

  // Outputs are sampled at the falling edge, away from the registers' edge.
  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      samples++;
      note_unknown(0, {1'b0, s_axis_tready});
      note_unknown(1, {1'b0, m_axis_tvalid});
      note_unknown(2, {1'b0, m_axis_tlast});
      note_unknown(3, {1'b0, s_axil_awready});
      note_unknown(4, {1'b0, s_axil_wready});
      note_unknown(5, {1'b0, s_axil_arready});
      note_unknown(6, {1'b0, s_axil_bvalid});
      note_unknown(7, {1'b0, s_axil_rvalid});
      note_unknown(8, {1'b0, irq});
      if (s_axil_bvalid === 1'b1) begin
        note_unknown(9, s_axil_bresp);
      end
      if (s_axil_rvalid === 1'b1) begin
        note_unknown(10, s_axil_rresp);
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic clk_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic host_cycles(input int count);
    repeat (count) @(negedge s_axil_aclk);
  endtask

  task automatic host_write(input logic [15:0] address, input logic [31:0] data);
    int waited;
    @(negedge s_axil_aclk);
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    waited = 0;
    while ((s_axil_awvalid || s_axil_wvalid) && waited < HOST_TIMEOUT) begin
      @(posedge s_axil_aclk);
      if (s_axil_awready === 1'b1) s_axil_awvalid <= 1'b0;
      if (s_axil_wready === 1'b1) s_axil_wvalid <= 1'b0;
      @(negedge s_axil_aclk);
      waited++;
    end
    while (s_axil_bvalid !== 1'b1 && waited < HOST_TIMEOUT) begin
      host_cycles(1);
      waited++;
    end
    if (waited >= HOST_TIMEOUT) begin
      $display("XSTATE write to %h not answered in %0d cycles (%s)", address, HOST_TIMEOUT, phase);
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
    end else begin
      transfers++;
    end
    host_cycles(2);
  endtask

  task automatic host_read(input logic [15:0] address);
    int waited;
    @(negedge s_axil_aclk);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    waited = 0;
    while (s_axil_arvalid && waited < HOST_TIMEOUT) begin
      @(posedge s_axil_aclk);
      if (s_axil_arready === 1'b1) s_axil_arvalid <= 1'b0;
      @(negedge s_axil_aclk);
      waited++;
    end
    while (s_axil_rvalid !== 1'b1 && waited < HOST_TIMEOUT) begin
      host_cycles(1);
      waited++;
    end
    if (waited >= HOST_TIMEOUT) begin
      $display("XSTATE read of %h not answered in %0d cycles (%s)", address, HOST_TIMEOUT, phase);
      s_axil_arvalid = 1'b0;
    end else begin
      transfers++;
    end
    host_cycles(2);
  endtask

  // A write of the CRC seed and a read of the ID register after each reset
  task automatic traffic();
    clk_cycles(SETTLE_CYCLES);
    host_write(16'h0024, 32'hFFFF_FFFF);
    host_read(16'h0000);
    host_read(16'h0008);
    clk_cycles(SETTLE_CYCLES);
  endtask

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown[index] = 0;
    end
    samples = 0;
    transfers = 0;
    checking = 1'b0;
    cycle = 0;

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

    // Both resets from the unknown start, at their minimum lengths. The
    // outputs are judged once the synchronizers have passed the reset.
    phase = "both resets from the unknown state";
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    host_cycles(3);
    checking = 1'b1;
    host_cycles(HOST_RESET_MIN - 3);
    @(negedge clk);
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    traffic();

    phase = "core reset alone";
    @(negedge clk);
    rst_n = 1'b0;
    clk_cycles(CORE_RESET_MIN);
    rst_n = 1'b1;
    traffic();

    phase = "host reset alone";
    @(negedge s_axil_aclk);
    s_axil_aresetn = 1'b0;
    host_cycles(HOST_RESET_MIN);
    s_axil_aresetn = 1'b1;
    traffic();

    phase = "both resets together";
    @(negedge s_axil_aclk);
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    host_cycles(HOST_RESET_MIN);
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    traffic();

    for (int index = 0; index < OUTPUTS; index++) begin
      $display("XSTATE output %s unknown in %0d of %0d samples", names[index], unknown[index], samples);
    end
    $display("XSTATE transfers %0d of 12 answered", transfers);
    $finish;
  end

endmodule
