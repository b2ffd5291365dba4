// ============================================================================
// bpe.sv   Halesia-BPE bit-processing engine top
// ============================================================================

// The number of table lanes per layer. A design description selects it by
// defining BPE_LANES, which synthesis reads as well; a sign-off configuration
// cannot set a parameter, and the bench instantiates the top without one.
`ifndef BPE_LANES
`define BPE_LANES 3
`endif

module bpe #(
    parameter int LANES = `BPE_LANES
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         s_axil_aclk,
    input  logic         s_axil_aresetn,

    input  logic [127:0] s_axis_tdata,
    input  logic [15:0]  s_axis_tkeep,
    input  logic         s_axis_tlast,
    input  logic         s_axis_tvalid,
    output logic         s_axis_tready,

    output logic [127:0] m_axis_tdata,
    output logic [15:0]  m_axis_tkeep,
    output logic         m_axis_tlast,
    output logic         m_axis_tvalid,
    input  logic         m_axis_tready,

    input  logic [15:0]  s_axil_awaddr,
    input  logic [2:0]   s_axil_awprot,
    input  logic         s_axil_awvalid,
    output logic         s_axil_awready,
    input  logic [31:0]  s_axil_wdata,
    input  logic [3:0]   s_axil_wstrb,
    input  logic         s_axil_wvalid,
    output logic         s_axil_wready,
    output logic [1:0]   s_axil_bresp,
    output logic         s_axil_bvalid,
    input  logic         s_axil_bready,
    input  logic [15:0]  s_axil_araddr,
    input  logic [2:0]   s_axil_arprot,
    input  logic         s_axil_arvalid,
    output logic         s_axil_arready,
    output logic [31:0]  s_axil_rdata,
    output logic [1:0]   s_axil_rresp,
    output logic         s_axil_rvalid,
    input  logic         s_axil_rready,

    output logic         irq,

    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic core_reset;
    logic host_reset;

    bpe_reset_sync u_reset_sync_core (
        .clk        (clk),
        .reset_n_in (rst_n),
        .reset_out  (core_reset)
    );

    bpe_reset_sync u_reset_sync_host (
        .clk        (s_axil_aclk),
        .reset_n_in (s_axil_aresetn),
        .reset_out  (host_reset)
    );

    // Scan chains are stitched into the placed netlist, so the ports are
    // only tied here.
    assign scan_out = '0;

    // ------------------------------------------------------------------------
    // Interconnect
    // ------------------------------------------------------------------------

    logic         request_valid;
    logic         request_write;
    logic [15:0]  request_address;
    logic [31:0]  request_write_data;
    logic         request_strobe_ok;
    logic         response_valid;
    logic         response_error;
    logic [31:0]  response_read_data;
    logic         core_busy;
    logic         core_done_irq;

    logic         start;
    logic         halt_request;
    logic [6:0]   start_pc;
    logic [27:0]  loop_start_flat;
    logic [63:0]  loop_count_flat;
    logic         running;
    logic         done_pulse;
    logic [6:0]   pc;
    logic         issue;
    logic [63:0]  issue_word;

    logic [511:0] t1_configs;
    logic [511:0] la_configs;
    logic [511:0] t2_configs;
    logic [511:0] lb_configs;
    logic [511:0] t3_configs;
    logic [7:0]   la_poly;
    logic         la_poly_write;
    logic [63:0]  la_perm;

    logic         crc_stream;
    logic         crc_clear;
    logic         crc_reflected;
    logic [1:0]   crc_width;
    logic [31:0]  crc_init;
    logic [31:0]  crc_xorout;
    logic         crc_push;
    logic [31:0]  crc_result;

    logic         host_write;
    logic [31:0]  host_word_data;
    logic [63:0]  host_program_data;
    logic [127:0] host_entry_data;
    logic         host_program_enable;
    logic [6:0]   host_program_address;
    logic [63:0]  host_program_read_data;
    logic         host_payload_enable;
    logic [7:0]   host_payload_address;
    logic [127:0] host_payload_read_data;
    logic         host_rf_enable;
    logic [2:0]   host_rf_address;
    logic [127:0] host_rf_read_data;
    logic         host_t1_enable;
    logic         host_t2_enable;
    logic         host_t3_enable;
    logic [1:0]   host_table_lane;
    logic [7:0]   host_table_address;
    logic [31:0]  host_t1_read_data;
    logic [31:0]  host_t2_read_data;
    logic [31:0]  host_t3_read_data;
    logic         host_agu_write;
    logic [1:0]   host_agu;
    logic [1:0]   host_agu_field;
    logic [127:0] agu_registers_flat;
    logic [7:0]   execute_address;

    logic         in_available;
    logic         out_space;
    logic         out_free;
    logic [127:0] pbr;
    logic [127:0] sir;

    logic         funnel_beat_valid;
    logic [127:0] funnel_beat_data;
    logic [15:0]  funnel_beat_keep;
    logic         funnel_beat_last;
    logic         funnel_beat_ready;
    logic [LANES*8-1:0] group_bytes;
    logic [2:0]   group_count;
    logic         group_last;
    logic         group_take;

    logic         t1_rf_want;
    logic [2:0]   t1_rf_address;
    logic         la_rf_want;
    logic [2:0]   la_rf_address;
    logic         t2_rf_want;
    logic [2:0]   t2_rf_address;
    logic         lb_rf_want;
    logic [2:0]   lb_rf_address;
    logic         t3_rf_want;
    logic [2:0]   t3_rf_address;
    logic [127:0] rf_port0_data;
    logic [127:0] rf_port1_data;
    logic [127:0] rf_port2_data;

    logic [127:0] t1_e0;
    logic [127:0] t1_e1;
    logic [127:0] t1_e2;
    logic [127:0] la_e0;
    logic [127:0] la_e1;
    logic [127:0] la_e2;
    logic [127:0] t2_e0;
    logic [127:0] t2_e1;
    logic [127:0] t2_e2;
    logic [127:0] lb_e0;
    logic [127:0] lb_e1;
    logic [127:0] lb_e2;
    logic [127:0] t3_e0;
    logic [127:0] t3_e1;
    logic [127:0] t3_e2;

    // T2 and T3 have no CRC path
    logic         t2_group_take;
    logic         t2_crc_push;
    logic [31:0]  t2_crc_result;
    logic         t3_group_take;
    logic         t3_crc_push;
    logic [31:0]  t3_crc_result;

    // ------------------------------------------------------------------------
    // Host port and registers
    // ------------------------------------------------------------------------

    bpe_axil u_axil (
        .aclk               (s_axil_aclk),
        .arst               (host_reset),
        .scan_en            (scan_en),
        .s_axil_awaddr      (s_axil_awaddr),
        .s_axil_awprot      (s_axil_awprot),
        .s_axil_awvalid     (s_axil_awvalid),
        .s_axil_awready     (s_axil_awready),
        .s_axil_wdata       (s_axil_wdata),
        .s_axil_wstrb       (s_axil_wstrb),
        .s_axil_wvalid      (s_axil_wvalid),
        .s_axil_wready      (s_axil_wready),
        .s_axil_bresp       (s_axil_bresp),
        .s_axil_bvalid      (s_axil_bvalid),
        .s_axil_bready      (s_axil_bready),
        .s_axil_araddr      (s_axil_araddr),
        .s_axil_arprot      (s_axil_arprot),
        .s_axil_arvalid     (s_axil_arvalid),
        .s_axil_arready     (s_axil_arready),
        .s_axil_rdata       (s_axil_rdata),
        .s_axil_rresp       (s_axil_rresp),
        .s_axil_rvalid      (s_axil_rvalid),
        .s_axil_rready      (s_axil_rready),
        .request_valid      (request_valid),
        .request_write      (request_write),
        .request_address    (request_address),
        .request_write_data (request_write_data),
        .request_strobe_ok  (request_strobe_ok),
        .response_valid     (response_valid),
        .response_error     (response_error),
        .response_read_data (response_read_data),
        .core_reset         (core_reset),
        .core_busy          (core_busy),
        .core_done_irq      (core_done_irq),
        .irq                (irq)
    );

    bpe_regs #(
        .LANES (LANES)
    ) u_regs (
        .clk                    (clk),
        .rst                    (core_reset),
        .scan_en                (scan_en),
        .request_valid          (request_valid),
        .request_write          (request_write),
        .request_address        (request_address),
        .request_write_data     (request_write_data),
        .request_strobe_ok      (request_strobe_ok),
        .response_valid         (response_valid),
        .response_error         (response_error),
        .response_read_data     (response_read_data),
        .core_busy              (core_busy),
        .core_done_irq          (core_done_irq),
        .start                  (start),
        .halt_request           (halt_request),
        .start_pc               (start_pc),
        .loop_start_flat        (loop_start_flat),
        .loop_count_flat        (loop_count_flat),
        .running                (running),
        .done_pulse             (done_pulse),
        .pc                     (pc),
        .t1_configs             (t1_configs),
        .la_configs             (la_configs),
        .t2_configs             (t2_configs),
        .lb_configs             (lb_configs),
        .t3_configs             (t3_configs),
        .la_poly                (la_poly),
        .la_poly_write          (la_poly_write),
        .la_perm                (la_perm),
        .crc_stream             (crc_stream),
        .crc_clear              (crc_clear),
        .crc_reflected          (crc_reflected),
        .crc_width              (crc_width),
        .crc_init               (crc_init),
        .crc_xorout             (crc_xorout),
        .crc_push               (crc_push),
        .crc_result             (crc_result),
        .host_write             (host_write),
        .host_word_data         (host_word_data),
        .host_program_data      (host_program_data),
        .host_entry_data        (host_entry_data),
        .host_program_enable    (host_program_enable),
        .host_program_address   (host_program_address),
        .host_program_read_data (host_program_read_data),
        .host_payload_enable    (host_payload_enable),
        .host_payload_address   (host_payload_address),
        .host_payload_read_data (host_payload_read_data),
        .host_rf_enable         (host_rf_enable),
        .host_rf_address        (host_rf_address),
        .host_rf_read_data      (host_rf_read_data),
        .host_t1_enable         (host_t1_enable),
        .host_t2_enable         (host_t2_enable),
        .host_t3_enable         (host_t3_enable),
        .host_table_lane        (host_table_lane),
        .host_table_address     (host_table_address),
        .host_t1_read_data      (host_t1_read_data),
        .host_t2_read_data      (host_t2_read_data),
        .host_t3_read_data      (host_t3_read_data),
        .host_agu_write         (host_agu_write),
        .host_agu               (host_agu),
        .host_agu_field         (host_agu_field),
        .agu_registers_flat     (agu_registers_flat)
    );

    // ------------------------------------------------------------------------
    // Sequencer, address generators, register file, payload buffer
    // ------------------------------------------------------------------------

    bpe_seq u_seq (
        .clk             (clk),
        .rst             (core_reset),
        .scan_en         (scan_en),
        .start           (start),
        .halt_request    (halt_request),
        .start_pc        (start_pc),
        .loop_start_flat (loop_start_flat),
        .loop_count_flat (loop_count_flat),
        .in_available    (in_available),
        .out_space       (out_space),
        .issue           (issue),
        .issue_word      (issue_word),
        .running         (running),
        .done_pulse      (done_pulse),
        .pc              (pc),
        .host_enable     (host_program_enable),
        .host_write      (host_write),
        .host_address    (host_program_address),
        .host_write_data (host_program_data),
        .host_read_data  (host_program_read_data)
    );

    bpe_agu u_agu (
        .clk                (clk),
        .rst                (core_reset),
        .scan_en            (scan_en),
        .issue              (issue),
        .issue_word         (issue_word),
        .host_write         (host_agu_write),
        .host_agu           (host_agu),
        .host_field         (host_agu_field),
        .host_write_data    (host_word_data[7:0]),
        .agu_registers_flat (agu_registers_flat),
        .execute_address    (execute_address)
    );

    bpe_rf u_rf (
        .clk             (clk),
        .rst             (core_reset),
        .scan_en         (scan_en),
        .issue           (issue),
        .issue_word      (issue_word),
        .t1_want         (t1_rf_want),
        .t1_address      (t1_rf_address),
        .la_want         (la_rf_want),
        .la_address      (la_rf_address),
        .t2_want         (t2_rf_want),
        .t2_address      (t2_rf_address),
        .lb_want         (lb_rf_want),
        .lb_address      (lb_rf_address),
        .t3_want         (t3_rf_want),
        .t3_address      (t3_rf_address),
        .port0_data      (rf_port0_data),
        .port1_data      (rf_port1_data),
        .port2_data      (rf_port2_data),
        .t1_e0           (t1_e0),
        .la_e0           (la_e0),
        .t2_e0           (t2_e0),
        .t2_e1           (t2_e1),
        .lb_e0           (lb_e0),
        .t3_e0           (t3_e0),
        .t3_e1           (t3_e1),
        .pbr             (pbr),
        .host_enable     (host_rf_enable),
        .host_write      (host_write),
        .host_address    (host_rf_address),
        .host_write_data (host_entry_data),
        .host_read_data  (host_rf_read_data)
    );

    bpe_pbuf u_pbuf (
        .clk               (clk),
        .rst               (core_reset),
        .scan_en           (scan_en),
        .issue             (issue),
        .issue_word        (issue_word),
        .execute_address   (execute_address),
        .rf_port2_data     (rf_port2_data),
        .t1_e0             (t1_e0),
        .la_e0             (la_e0),
        .t2_e0             (t2_e0),
        .t2_e1             (t2_e1),
        .lb_e0             (lb_e0),
        .t3_e0             (t3_e0),
        .t3_e1             (t3_e1),
        .pbr               (pbr),
        .sir               (sir),
        .crc_stream        (crc_stream),
        .s_axis_tdata      (s_axis_tdata),
        .s_axis_tkeep      (s_axis_tkeep),
        .s_axis_tlast      (s_axis_tlast),
        .s_axis_tvalid     (s_axis_tvalid),
        .s_axis_tready     (s_axis_tready),
        .funnel_beat_valid (funnel_beat_valid),
        .funnel_beat_data  (funnel_beat_data),
        .funnel_beat_keep  (funnel_beat_keep),
        .funnel_beat_last  (funnel_beat_last),
        .funnel_beat_ready (funnel_beat_ready),
        .crc_push          (crc_push),
        .crc_result        (crc_result),
        .out_space         (out_space),
        .out_free          (out_free),
        .in_available      (in_available),
        .m_axis_tdata      (m_axis_tdata),
        .m_axis_tkeep      (m_axis_tkeep),
        .m_axis_tlast      (m_axis_tlast),
        .m_axis_tvalid     (m_axis_tvalid),
        .m_axis_tready     (m_axis_tready),
        .host_enable       (host_payload_enable),
        .host_write        (host_write),
        .host_address      (host_payload_address),
        .host_write_data   (host_entry_data),
        .host_read_data    (host_payload_read_data)
    );

    // ------------------------------------------------------------------------
    // CRC funnel
    // ------------------------------------------------------------------------

    bpe_crc_funnel #(
        .LANES (LANES)
    ) u_funnel (
        .clk         (clk),
        .rst         (core_reset),
        .scan_en     (scan_en),
        .clear       (crc_clear),
        .beat_valid  (funnel_beat_valid),
        .beat_data   (funnel_beat_data),
        .beat_keep   (funnel_beat_keep),
        .beat_last   (funnel_beat_last),
        .beat_ready  (funnel_beat_ready),
        .group_bytes (group_bytes),
        .group_count (group_count),
        .group_last  (group_last),
        .group_take  (group_take)
    );

    // ------------------------------------------------------------------------
    // Layers T1, LA, T2, LB, T3
    // ------------------------------------------------------------------------

    bpe_table_layer #(
        .LANES (LANES),
        .LAYER (0)
    ) u_t1 (
        .clk             (clk),
        .rst             (core_reset),
        .scan_en         (scan_en),
        .configs         (t1_configs),
        .issue           (issue),
        .issue_word      (issue_word),
        .pred_e0         ('0),
        .pred_e1         ('0),
        .pred_e2         ('0),
        .succ_e0         (la_e0),
        .rf_data         (rf_port0_data),
        .pbr             (pbr),
        .sir             (sir),
        .rf_want         (t1_rf_want),
        .rf_address      (t1_rf_address),
        .e0              (t1_e0),
        .e1              (t1_e1),
        .e2              (t1_e2),
        .host_enable     (host_t1_enable),
        .host_write      (host_write),
        .host_lane       (host_table_lane),
        .host_address    (host_table_address),
        .host_write_data (host_word_data),
        .host_read_data  (host_t1_read_data),
        .crc_reflected   (crc_reflected),
        .crc_width       (crc_width),
        .crc_init        (crc_init),
        .crc_xorout      (crc_xorout),
        .crc_clear       (crc_clear),
        .group_bytes     (group_bytes),
        .group_count     (group_count),
        .group_last      (group_last),
        .group_take      (group_take),
        .out_free        (out_free),
        .crc_push        (crc_push),
        .crc_result      (crc_result)
    );

    bpe_logic_a u_la (
        .clk        (clk),
        .rst        (core_reset),
        .scan_en    (scan_en),
        .configs    (la_configs),
        .issue      (issue),
        .issue_word (issue_word),
        .pred_e0    (t1_e0),
        .pred_e1    (t1_e1),
        .pred_e2    (t1_e2),
        .succ_e0    (t2_e0),
        .rf_data    (rf_port0_data),
        .pbr        (pbr),
        .sir        (sir),
        .rf_want    (la_rf_want),
        .rf_address (la_rf_address),
        .e0         (la_e0),
        .e1         (la_e1),
        .e2         (la_e2),
        .poly       (la_poly),
        .poly_write (la_poly_write),
        .perm       (la_perm)
    );

    bpe_table_layer #(
        .LANES (LANES),
        .LAYER (1)
    ) u_t2 (
        .clk             (clk),
        .rst             (core_reset),
        .scan_en         (scan_en),
        .configs         (t2_configs),
        .issue           (issue),
        .issue_word      (issue_word),
        .pred_e0         (la_e0),
        .pred_e1         (la_e1),
        .pred_e2         (la_e2),
        .succ_e0         (lb_e0),
        .rf_data         (rf_port1_data),
        .pbr             (pbr),
        .sir             (sir),
        .rf_want         (t2_rf_want),
        .rf_address      (t2_rf_address),
        .e0              (t2_e0),
        .e1              (t2_e1),
        .e2              (t2_e2),
        .host_enable     (host_t2_enable),
        .host_write      (host_write),
        .host_lane       (host_table_lane),
        .host_address    (host_table_address),
        .host_write_data (host_word_data),
        .host_read_data  (host_t2_read_data),
        .crc_reflected   (1'b0),
        .crc_width       (2'd0),
        .crc_init        (32'd0),
        .crc_xorout      (32'd0),
        .crc_clear       (1'b0),
        .group_bytes     ('0),
        .group_count     (3'd0),
        .group_last      (1'b0),
        .group_take      (t2_group_take),
        .out_free        (1'b0),
        .crc_push        (t2_crc_push),
        .crc_result      (t2_crc_result)
    );

    bpe_logic_b u_lb (
        .clk        (clk),
        .rst        (core_reset),
        .scan_en    (scan_en),
        .configs    (lb_configs),
        .issue      (issue),
        .issue_word (issue_word),
        .pred_e0    (t2_e0),
        .pred_e1    (t2_e1),
        .pred_e2    (t2_e2),
        .succ_e0    (t3_e0),
        .rf_data    (rf_port1_data),
        .pbr        (pbr),
        .sir        (sir),
        .rf_want    (lb_rf_want),
        .rf_address (lb_rf_address),
        .e0         (lb_e0),
        .e1         (lb_e1),
        .e2         (lb_e2)
    );

    bpe_table_layer #(
        .LANES (LANES),
        .LAYER (2)
    ) u_t3 (
        .clk             (clk),
        .rst             (core_reset),
        .scan_en         (scan_en),
        .configs         (t3_configs),
        .issue           (issue),
        .issue_word      (issue_word),
        .pred_e0         (lb_e0),
        .pred_e1         (lb_e1),
        .pred_e2         (lb_e2),
        .succ_e0         ('0),
        .rf_data         (rf_port2_data),
        .pbr             (pbr),
        .sir             (sir),
        .rf_want         (t3_rf_want),
        .rf_address      (t3_rf_address),
        .e0              (t3_e0),
        .e1              (t3_e1),
        .e2              (t3_e2),
        .host_enable     (host_t3_enable),
        .host_write      (host_write),
        .host_lane       (host_table_lane),
        .host_address    (host_table_address),
        .host_write_data (host_word_data),
        .host_read_data  (host_t3_read_data),
        .crc_reflected   (1'b0),
        .crc_width       (2'd0),
        .crc_init        (32'd0),
        .crc_xorout      (32'd0),
        .crc_clear       (1'b0),
        .group_bytes     ('0),
        .group_count     (3'd0),
        .group_last      (1'b0),
        .group_take      (t3_group_take),
        .out_free        (1'b0),
        .crc_push        (t3_crc_push),
        .crc_result      (t3_crc_result)
    );

endmodule
