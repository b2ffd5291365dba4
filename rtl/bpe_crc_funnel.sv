// ============================================================================
// bpe_crc_funnel.sv   Two-beat byte funnel in front of T1
// ============================================================================

module bpe_crc_funnel #(
    parameter int LANES = 4
) (
    input  logic               clk,
    input  logic               rst,
    input  logic               scan_en,
    input  logic               clear,
    input  logic               beat_valid,
    input  logic [127:0]       beat_data,
    input  logic [15:0]        beat_keep,
    input  logic               beat_last,
    output logic               beat_ready,
    output logic [LANES*8-1:0] group_bytes,
    output logic [2:0]         group_count,
    output logic               group_last,
    input  logic               group_take
);

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    logic [127:0]       head_data;
    logic [4:0]         head_count;
    logic               head_last;
    logic               head_valid;
    logic [127:0]       tail_data;
    logic [4:0]         tail_count;
    logic               tail_last;
    logic               tail_valid;
    logic [3:0]         position;
    logic               ready;
    logic [LANES*8-1:0] group_bytes_q;
    logic [2:0]         group_count_q;
    logic               group_last_q;

    assign beat_ready  = ready;
    assign group_bytes = group_bytes_q;
    assign group_count = group_count_q;
    assign group_last  = group_last_q;

    // ------------------------------------------------------------------------
    // Beat length
    // ------------------------------------------------------------------------

    logic [4:0] beat_count;

    always_comb begin
        beat_count = 5'd0;
        for (int index = 0; index < 16; index++) begin
            if (beat_keep[index]) begin
                beat_count = 5'(index + 1);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Next group
    // ------------------------------------------------------------------------

    logic               refill;
    logic               chain;
    logic [4:0]         head_left;
    logic [5:0]         available;
    logic [2:0]         fill;
    logic               fill_last;
    logic [4:0]         consumed;
    logic               head_done;
    logic               tail_done;
    logic               head_stays;
    logic               tail_moves;
    logic               accept;
    logic               tail_valid_next;
    logic [151:0]       window;
    logic [LANES*8-1:0] fill_bytes;

    assign refill    = group_take || group_count_q == 3'd0;
    assign head_left = head_valid ? head_count - 5'(position) : 5'd0;

    // A group continues into the tail beat only from a full head beat of the
    // same frame. A partial head beat that is not last ends a group early,
    // which leaves the CRC unchanged.
    assign chain     = head_valid && !head_last && head_count == 5'd16 && tail_valid;
    assign available = 6'(head_left) + (chain ? 6'(tail_count) : 6'd0);
    assign fill      = available >= 6'(LANES) ? 3'(LANES) : available[2:0];
    assign fill_last = fill != 3'd0
                       && (chain ? tail_last && available <= 6'(LANES)
                                 : head_last && head_left <= 5'(LANES));

    assign consumed   = 5'(position) + 5'(fill);
    assign head_done  = refill && head_valid && consumed >= head_count;
    assign tail_done  = head_done && chain && consumed - 5'd16 >= tail_count;
    assign head_stays = !clear && head_valid && !head_done;
    assign tail_moves = !clear && head_done && tail_valid && !tail_done;
    assign accept     = beat_valid && ready;

    assign tail_valid_next = head_stays && (tail_valid || accept);

    assign window = {tail_data[23:0], head_data};

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            fill_bytes[8*lane +: 8] = window[8*(5'(position) + 5'(lane)) +: 8];
        end
    end

    // ------------------------------------------------------------------------
    // Unit clock gate
    // ------------------------------------------------------------------------

    logic gclk;
    logic active;

    assign active = accept || group_take || (group_count_q == 3'd0 && head_valid) || clear;

    bpe_clock_gate u_gate (
        .clk         (clk),
        .enable      (active || rst),
        .test_enable (scan_en),
        .gated_clk   (gclk)
    );

    // ------------------------------------------------------------------------
    // Beat slots
    // ------------------------------------------------------------------------

    always_ff @(posedge gclk) begin
        if (rst) begin
            head_valid <= 1'b0;
            head_count <= 5'd0;
            head_last  <= 1'b0;
            tail_valid <= 1'b0;
            tail_count <= 5'd0;
            tail_last  <= 1'b0;
            position   <= 4'd0;
        end
        else if (head_stays) begin
            if (refill) begin
                position <= consumed[3:0];
            end
            if (accept) begin
                tail_valid <= 1'b1;
                tail_count <= beat_count;
                tail_last  <= beat_last;
            end
        end
        else if (tail_moves) begin
            head_valid <= 1'b1;
            head_count <= tail_count;
            head_last  <= tail_last;
            tail_valid <= 1'b0;
            position   <= chain ? consumed[3:0] : 4'd0;
        end
        else begin
            head_valid <= accept;
            head_count <= beat_count;
            head_last  <= beat_last;
            tail_valid <= 1'b0;
            position   <= 4'd0;
        end
    end

    // Beat data is qualified by the valid bits and needs no reset.
    always_ff @(posedge gclk) begin
        if (head_stays) begin
            if (accept) begin
                tail_data <= beat_data;
            end
        end
        else if (tail_moves) begin
            head_data <= tail_data;
        end
        else if (accept) begin
            head_data <= beat_data;
        end
    end

    // ------------------------------------------------------------------------
    // Group presentation
    // ------------------------------------------------------------------------

    always_ff @(posedge gclk) begin
        if (rst || clear) begin
            group_count_q <= 3'd0;
            group_last_q  <= 1'b0;
        end
        else if (refill) begin
            group_count_q <= fill;
            group_last_q  <= fill_last;
        end
    end

    always_ff @(posedge gclk) begin
        if (refill) begin
            group_bytes_q <= fill_bytes;
        end
    end

    // The ready flag runs on the root clock so that it rises after reset
    // even when the unit gate stays closed.
    always_ff @(posedge clk) begin
        ready <= !rst && !tail_valid_next;
    end

endmodule
