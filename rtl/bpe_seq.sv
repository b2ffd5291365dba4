// ============================================================================
// bpe_seq.sv   Step sequencer with the program memory
// ============================================================================

module bpe_seq (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    input  logic        start,
    input  logic        halt_request,
    input  logic [6:0]  start_pc,
    input  logic [27:0] loop_start_flat,
    input  logic [63:0] loop_count_flat,

    input  logic        in_available,
    input  logic        out_space,

    output logic        issue,
    output logic [63:0] issue_word,
    output logic        running,
    output logic        done_pulse,
    output logic [6:0]  pc,

    input  logic        host_enable,
    input  logic        host_write,
    input  logic [6:0]  host_address,
    input  logic [63:0] host_write_data,
    output logic [63:0] host_read_data
);

    localparam logic [2:0] DRAIN_CYCLES = 3'd3;

    logic        gclk;
    logic        fetching;
    logic        first_fetch;
    logic        decode_valid;
    logic        decode_fresh;
    logic [2:0]  drain;
    logic        host_read_pending;

    logic [63:0] hold_word;
    logic [5:0]  repeat_left;
    logic [15:0] loop_counter [4];

    logic [63:0] read_data;
    logic [63:0] word;
    logic [2:0]  pbop;
    logic        waiting;
    logic        last_issue;
    logic        advance;
    logic        stop;
    logic [1:0]  loop_index;
    logic        loop_end;
    logic        loop_taken;
    logic        self_loop;
    logic [6:0]  sequential_address;
    logic [6:0]  fetch_address;
    logic        fetch_enable;
    logic        fetch_read;
    logic [5:0]  repeat_base;
    logic [6:0]  loop_start [4];
    logic [15:0] loop_count [4];
    logic [3:0]  counter_zero;
    logic [3:0]  loop_at_pc;
    logic        fetching_next;

    always_comb begin
        for (int loop = 0; loop < 4; loop++) begin
            loop_start[loop]   = loop_start_flat[loop*7 +: 7];
            loop_count[loop]   = loop_count_flat[loop*16 +: 16];
            counter_zero[loop] = loop_counter[loop] == 16'd0;
            loop_at_pc[loop]   = loop_start[loop] == pc;
        end
    end

    // ------------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------------

    // The macro output is the step in decode only in the cycle after its
    // read. A step that repeats, waits or loops onto itself is kept in the
    // hold register, so the macro is read only for a new step.
    assign word       = decode_fresh ? read_data : hold_word;
    assign issue_word = word;
    assign pbop       = word[13:11];

    assign waiting = ((pbop == 3'd3 || pbop == 3'd6) && !in_available)
                  || ((pbop == 3'd4 || pbop == 3'd5) && !out_space);
    assign issue   = decode_valid && !waiting;

    // A host halt lets the step in decode issue once more, and a waiting
    // step is dropped.
    assign last_issue = halt_request || (decode_fresh ? word[59:54] == 6'd0 : repeat_left == 6'd0);
    assign advance    = issue && last_issue;
    assign stop       = word[63] || halt_request;

    // ------------------------------------------------------------------------
    // Next step
    // ------------------------------------------------------------------------

    // Keep this path shallow: it runs from the macro read data to the macro
    // address within one cycle.
    assign loop_index         = word[61:60];
    assign loop_end           = word[62];
    assign loop_taken         = loop_end && !counter_zero[loop_index] && !first_fetch;
    assign sequential_address = first_fetch ? start_pc : pc + 7'd1;
    assign fetch_address      = loop_taken ? loop_start[loop_index] : sequential_address;
    assign fetch_enable       = (first_fetch && !halt_request) || (advance && !stop);

    // A taken loop whose start is the step in decode issues that step again
    // from the hold register, which is valid because the host writes the
    // program and LOOP_START only while halted. The start compares are made
    // on registers, so the read data only selects one on its way to the
    // macro enable.
    assign self_loop  = loop_taken && loop_at_pc[loop_index];
    assign fetch_read = fetch_enable && !self_loop;

    always_comb begin
        if (start) begin
            fetching_next = 1'b1;
        end else if (halt_request || (advance && word[63])) begin
            fetching_next = 1'b0;
        end else begin
            fetching_next = fetching;
        end
    end

    // ------------------------------------------------------------------------
    // Control state
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            fetching          <= 1'b0;
            first_fetch       <= 1'b0;
            decode_valid      <= 1'b0;
            decode_fresh      <= 1'b0;
            drain             <= 3'd0;
            running           <= 1'b0;
            host_read_pending <= 1'b0;
        end else begin
            fetching          <= fetching_next;
            first_fetch       <= start;
            decode_valid      <= fetch_enable || (decode_valid && !advance && !halt_request);
            decode_fresh      <= fetch_read;
            host_read_pending <= host_enable && !host_write;
            if (fetching && !fetching_next) begin
                drain <= DRAIN_CYCLES;
            end else if (drain != 3'd0) begin
                drain <= drain - 3'd1;
            end
            if (start) begin
                running <= 1'b1;
            end else if (done_pulse) begin
                running <= 1'b0;
            end
        end
    end

    // Every operation started by the last issue has completed three cycles
    // after it, so the engine reads as halted from the fourth
    assign done_pulse = !fetching && drain == 3'd1;

    // ------------------------------------------------------------------------
    // Program counter, repeat and loop counters
    // ------------------------------------------------------------------------

    assign repeat_base = decode_fresh ? word[59:54] : repeat_left;

    bpe_clock_gate u_gate (
        .clk         (clk),
        .enable      (fetching || first_fetch || start || rst),
        .test_enable (scan_en),
        .gated_clk   (gclk)
    );

    always_ff @(posedge gclk) begin
        if (rst) begin
            pc          <= 7'd0;
            hold_word   <= 64'd0;
            repeat_left <= 6'd0;
        end else begin
            if (fetch_enable) begin
                pc <= fetch_address;
            end
            // Every fresh word is kept, and REPEAT is reloaded at every
            // advance, so that the self-loop flag, which follows the macro
            // read data, reaches only the macro enable and decode_fresh. A
            // load that the next step does not use is never read.
            if (decode_fresh) begin
                hold_word <= read_data;
            end
            if (advance) begin
                repeat_left <= word[59:54];
            end else if (decode_valid) begin
                repeat_left <= issue ? repeat_base - 6'd1 : repeat_base;
            end
        end
    end

    always_ff @(posedge gclk) begin
        for (int loop = 0; loop < 4; loop++) begin
            if (rst) begin
                loop_counter[loop] <= 16'd0;
            end else if (start) begin
                loop_counter[loop] <= loop_count[loop];
            end else if (advance && !stop && loop_end && loop_index == 2'(loop)) begin
                if (counter_zero[loop]) begin
                    loop_counter[loop] <= loop_count[loop];
                end else if (loop_count[loop] != 16'hFFFF) begin
                    loop_counter[loop] <= loop_counter[loop] - 16'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Program memory
    // ------------------------------------------------------------------------

    // The host reaches the macro only while the engine is halted
    bpe_sram_128x64 u_prog (
        .clk         (clk),
        .scan_en     (scan_en),
        .enable      (fetch_read || host_enable),
        .write       (host_enable && host_write),
        .address     (fetching ? fetch_address : host_address),
        .write_data  (host_write_data),
        .read_data   (read_data),
        .read_used   (decode_fresh || host_read_pending),
        .check_reset (rst)
    );

    assign host_read_data = read_data;

endmodule
