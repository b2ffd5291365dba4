// ============================================================================
// bpe_table_layer.sv   Table layer with crossbar, reduction and CRC loop
// ============================================================================

module bpe_table_layer #(
    parameter int LANES = 4,
    parameter int LAYER = 0
) (
    input  logic               clk,
    input  logic               rst,
    input  logic               scan_en,
    input  logic [511:0]       configs,
    input  logic               issue,
    input  logic [63:0]        issue_word,
    input  logic [127:0]       pred_e0,
    input  logic [127:0]       pred_e1,
    input  logic [127:0]       pred_e2,
    input  logic [127:0]       succ_e0,
    input  logic [127:0]       rf_data,
    input  logic [127:0]       pbr,
    input  logic [127:0]       sir,
    output logic               rf_want,
    output logic [2:0]         rf_address,
    output logic [127:0]       e0,
    output logic [127:0]       e1,
    output logic [127:0]       e2,
    input  logic               host_enable,
    input  logic               host_write,
    input  logic [1:0]         host_lane,
    input  logic [7:0]         host_address,
    input  logic [31:0]        host_write_data,
    output logic [31:0]        host_read_data,
    input  logic               crc_reflected,
    input  logic [1:0]         crc_width,
    input  logic [31:0]        crc_init,
    input  logic [31:0]        crc_xorout,
    input  logic               crc_clear,
    input  logic [LANES*8-1:0] group_bytes,
    input  logic [2:0]         group_count,
    input  logic               group_last,
    output logic               group_take,
    input  logic               out_free,
    output logic               crc_push,
    output logic [31:0]        crc_result
);

    // ------------------------------------------------------------------------
    // Step fields of this layer
    // ------------------------------------------------------------------------

    localparam int ENABLE_BIT  = LAYER == 0 ? 53 : LAYER == 1 ? 45 : 34;
    localparam int CONFIG_LSB  = ENABLE_BIT - 3;
    localparam int COLUMN_LSB  = ENABLE_BIT - 5;
    localparam int BLOCK_BIT   = ENABLE_BIT - 6;
    localparam bit CRC_CAPABLE = LAYER == 0;

    logic        issue_enable;
    logic [63:0] issue_config;
    logic [1:0]  issue_column;
    logic        issue_block;
    logic        issue_crc;

    assign issue_enable = issue && issue_word[ENABLE_BIT];
    assign issue_config = configs[64*issue_word[CONFIG_LSB +: 3] +: 64];
    assign issue_column = CRC_CAPABLE ? 2'd0 : issue_word[COLUMN_LSB +: 2];
    assign issue_block  = CRC_CAPABLE ? 1'b0 : issue_word[BLOCK_BIT];
    assign issue_crc    = CRC_CAPABLE && issue_config[49];

    // Configuration fields
    logic             issue_pass;
    logic [LANES-1:0] issue_lane_read;
    logic [15:0]      issue_byte_select [LANES];
    logic [7:0]       issue_input_select;
    logic [2:0]       issue_source_select;

    // A CRC step leaves the layer registers alone
    assign issue_pass = issue_enable && !issue_crc;

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            issue_lane_read[lane]   = issue_pass && issue_config[12*lane+6 +: 4] != 4'd0;
            issue_byte_select[lane] = 16'd0;
            if (issue_lane_read[lane]) begin
                issue_byte_select[lane] = 16'd1 << (issue_config[12*lane +: 4] + {issue_column, 2'b00});
            end
        end
        issue_input_select  = issue_enable ? 8'd1 << issue_config[52:50] : 8'd0;
        issue_source_select = 3'd0;
        if (issue_enable) begin
            issue_source_select = issue_config[48] ? 3'b001 : issue_block ? 3'b100 : 3'b010;
        end
    end

    // ------------------------------------------------------------------------
    // Unit clock gate
    // ------------------------------------------------------------------------

    logic gclk;
    logic active;
    logic execute_valid;
    logic reduce_valid;
    logic crc_reduce;

    assign active = issue_enable || execute_valid || reduce_valid || crc_reduce || host_enable || crc_clear;

    bpe_clock_gate u_gate (
        .clk         (clk),
        .enable      (active || rst),
        .test_enable (scan_en),
        .gated_clk   (gclk)
    );

    // ------------------------------------------------------------------------
    // Execute-cycle registers
    // ------------------------------------------------------------------------

    logic [LANES-1:0] lane_read;
    logic [15:0]      byte_select [LANES];
    logic [7:0]       input_select;
    logic [2:0]       source_select;
    logic             key_xor;
    logic             key_load;
    logic             bypass_load;
    logic             state_load;
    logic             commit;
    logic [1:0]       rotate [LANES];
    logic [3:0]       mask [LANES];
    logic [1:0]       destination [LANES];
    logic [1:0]       column;
    logic             block;
    logic             column_fixed;
    logic [1:0]       base_code;

    // Enables and selects clear in every cycle without an issue for this layer.
    always_ff @(posedge clk) begin
        if (rst) begin
            execute_valid <= 1'b0;
        end
        else begin
            execute_valid <= issue_enable;
        end
    end

    always_ff @(posedge gclk) begin
        if (rst) begin
            lane_read     <= '0;
            input_select  <= 8'd0;
            source_select <= 3'd0;
            key_xor       <= 1'b0;
            key_load      <= 1'b0;
            bypass_load   <= 1'b0;
            state_load    <= 1'b0;
            commit        <= 1'b0;
            rf_want       <= 1'b0;
            for (int lane = 0; lane < LANES; lane++) begin
                byte_select[lane] <= 16'd0;
            end
        end
        else begin
            lane_read     <= issue_lane_read;
            input_select  <= issue_input_select;
            source_select <= issue_source_select;
            key_xor       <= issue_enable && issue_config[63];
            key_load      <= issue_pass && issue_config[60];
            bypass_load   <= issue_pass && issue_config[61];
            state_load    <= issue_pass && issue_config[62];
            commit        <= issue_pass && issue_config[58] && issue_column == 2'd3;
            rf_want       <= issue_enable && issue_config[52:50] == 3'd3;
            byte_select   <= issue_byte_select;
        end
    end

    always_ff @(posedge gclk) begin
        if (rst) begin
            column       <= 2'd0;
            block        <= 1'b0;
            column_fixed <= 1'b0;
            base_code    <= 2'd0;
            rf_address   <= 3'd0;
            for (int lane = 0; lane < LANES; lane++) begin
                rotate[lane]      <= 2'd0;
                mask[lane]        <= 4'd0;
                destination[lane] <= 2'd0;
            end
        end
        else if (issue_enable) begin
            column       <= issue_column;
            block        <= issue_block;
            column_fixed <= issue_config[59];
            base_code    <= issue_config[57:56];
            rf_address   <= issue_config[55:53];
            for (int lane = 0; lane < LANES; lane++) begin
                rotate[lane]      <= issue_config[12*lane+4 +: 2];
                mask[lane]        <= issue_config[12*lane+6 +: 4];
                destination[lane] <= issue_config[12*lane+10 +: 2];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Layer registers
    // ------------------------------------------------------------------------

    logic [127:0] state0;
    logic [127:0] state1;
    logic [127:0] reduction0;
    logic [127:0] reduction1;
    logic [127:0] key;
    logic [127:0] bypass;

    assign e0 = reduction0;
    assign e1 = reduction1;
    assign e2 = bypass;

    // ------------------------------------------------------------------------
    // Crossbar
    // ------------------------------------------------------------------------

    logic [127:0] input_source [8];
    logic [127:0] layer_input;
    logic [127:0] index_word;
    logic [7:0]   table_index [LANES];

    assign input_source[0] = pred_e0;
    assign input_source[1] = pred_e1;
    assign input_source[2] = pred_e2;
    assign input_source[3] = rf_data;
    assign input_source[4] = pbr;
    assign input_source[5] = sir;
    assign input_source[6] = succ_e0;
    assign input_source[7] = reduction0;

    always_comb begin
        layer_input = 128'd0;
        for (int source = 0; source < 8; source++) begin
            layer_input = layer_input | ({128{input_select[source]}} & input_source[source]);
        end
        index_word = ({128{source_select[0]}} & layer_input)
                   | ({128{source_select[1]}} & state0)
                   | ({128{source_select[2]}} & state1);
        index_word = index_word ^ ({128{key_xor}} & key);
        for (int lane = 0; lane < LANES; lane++) begin
            table_index[lane] = 8'd0;
            for (int index = 0; index < 16; index++) begin
                table_index[lane] = table_index[lane] | ({8{byte_select[lane][index]}} & index_word[8*index +: 8]);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Reduction-cycle registers
    // ------------------------------------------------------------------------

    logic [3:0]  reduce_rotate [LANES];
    logic [15:0] reduce_bytes [LANES];
    logic [3:0]  column_written;
    logic        reduce_block;
    logic        reduce_commit;
    logic [2:0]  reduce_base;
    logic [1:0]  lane_column [LANES];
    logic [3:0]  column_named;

    always_comb begin
        column_named = 4'd0;
        for (int lane = 0; lane < LANES; lane++) begin
            lane_column[lane] = column_fixed ? destination[lane] : destination[lane] + column;
            if (lane_read[lane]) begin
                column_named[lane_column[lane]] = 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            reduce_valid <= 1'b0;
        end
        else begin
            reduce_valid <= |lane_read || commit;
        end
    end

    always_ff @(posedge gclk) begin
        if (rst) begin
            column_written <= 4'd0;
            reduce_block   <= 1'b0;
            reduce_commit  <= 1'b0;
            reduce_base    <= 3'd0;
            for (int lane = 0; lane < LANES; lane++) begin
                reduce_rotate[lane] <= 4'd0;
                reduce_bytes[lane]  <= 16'd0;
            end
        end
        else begin
            column_written <= column_named;
            reduce_block   <= block;
            reduce_commit  <= commit;
            reduce_base    <= base_code == 2'd0 ? 3'd0 : 3'd1 << (base_code - 2'd1);
            for (int lane = 0; lane < LANES; lane++) begin
                reduce_rotate[lane] <= lane_read[lane] ? 4'd1 << rotate[lane] : 4'd0;
                reduce_bytes[lane]  <= lane_read[lane] ? {12'd0, mask[lane]} << (4*lane_column[lane]) : 16'd0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Reduction
    // ------------------------------------------------------------------------

    logic [31:0]  read_data [LANES];
    logic [63:0]  doubled [LANES];
    logic [31:0]  rotated [LANES];
    logic [127:0] reduction_state;
    logic [127:0] base;
    logic [127:0] updated_state;
    logic [31:0]  column_value;

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            doubled[lane] = {read_data[lane], read_data[lane]};
            rotated[lane] = 32'd0;
            for (int amount = 0; amount < 4; amount++) begin
                rotated[lane] = rotated[lane] | ({32{reduce_rotate[lane][amount]}} & doubled[lane][32-8*amount +: 32]);
            end
        end
        reduction_state = reduce_block ? reduction1 : reduction0;
        base = ({128{reduce_base[0]}} & key)
             | ({128{reduce_base[1]}} & reduction_state)
             | ({128{reduce_base[2]}} & bypass);
        for (int target = 0; target < 4; target++) begin
            column_value = base[32*target +: 32];
            for (int lane = 0; lane < LANES; lane++) begin
                for (int part = 0; part < 4; part++) begin
                    column_value[8*part +: 8] = column_value[8*part +: 8]
                                              ^ ({8{reduce_bytes[lane][4*target+part]}} & rotated[lane][8*part +: 8]);
                end
            end
            updated_state[32*target +: 32] = column_written[target] ? column_value : reduction_state[32*target +: 32];
        end
    end

    // ------------------------------------------------------------------------
    // Register writes
    // ------------------------------------------------------------------------

    // A load and a commit of the same S on one edge make an invalid
    // program. The load wins.
    always_ff @(posedge gclk) begin
        if (rst) begin
            state0     <= 128'd0;
            state1     <= 128'd0;
            reduction0 <= 128'd0;
            reduction1 <= 128'd0;
            key        <= 128'd0;
            bypass     <= 128'd0;
        end
        else begin
            if (reduce_valid && !reduce_block) begin
                reduction0 <= updated_state;
            end
            if (reduce_valid && reduce_block) begin
                reduction1 <= updated_state;
            end
            if (state_load && !block) begin
                state0 <= layer_input;
            end
            else if (reduce_valid && reduce_commit && !reduce_block) begin
                state0 <= updated_state;
            end
            if (state_load && block) begin
                state1 <= layer_input;
            end
            else if (reduce_valid && reduce_commit && reduce_block) begin
                state1 <= updated_state;
            end
            if (key_load) begin
                key <= layer_input;
            end
            if (bypass_load) begin
                bypass <= layer_input;
            end
        end
    end

    // ------------------------------------------------------------------------
    // CRC loop
    // ------------------------------------------------------------------------

    logic [7:0]       crc_feedback [LANES];
    logic [7:0]       crc_offset [LANES];
    logic [LANES-1:0] crc_lane_read;
    logic [LANES-1:0] crc_lane_used;

    if (CRC_CAPABLE) begin : g_crc

        logic        execute_crc;
        logic [31:0] crc_state;
        logic [31:0] carry;
        logic        frame_start;
        logic        crc_final;
        logic        take;
        logic        use_words;
        logic [3:0]  steer [LANES];
        logic [3:0]  feedback_select [LANES];
        logic [31:0] crc_words;
        logic [31:0] crc_base;
        logic [31:0] group_register;
        logic [31:0] carry_next;
        logic [4:0]  result_shift;
        logic [31:0] result_mask;
        logic [31:0] result_offset;
        logic [31:0] aligned_words;

        always_ff @(posedge gclk) begin
            if (rst) begin
                execute_crc <= 1'b0;
            end
            else begin
                execute_crc <= issue_enable && issue_crc;
            end
        end

        // A last group waits for a free output entry. out_free already
        // counts a result that enters the queue in this cycle.
        assign take       = execute_crc && group_count != 3'd0 && (!group_last || out_free);
        assign group_take = take;
        assign use_words  = crc_reduce && !frame_start;

        // Group steering: byte i of a k-byte group goes to lane LANES-k+i.
        // The steering ignores take because a lane that does not read has
        // a don't-care address.
        always_comb begin
            for (int lane = 0; lane < LANES; lane++) begin
                crc_lane_read[lane] = take && group_count >= 3'(LANES - lane);
                for (int part = 0; part < 4; part++) begin
                    steer[lane][part] = 1'b0;
                    if (part <= lane) begin
                        steer[lane][part] = execute_crc && group_count == 3'(LANES - lane + part);
                    end
                end
                for (int part = 0; part < 4; part++) begin
                    feedback_select[lane][part] = use_words && (crc_reflected ? steer[lane][part] : steer[lane][3-part]);
                end
            end
        end

        // Loop terms from registers only. The register before this group is
        // crc_base XOR the lane words, which are added only while the
        // previous group of the frame is in its reduction cycle.
        always_comb begin
            crc_base = frame_start ? crc_init : crc_reduce ? carry : crc_state;
            for (int lane = 0; lane < LANES; lane++) begin
                crc_offset[lane] = 8'd0;
                for (int part = 0; part < LANES; part++) begin
                    crc_offset[lane] = crc_offset[lane]
                                     | ({8{steer[lane][part]}}
                                        & (group_bytes[8*part +: 8] ^ (crc_reflected ? crc_base[8*part +: 8] : crc_base[24-8*part +: 8])));
                end
            end
        end

        // Loop terms from the lane words
        always_comb begin
            crc_words = 32'd0;
            for (int lane = 0; lane < LANES; lane++) begin
                crc_words = crc_words ^ ({32{crc_lane_used[lane]}} & read_data[lane]);
            end
            for (int lane = 0; lane < LANES; lane++) begin
                crc_feedback[lane] = 8'd0;
                for (int part = 0; part < 4; part++) begin
                    crc_feedback[lane] = crc_feedback[lane] | ({8{feedback_select[lane][part]}} & crc_words[8*part +: 8]);
                end
            end
        end

        // Shifted register for the next reduction
        assign group_register = crc_base ^ ({32{use_words}} & crc_words);
        assign carry_next     = crc_reflected ? group_register >> {group_count, 3'b000}
                                              : group_register << {group_count, 3'b000};

        always_ff @(posedge clk) begin
            if (rst) begin
                crc_reduce <= 1'b0;
                crc_final  <= 1'b0;
            end
            else begin
                crc_reduce <= take;
                crc_final  <= take && group_last;
            end
        end

        always_ff @(posedge gclk) begin
            if (rst) begin
                crc_lane_used <= '0;
            end
            else begin
                crc_lane_used <= crc_lane_read;
            end
        end

        always_ff @(posedge gclk) begin
            if (rst) begin
                carry <= 32'd0;
            end
            else if (take) begin
                carry <= carry_next;
            end
        end

        always_ff @(posedge gclk) begin
            if (rst || crc_clear) begin
                frame_start <= 1'b1;
            end
            else if (take) begin
                frame_start <= group_last;
            end
        end

        always_ff @(posedge gclk) begin
            if (rst) begin
                crc_state <= 32'd0;
            end
            else if (crc_reduce) begin
                crc_state <= crc_words ^ carry;
            end
        end

        // Result: the alignment is linear, so the carry is aligned ahead of
        // the lane words.
        assign result_shift  = {~crc_width, 3'b000};
        assign result_mask   = 32'hffff_ffff >> result_shift;
        assign result_offset = ((crc_reflected ? carry : carry >> result_shift) ^ crc_xorout) & result_mask;
        assign aligned_words = crc_reflected ? crc_words : crc_words >> result_shift;
        assign crc_result    = (aligned_words & result_mask) ^ result_offset;
        assign crc_push      = crc_final;

    end
    else begin : g_no_crc

        assign group_take = 1'b0;
        assign crc_push   = 1'b0;
        assign crc_result = 32'd0;
        assign crc_reduce = 1'b0;

        always_comb begin
            for (int lane = 0; lane < LANES; lane++) begin
                crc_feedback[lane]  = 8'd0;
                crc_offset[lane]    = 8'd0;
                crc_lane_read[lane] = 1'b0;
                crc_lane_used[lane] = 1'b0;
            end
        end

    end

    // ------------------------------------------------------------------------
    // Lane macros
    // ------------------------------------------------------------------------

    logic [LANES-1:0] host_select;
    logic [LANES-1:0] host_read;

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            host_select[lane] = host_enable && host_lane == 2'(lane);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            host_read <= '0;
        end
        else begin
            host_read <= host_select & ~{LANES{host_write}};
        end
    end

    always_comb begin
        host_read_data = 32'd0;
        for (int lane = 0; lane < LANES; lane++) begin
            host_read_data = host_read_data | ({32{host_read[lane]}} & read_data[lane]);
        end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

        logic [7:0] host_index;
        logic [7:0] lane_address;
        logic       lane_used;

        // The offset, table and host terms are never active together.
        assign host_index   = host_select[lane] ? host_address : 8'd0;
        assign lane_address = crc_feedback[lane] ^ (crc_offset[lane] | table_index[lane] | host_index);
        assign lane_used    = |reduce_rotate[lane] || crc_lane_used[lane] || host_read[lane];

        bpe_sram_256x32 u_ram (
            .clk        (clk),
            .scan_en    (scan_en),
            .rst        (rst),
            .enable     (lane_read[lane] || crc_lane_read[lane] || host_select[lane]),
            .write      (host_select[lane] && host_write),
            .address    (lane_address),
            .write_data (host_write_data),
            .read_data  (read_data[lane]),
            .read_used  (lane_used)
        );

    end

endmodule
