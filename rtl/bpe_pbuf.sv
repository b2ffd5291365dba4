// ============================================================================
// bpe_pbuf.sv   Payload buffer and stream windows
// ============================================================================

module bpe_pbuf (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         issue,
    input  logic [63:0]  issue_word,
    input  logic [7:0]   execute_address,

    input  logic [127:0] rf_port2_data,
    input  logic [127:0] t1_e0,
    input  logic [127:0] la_e0,
    input  logic [127:0] t2_e0,
    input  logic [127:0] t2_e1,
    input  logic [127:0] lb_e0,
    input  logic [127:0] t3_e0,
    input  logic [127:0] t3_e1,
    output logic [127:0] pbr,
    output logic [127:0] sir,

    input  logic         crc_stream,
    input  logic [127:0] s_axis_tdata,
    input  logic [15:0]  s_axis_tkeep,
    input  logic         s_axis_tlast,
    input  logic         s_axis_tvalid,
    output logic         s_axis_tready,
    output logic         funnel_beat_valid,
    output logic [127:0] funnel_beat_data,
    output logic [15:0]  funnel_beat_keep,
    output logic         funnel_beat_last,
    input  logic         funnel_beat_ready,

    input  logic         crc_push,
    input  logic [31:0]  crc_result,

    output logic         out_space,
    output logic         out_free,
    output logic         in_available,

    output logic [127:0] m_axis_tdata,
    output logic [15:0]  m_axis_tkeep,
    output logic         m_axis_tlast,
    output logic         m_axis_tvalid,
    input  logic         m_axis_tready,

    input  logic         host_enable,
    input  logic         host_write,
    input  logic [7:0]   host_address,
    input  logic [127:0] host_write_data,
    output logic [127:0] host_read_data
);

    localparam logic [2:0] PBOP_READ       = 3'd1;
    localparam logic [2:0] PBOP_WRITE      = 3'd2;
    localparam logic [2:0] PBOP_IN_WRITE   = 3'd3;
    localparam logic [2:0] PBOP_OUT_READ   = 3'd4;
    localparam logic [2:0] PBOP_OUT_DIRECT = 3'd5;
    localparam logic [2:0] PBOP_IN_REG     = 3'd6;

    logic [2:0]   issue_pbop;

    // Unit clock gates: one for each 32-bit slice of a register group, so
    // that each gate drives few flip-flops and stands beside them
    localparam int SLICES = 4;

    logic         skid_enable;
    logic         program_enable;
    logic         out_enable;
    logic [SLICES-1:0] skid_gclk;
    logic [SLICES-1:0] pbr_gclk;
    logic [SLICES-1:0] sir_gclk;
    logic [SLICES-1:0] direct_gclk;
    logic [SLICES-1:0] out_gclk [4];

    // Execute cycle
    logic         execute_read;
    logic         execute_write;
    logic         execute_in_write;
    logic         execute_out_read;
    logic         execute_out_direct;
    logic         execute_in_reg;
    logic [2:0]   execute_source;
    logic         execute_last;
    logic [127:0] source_data;

    // Cycle after execute
    logic         push_read;
    logic         push_out_read;
    logic         push_out_direct;
    logic         push_last;
    logic [127:0] direct_data;
    logic         host_read_pending;

    // Input skid
    logic [1:0]   skid_valid;
    logic [127:0] skid_data [2];
    logic         skid_ready;
    logic         skid_push;
    logic         skid_pop;
    logic [1:0]   skid_valid_next;

    // Output queue
    logic [3:0]   out_valid;
    logic [127:0] out_data [4];
    logic [3:0]   out_last;
    logic [3:0]   out_full_keep;
    logic [127:0] behind_data [4];
    logic [3:0]   behind_last;
    logic [3:0]   behind_full_keep;
    logic         out_pop;
    logic         beat_push;
    logic [127:0] beat_data;
    logic [2:0]   out_count;
    logic [2:0]   out_kept;
    logic [2:0]   out_claims;
    logic [2:0]   out_used;
    logic [2:0]   beat_slot;

    // ------------------------------------------------------------------------
    // Issue
    // ------------------------------------------------------------------------

    assign issue_pbop = issue_word[13:11];

    always_ff @(posedge clk) begin
        if (rst) begin
            execute_read       <= 1'b0;
            execute_write      <= 1'b0;
            execute_in_write   <= 1'b0;
            execute_out_read   <= 1'b0;
            execute_out_direct <= 1'b0;
            execute_in_reg     <= 1'b0;
            execute_source     <= 3'd0;
            execute_last       <= 1'b0;
        end else begin
            execute_read       <= issue && issue_pbop == PBOP_READ;
            execute_write      <= issue && issue_pbop == PBOP_WRITE;
            execute_in_write   <= issue && issue_pbop == PBOP_IN_WRITE;
            execute_out_read   <= issue && issue_pbop == PBOP_OUT_READ;
            execute_out_direct <= issue && issue_pbop == PBOP_OUT_DIRECT;
            execute_in_reg     <= issue && issue_pbop == PBOP_IN_REG;
            if (issue) begin
                execute_source <= issue_word[8:6];
                execute_last   <= issue_word[2];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Execute
    // ------------------------------------------------------------------------

    always_comb begin
        case (execute_source)
            3'd0:    source_data = t1_e0;
            3'd1:    source_data = la_e0;
            3'd2:    source_data = t2_e0;
            3'd3:    source_data = t2_e1;
            3'd4:    source_data = lb_e0;
            3'd5:    source_data = t3_e0;
            3'd6:    source_data = t3_e1;
            default: source_data = rf_port2_data;
        endcase
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            push_read         <= 1'b0;
            push_out_read     <= 1'b0;
            push_out_direct   <= 1'b0;
            push_last         <= 1'b0;
            host_read_pending <= 1'b0;
        end else begin
            push_read         <= execute_read;
            push_out_read     <= execute_out_read;
            push_out_direct   <= execute_out_direct;
            push_last         <= execute_last;
            host_read_pending <= host_enable && !host_write;
        end
    end

    // ------------------------------------------------------------------------
    // Payload macro
    // ------------------------------------------------------------------------

    // The host reaches the macro only while the engine is halted
    bpe_sram_256x128 u_ram (
        .clk         (clk),
        .scan_en     (scan_en),
        .enable      (execute_read || execute_write || execute_in_write || execute_out_read || host_enable),
        .write       (execute_write || execute_in_write || (host_enable && host_write)),
        .address     (host_enable ? host_address : execute_address),
        .write_data  (host_enable ? host_write_data : (execute_in_write ? skid_data[0] : source_data)),
        .read_data   (host_read_data),
        .read_used   (push_read || push_out_read || host_read_pending),
        .check_reset (rst)
    );

    // ------------------------------------------------------------------------
    // Stream input
    // ------------------------------------------------------------------------

    // Beats bypass the skid into the CRC funnel while CRC_STREAM is set
    assign funnel_beat_valid = s_axis_tvalid && crc_stream;
    assign funnel_beat_data  = s_axis_tdata;
    assign funnel_beat_keep  = s_axis_tkeep;
    assign funnel_beat_last  = s_axis_tlast;
    assign s_axis_tready     = crc_stream ? funnel_beat_ready : skid_ready;

    // A stream-input step claims the oldest unclaimed beat at issue and takes
    // it out of the skid at the end of its execute cycle.
    assign skid_push    = s_axis_tvalid && skid_ready && !crc_stream;
    assign skid_pop     = execute_in_write || execute_in_reg;
    assign in_available = skid_valid[1] || (skid_valid[0] && !skid_pop);

    always_comb begin
        skid_valid_next = skid_valid;
        if (skid_pop) begin
            skid_valid_next = {1'b0, skid_valid[1]};
        end
        if (skid_push) begin
            if (skid_valid_next[0]) begin
                skid_valid_next[1] = 1'b1;
            end else begin
                skid_valid_next[0] = 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            skid_valid <= 2'b00;
            skid_ready <= 1'b0;
        end else begin
            skid_valid <= skid_valid_next;
            skid_ready <= !skid_valid_next[1];
        end
    end

    // Each slice's registers are held in its own block, on its own gate.
    for (genvar slice = 0; slice < SLICES; slice++) begin : g_skid
        logic [31:0] entry0;
        logic [31:0] entry1;

        always_ff @(posedge skid_gclk[slice]) begin
            if (skid_pop) begin
                entry0 <= skid_valid[1] ? entry1 : s_axis_tdata[32*slice +: 32];
            end else if (skid_push && !skid_valid[0]) begin
                entry0 <= s_axis_tdata[32*slice +: 32];
            end
            if (skid_push && (skid_pop ? skid_valid[1] : skid_valid[0])) begin
                entry1 <= s_axis_tdata[32*slice +: 32];
            end
        end

        assign skid_data[0][32*slice +: 32] = entry0;
        assign skid_data[1][32*slice +: 32] = entry1;
    end

    // ------------------------------------------------------------------------
    // Program registers
    // ------------------------------------------------------------------------

    for (genvar slice = 0; slice < SLICES; slice++) begin : g_program
        logic [31:0] pbr_q;
        logic [31:0] sir_q;
        logic [31:0] direct_q;

        always_ff @(posedge pbr_gclk[slice]) begin
            if (rst) begin
                pbr_q <= '0;
            end else if (push_read) begin
                pbr_q <= host_read_data[32*slice +: 32];
            end
        end

        always_ff @(posedge sir_gclk[slice]) begin
            if (rst) begin
                sir_q <= '0;
            end else if (execute_in_reg) begin
                sir_q <= skid_data[0][32*slice +: 32];
            end
        end

        always_ff @(posedge direct_gclk[slice]) begin
            if (rst) begin
                direct_q <= '0;
            end else if (execute_out_direct) begin
                direct_q <= source_data[32*slice +: 32];
            end
        end

        assign pbr[32*slice +: 32]         = pbr_q;
        assign sir[32*slice +: 32]         = sir_q;
        assign direct_data[32*slice +: 32] = direct_q;
    end

    // ------------------------------------------------------------------------
    // Output queue
    // ------------------------------------------------------------------------

    // Entry 0 drives the stream port. Entries enter behind the ones that stay,
    // and a CRC result goes ahead of a step's beat in the same cycle.
    assign out_pop   = out_valid[0] && m_axis_tready;
    assign beat_push = push_out_read || push_out_direct;
    assign beat_data = push_out_read ? host_read_data : direct_data;

    always_comb begin
        out_count = 3'd0;
        for (int slot = 0; slot < 4; slot++) begin
            out_count = out_count + 3'(out_valid[slot]);
        end
    end

    assign out_kept  = out_count - 3'(out_pop);
    assign beat_slot = out_kept + 3'(crc_push);

    // A step that sends a beat leaves one entry free for a CRC result
    assign out_claims = 3'(execute_out_read || execute_out_direct)
                      + 3'(push_out_read || push_out_direct)
                      + 3'(crc_push);
    assign out_used   = out_count + out_claims;
    assign out_space  = out_used <= 3'd2;
    assign out_free   = out_used <= 3'd3;

    // The last slot never shifts, because a pop leaves at most three entries
    always_comb begin
        for (int slot = 0; slot < 3; slot++) begin
            behind_data[slot]      = out_data[slot+1];
            behind_last[slot]      = out_last[slot+1];
            behind_full_keep[slot] = out_full_keep[slot+1];
        end
        behind_data[3]      = out_data[3];
        behind_last[3]      = out_last[3];
        behind_full_keep[3] = out_full_keep[3];
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            out_valid <= 4'b0000;
        end else begin
            for (int slot = 0; slot < 4; slot++) begin
                out_valid[slot] <= 3'(slot) < out_kept
                                || (crc_push && 3'(slot) == out_kept)
                                || (beat_push && 3'(slot) == beat_slot);
            end
        end
    end

    // The entry's last and keep flags share the gate of its lowest slice.
    for (genvar slot = 0; slot < 4; slot++) begin : g_out
        for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
            logic [31:0] data_q;

            always_ff @(posedge out_gclk[slot][slice]) begin
                if (rst) begin
                    data_q <= '0;
                end else if (3'(slot) < out_kept) begin
                    if (out_pop) begin
                        data_q <= behind_data[slot][32*slice +: 32];
                    end
                end else if (crc_push && 3'(slot) == out_kept) begin
                    data_q <= slice == 0 ? crc_result : 32'd0;
                end else if (beat_push && 3'(slot) == beat_slot) begin
                    data_q <= beat_data[32*slice +: 32];
                end
            end

            assign out_data[slot][32*slice +: 32] = data_q;
        end

        logic last_q;
        logic full_keep_q;

        always_ff @(posedge out_gclk[slot][0]) begin
            if (rst) begin
                last_q      <= 1'b0;
                full_keep_q <= 1'b0;
            end else if (3'(slot) < out_kept) begin
                if (out_pop) begin
                    last_q      <= behind_last[slot];
                    full_keep_q <= behind_full_keep[slot];
                end
            end else if (crc_push && 3'(slot) == out_kept) begin
                last_q      <= 1'b1;
                full_keep_q <= 1'b0;
            end else if (beat_push && 3'(slot) == beat_slot) begin
                last_q      <= push_last;
                full_keep_q <= 1'b1;
            end
        end

        assign out_last[slot]      = last_q;
        assign out_full_keep[slot] = full_keep_q;
    end

    assign m_axis_tvalid = out_valid[0];
    assign m_axis_tdata  = out_data[0];
    assign m_axis_tlast  = out_last[0];
    assign m_axis_tkeep  = {{12{out_full_keep[0]}}, 4'hF};

    // ------------------------------------------------------------------------
    // Unit clock gates
    // ------------------------------------------------------------------------

    // Three enables, one for each register group, each ORed with the reset.
    // The port handshake terms stay in them: s_axis_tvalid through skid_push
    // and m_axis_tready through out_pop. Each enable drives one gate for each
    // 32-bit slice of its group's registers, so a gate's clock pin sits at
    // the leaves of the tree rather than above a deep subtree (specification
    // section 6.2).
    assign skid_enable    = skid_push || skid_pop || rst;
    assign program_enable = push_read || execute_in_reg || execute_out_direct || rst;
    assign out_enable     = crc_push || beat_push || out_pop || rst;

    for (genvar slice = 0; slice < SLICES; slice++) begin : g_gate
        bpe_clock_gate u_skid_gate (
            .clk         (clk),
            .enable      (skid_enable),
            .test_enable (scan_en),
            .gated_clk   (skid_gclk[slice])
        );

        bpe_clock_gate u_pbr_gate (
            .clk         (clk),
            .enable      (program_enable),
            .test_enable (scan_en),
            .gated_clk   (pbr_gclk[slice])
        );

        bpe_clock_gate u_sir_gate (
            .clk         (clk),
            .enable      (program_enable),
            .test_enable (scan_en),
            .gated_clk   (sir_gclk[slice])
        );

        bpe_clock_gate u_direct_gate (
            .clk         (clk),
            .enable      (program_enable),
            .test_enable (scan_en),
            .gated_clk   (direct_gclk[slice])
        );

        for (genvar slot = 0; slot < 4; slot++) begin : g_slot
            bpe_clock_gate u_out_gate (
                .clk         (clk),
                .enable      (out_enable),
                .test_enable (scan_en),
                .gated_clk   (out_gclk[slot][slice])
            );
        end
    end

endmodule
