// ============================================================================
// bpe_axil.sv   AXI4-Lite slave in the host clock domain
// ============================================================================

module bpe_axil (
    input  logic        aclk,
    input  logic        arst,
    input  logic        scan_en,

    input  logic [15:0] s_axil_awaddr,
    input  logic [2:0]  s_axil_awprot,
    input  logic        s_axil_awvalid,
    output logic        s_axil_awready,
    input  logic [31:0] s_axil_wdata,
    input  logic [3:0]  s_axil_wstrb,
    input  logic        s_axil_wvalid,
    output logic        s_axil_wready,
    output logic [1:0]  s_axil_bresp,
    output logic        s_axil_bvalid,
    input  logic        s_axil_bready,
    input  logic [15:0] s_axil_araddr,
    input  logic [2:0]  s_axil_arprot,
    input  logic        s_axil_arvalid,
    output logic        s_axil_arready,
    output logic [31:0] s_axil_rdata,
    output logic [1:0]  s_axil_rresp,
    output logic        s_axil_rvalid,
    input  logic        s_axil_rready,

    output logic        request_valid,
    output logic        request_write,
    output logic [15:0] request_address,
    output logic [31:0] request_write_data,
    output logic        request_strobe_ok,
    input  logic        response_valid,
    input  logic        response_error,
    input  logic [31:0] response_read_data,

    input  logic        core_reset,
    input  logic        core_busy,
    input  logic        core_done_irq,
    output logic        irq
);

    localparam logic [1:0] RESP_OKAY   = 2'b00;
    localparam logic [1:0] RESP_SLVERR = 2'b10;

    logic        read_held;
    logic [15:0] read_address;
    logic        write_address_held;
    logic [15:0] write_address;
    logic        write_data_held;
    logic [31:0] write_data;
    logic        write_strobe_ok;
    logic        request_wait;

    logic        read_taken;
    logic        write_address_taken;
    logic        write_data_taken;
    logic        launch_read;
    logic        launch_write;
    logic        response_edge;
    logic        response_ok;
    logic        gate_enable;
    logic        gclk;

    logic        read_held_next;
    logic        write_address_held_next;
    logic        write_data_held_next;
    logic        request_valid_next;
    logic        request_wait_next;
    logic        rvalid_next;
    logic        bvalid_next;
    logic        write_open_next;
    logic        idle_next;
    logic        blocked;

    // ------------------------------------------------------------------------
    // Channel handshakes and request launch
    // ------------------------------------------------------------------------

    assign read_taken          = s_axil_arvalid && s_axil_arready;
    assign write_address_taken = s_axil_awvalid && s_axil_awready;
    assign write_data_taken    = s_axil_wvalid && s_axil_wready;

    // One request at a time, and a held read goes before a held write
    assign launch_read   = !request_valid && !request_wait && read_held;
    assign launch_write  = !request_valid && !request_wait && !read_held
                        && write_address_held && write_data_held;
    assign response_edge = request_wait;
    assign response_ok   = response_valid && !response_error;

    always_comb begin
        read_held_next          = (read_held && !launch_read) || read_taken;
        write_address_held_next = (write_address_held && !launch_write) || write_address_taken;
        write_data_held_next    = (write_data_held && !launch_write) || write_data_taken;
        request_valid_next      = launch_read || launch_write;
        request_wait_next       = request_valid;
        rvalid_next             = (s_axil_rvalid && !s_axil_rready) || (response_edge && !request_write);
        bvalid_next             = (s_axil_bvalid && !s_axil_bready) || (response_edge && request_write);
        write_open_next         = write_address_held_next || write_data_held_next;
        idle_next               = !read_held_next && !write_open_next
                               && !request_valid_next && !request_wait_next
                               && !rvalid_next && !bvalid_next;
    end

    assign blocked = arst || core_reset;

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    // Only the address, data and response registers are gated. The readies,
    // the held flags, the valids and irq change with no transfer in progress
    // (at the end of either reset, or when a program ends), so they stay on
    // the root clock.
    assign gate_enable = read_taken || write_address_taken || write_data_taken
                      || launch_read || launch_write || response_edge || arst;

    bpe_clock_gate u_gate (
        .clk         (aclk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (gclk)
    );

    // ------------------------------------------------------------------------
    // Held beats
    // ------------------------------------------------------------------------

    always_ff @(posedge aclk) begin
        if (arst) begin
            read_held          <= 1'b0;
            write_address_held <= 1'b0;
            write_data_held    <= 1'b0;
        end else begin
            read_held          <= read_held_next;
            write_address_held <= write_address_held_next;
            write_data_held    <= write_data_held_next;
        end
    end

    always_ff @(posedge gclk) begin
        if (arst) begin
            read_address    <= '0;
            write_address   <= '0;
            write_data      <= '0;
            write_strobe_ok <= 1'b0;
        end else begin
            if (read_taken) begin
                read_address <= s_axil_araddr;
            end
            if (write_address_taken) begin
                write_address <= s_axil_awaddr;
            end
            if (write_data_taken) begin
                write_data      <= s_axil_wdata;
                write_strobe_ok <= s_axil_wstrb == 4'hF;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Request to the core
    // ------------------------------------------------------------------------

    always_ff @(posedge aclk) begin
        if (arst) begin
            request_valid <= 1'b0;
            request_wait  <= 1'b0;
        end else begin
            request_valid <= request_valid_next;
            request_wait  <= request_wait_next;
        end
    end

    always_ff @(posedge gclk) begin
        if (arst) begin
            request_write      <= 1'b0;
            request_address    <= '0;
            request_write_data <= '0;
            request_strobe_ok  <= 1'b0;
        end else if (launch_read) begin
            request_write      <= 1'b0;
            request_address    <= read_address;
            request_write_data <= '0;
            request_strobe_ok  <= 1'b1;
        end else if (launch_write) begin
            request_write      <= 1'b1;
            request_address    <= write_address;
            request_write_data <= write_data;
            request_strobe_ok  <= write_strobe_ok;
        end
    end

    // ------------------------------------------------------------------------
    // Responses
    // ------------------------------------------------------------------------

    // The core answers at exactly this edge. A missing valid bit means that
    // the core was reset while the request was in flight.
    always_ff @(posedge aclk) begin
        if (arst) begin
            s_axil_rvalid <= 1'b0;
            s_axil_bvalid <= 1'b0;
        end else begin
            s_axil_rvalid <= rvalid_next;
            s_axil_bvalid <= bvalid_next;
        end
    end

    always_ff @(posedge gclk) begin
        if (arst) begin
            s_axil_rresp <= RESP_OKAY;
            s_axil_rdata <= '0;
            s_axil_bresp <= RESP_OKAY;
        end else begin
            if (response_edge && !request_write) begin
                s_axil_rresp <= response_ok ? RESP_OKAY : RESP_SLVERR;
                s_axil_rdata <= response_ok ? response_read_data : 32'd0;
            end
            if (response_edge && request_write) begin
                s_axil_bresp <= response_ok ? RESP_OKAY : RESP_SLVERR;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Readies
    // ------------------------------------------------------------------------

    // A write that has one beat taken keeps its other channel open, even
    // while a read taken at the same edge is served.
    always_ff @(posedge aclk) begin
        if (blocked) begin
            s_axil_arready <= 1'b0;
            s_axil_awready <= 1'b0;
            s_axil_wready  <= 1'b0;
        end else begin
            s_axil_arready <= idle_next && !core_busy;
            s_axil_awready <= !write_address_held_next && (write_open_next || (idle_next && !core_busy));
            s_axil_wready  <= !write_data_held_next && (write_open_next || (idle_next && !core_busy));
        end
    end

    // ------------------------------------------------------------------------
    // Interrupt
    // ------------------------------------------------------------------------

    always_ff @(posedge aclk) begin
        irq <= core_done_irq && !core_reset;
    end

    // ------------------------------------------------------------------------
    // Gate check
    // ------------------------------------------------------------------------

    // The gated registers' next values repeat the load conditions above, so
    // that an enable missing one of them is caught in the first cycle in
    // which a closed gate drops a load. The check starts once a reset has
    // been seen, because the state before the first reset is arbitrary.
    logic [150:0] gated_now;
    logic [150:0] gated_next;
    logic [15:0]  read_address_load;
    logic [15:0]  write_address_load;
    logic [31:0]  write_data_load;
    logic         write_strobe_ok_load;
    logic         request_write_load;
    logic [15:0]  request_address_load;
    logic [31:0]  request_write_data_load;
    logic         request_strobe_ok_load;
    logic [1:0]   rresp_load;
    logic [31:0]  rdata_load;
    logic [1:0]   bresp_load;
    logic         checks_armed = 1'b0;

    assign gated_now = {read_address, write_address, write_data, write_strobe_ok,
                        request_write, request_address, request_write_data, request_strobe_ok,
                        s_axil_rresp, s_axil_rdata, s_axil_bresp};

    always_comb begin
        read_address_load       = read_taken ? s_axil_araddr : read_address;
        write_address_load      = write_address_taken ? s_axil_awaddr : write_address;
        write_data_load         = write_data_taken ? s_axil_wdata : write_data;
        write_strobe_ok_load    = write_data_taken ? (s_axil_wstrb == 4'hF) : write_strobe_ok;

        request_write_load      = request_write;
        request_address_load    = request_address;
        request_write_data_load = request_write_data;
        request_strobe_ok_load  = request_strobe_ok;
        if (launch_read) begin
            request_write_load      = 1'b0;
            request_address_load    = read_address;
            request_write_data_load = '0;
            request_strobe_ok_load  = 1'b1;
        end else if (launch_write) begin
            request_write_load      = 1'b1;
            request_address_load    = write_address;
            request_write_data_load = write_data;
            request_strobe_ok_load  = write_strobe_ok;
        end

        rresp_load = s_axil_rresp;
        rdata_load = s_axil_rdata;
        bresp_load = s_axil_bresp;
        if (response_edge && !request_write) begin
            rresp_load = response_ok ? RESP_OKAY : RESP_SLVERR;
            rdata_load = response_ok ? response_read_data : 32'd0;
        end
        if (response_edge && request_write) begin
            bresp_load = response_ok ? RESP_OKAY : RESP_SLVERR;
        end

        if (arst) begin
            gated_next = {16'd0, 16'd0, 32'd0, 1'b0, 1'b0, 16'd0, 32'd0, 1'b0, RESP_OKAY, 32'd0, RESP_OKAY};
        end else begin
            gated_next = {read_address_load, write_address_load, write_data_load, write_strobe_ok_load,
                          request_write_load, request_address_load, request_write_data_load,
                          request_strobe_ok_load, rresp_load, rdata_load, bresp_load};
        end
    end

    always_ff @(posedge aclk) begin
        if (arst) begin
            checks_armed <= 1'b1;
        end
    end

    always_ff @(posedge aclk) begin
        if (checks_armed && !gate_enable) begin
            assert (gated_next == gated_now)
                else $error("%m: a gated register loads while its clock gate is closed");
        end
    end

endmodule
