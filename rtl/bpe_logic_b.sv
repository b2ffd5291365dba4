// ============================================================================
// bpe_logic_b.sv   Logic layer LB: ZUC, SNOW 3G and word operations
// ============================================================================

module bpe_logic_b (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic [511:0] configs,
    input  logic         issue,
    input  logic [63:0]  issue_word,
    input  logic [127:0] pred_e0,
    input  logic [127:0] pred_e1,
    input  logic [127:0] pred_e2,
    input  logic [127:0] succ_e0,
    input  logic [127:0] rf_data,
    input  logic [127:0] pbr,
    input  logic [127:0] sir,
    output logic         rf_want,
    output logic [2:0]   rf_address,
    output logic [127:0] e0,
    output logic [127:0] e1,
    output logic [127:0] e2
);

    // ------------------------------------------------------------------------
    // Operation codes
    // ------------------------------------------------------------------------

    localparam logic [3:0] OP_PASS        = 4'd0;
    localparam logic [3:0] OP_XOR         = 4'd1;
    localparam logic [3:0] OP_AND         = 4'd2;
    localparam logic [3:0] OP_ADD32       = 4'd3;
    localparam logic [3:0] OP_XORO        = 4'd4;
    localparam logic [3:0] OP_NZMASK      = 4'd5;
    localparam logic [3:0] OP_SELK        = 4'd6;
    localparam logic [3:0] OP_RESERVED_7  = 4'd7;
    localparam logic [3:0] OP_LFSR_LOAD   = 4'd8;
    localparam logic [3:0] OP_FSM_LOAD    = 4'd9;
    localparam logic [3:0] OP_ZUC_F       = 4'd10;
    localparam logic [3:0] OP_ZUC_UPD     = 4'd11;
    localparam logic [3:0] OP_SNOW_F      = 4'd12;
    localparam logic [3:0] OP_SNOW_UPD    = 4'd13;
    localparam logic [3:0] OP_LFSR_READ   = 4'd14;
    localparam logic [3:0] OP_RESERVED_15 = 4'd15;

    // ------------------------------------------------------------------------
    // Unit clock gate
    // ------------------------------------------------------------------------

    logic gclk;
    logic start;
    logic execute_valid;
    logic zuc_pending;

    assign start = issue && issue_word[38];

    bpe_clock_gate u_gate (
        .clk         (clk),
        .enable      (start || execute_valid || zuc_pending || rst),
        .test_enable (scan_en),
        .gated_clk   (gclk)
    );

    // ------------------------------------------------------------------------
    // Configuration latched at issue
    // ------------------------------------------------------------------------

    logic [14:0] config_word;

    assign config_word = configs[64*issue_word[37:35] +: 15];

    logic [7:0]  input_select;
    logic [15:0] op_select;
    logic [1:0]  quarter;
    logic        init_mode;
    logic        k_load;
    logic        b_load;
    logic        register_want;
    logic [2:0]  register_address;

    always_ff @(posedge gclk) begin
        if (rst) begin
            input_select <= '0;
            op_select <= '0;
            quarter <= '0;
            init_mode <= 1'b0;
            k_load <= 1'b0;
            b_load <= 1'b0;
            register_want <= 1'b0;
            register_address <= '0;
        end else if (start) begin
            input_select <= 8'b1 << config_word[2:0];
            op_select <= 16'b1 << config_word[9:6];
            quarter <= config_word[11:10];
            init_mode <= config_word[12];
            k_load <= config_word[13];
            b_load <= config_word[14];
            register_want <= config_word[2:0] == 3'd3;
            register_address <= config_word[5:3];
        end
    end

    assign rf_want = execute_valid && register_want;
    assign rf_address = register_address;

    // Gate enable registers on the root clock
    always_ff @(posedge clk) begin
        if (rst) begin
            execute_valid <= 1'b0;
            zuc_pending <= 1'b0;
        end else begin
            execute_valid <= start;
            zuc_pending <= execute_valid && op_select[OP_ZUC_UPD];
        end
    end

    // ------------------------------------------------------------------------
    // Layer state
    // ------------------------------------------------------------------------

    logic [127:0]      o_reg;
    logic [127:0]      k_reg;
    logic [127:0]      b_reg;
    logic [15:0][31:0] cells;
    logic [31:0]       r1;
    logic [31:0]       r2;
    logic [31:0]       r3;
    logic [31:0]       w_reg;
    logic [31:0]       r_reg;

    assign e0 = o_reg;
    assign e1 = k_reg;
    assign e2 = b_reg;

    // ------------------------------------------------------------------------
    // Input
    // ------------------------------------------------------------------------

    logic [127:0]      candidates [8];
    logic [127:0]      in_value;
    logic [3:0][31:0]  in_words;

    assign candidates[0] = pred_e0;
    assign candidates[1] = pred_e1;
    assign candidates[2] = pred_e2;
    assign candidates[3] = rf_data;
    assign candidates[4] = pbr;
    assign candidates[5] = sir;
    assign candidates[6] = succ_e0;
    assign candidates[7] = o_reg;

    always_comb begin
        in_value = '0;
        for (int i = 0; i < 8; i++) begin
            in_value = in_value | (candidates[i] & {128{input_select[i]}});
        end
    end

    assign in_words = in_value;

    // ------------------------------------------------------------------------
    // Word and byte operations
    // ------------------------------------------------------------------------

    logic [127:0] add_output;
    logic [127:0] nonzero_mask;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            add_output[32*i +: 32] = in_words[i] + k_reg[32*i +: 32];
        end
        for (int j = 0; j < 16; j++) begin
            nonzero_mask[8*j +: 8] = {8{in_value[8*j +: 8] != 8'h00}};
        end
    end

    // ------------------------------------------------------------------------
    // ZUC bit reorganization and F
    // ------------------------------------------------------------------------

    function automatic logic [31:0] rotate32(input logic [31:0] value, input int amount);
        return (value << amount) | (value >> (32 - amount));
    endfunction

    function automatic logic [31:0] linear1(input logic [31:0] value);
        return value ^ rotate32(value, 2) ^ rotate32(value, 10) ^ rotate32(value, 18) ^ rotate32(value, 24);
    endfunction

    function automatic logic [31:0] linear2(input logic [31:0] value);
        return value ^ rotate32(value, 8) ^ rotate32(value, 14) ^ rotate32(value, 22) ^ rotate32(value, 30);
    endfunction

    logic [31:0]  x0;
    logic [31:0]  x1;
    logic [31:0]  x2;
    logic [31:0]  x3;
    logic [31:0]  zuc_w;
    logic [31:0]  zuc_w1;
    logic [31:0]  zuc_w2;
    logic [127:0] zuc_output;

    assign x0 = {cells[15][30:15], cells[14][15:0]};
    assign x1 = {cells[11][15:0], cells[9][30:15]};
    assign x2 = {cells[7][15:0], cells[5][30:15]};
    assign x3 = {cells[2][15:0], cells[0][30:15]};

    assign zuc_w = (x0 ^ r1) + r2;
    assign zuc_w1 = r1 + x1;
    assign zuc_w2 = r2 ^ x2;

    assign zuc_output[31:0] = zuc_w ^ x3;
    assign zuc_output[63:32] = linear1({zuc_w1[15:0], zuc_w2[31:16]});
    assign zuc_output[95:64] = linear2({zuc_w2[15:0], zuc_w1[31:16]});
    assign zuc_output[127:96] = zuc_w;

    // ------------------------------------------------------------------------
    // ZUC LFSR feedback, modulo 2^31 - 1
    // ------------------------------------------------------------------------

    function automatic logic [30:0] rotate31(input logic [30:0] value, input int amount);
        return (value << amount) | (value >> (31 - amount));
    endfunction

    // Carry-save step. The carry out of bit 30 re-enters at bit 0 because
    // 2^31 is 1 modulo 2^31 - 1.
    function automatic logic [61:0] compress(input logic [30:0] a, input logic [30:0] b, input logic [30:0] c);
        logic [30:0] majority;
        majority = (a & b) | (a & c) | (b & c);
        return {rotate31(majority, 1), a ^ b ^ c};
    endfunction

    logic [30:0] zuc_u;
    logic [61:0] level1_low;
    logic [61:0] level1_high;
    logic [61:0] level2;
    logic [61:0] level3;
    logic [61:0] level4;
    logic [30:0] zuc_sum;
    logic [30:0] zuc_carry;

    assign zuc_u = w_reg[31:1] & {31{init_mode}};

    assign level1_low = compress(cells[0][30:0], rotate31(cells[0][30:0], 8), rotate31(cells[4][30:0], 20));
    assign level1_high = compress(rotate31(cells[10][30:0], 21), rotate31(cells[13][30:0], 17), rotate31(cells[15][30:0], 15));
    assign level2 = compress(level1_low[30:0], level1_low[61:31], level1_high[30:0]);
    assign level3 = compress(level2[30:0], level2[61:31], level1_high[61:31]);
    assign level4 = compress(level3[30:0], level3[61:31], zuc_u);

    // The sum and carry halves are added in the cycle after the execute cycle.
    logic [31:0] sum_plain;
    logic [30:0] sum_wrapped;
    logic [30:0] zuc_feedback;

    assign sum_plain = {1'b0, zuc_sum} + {1'b0, zuc_carry};
    assign sum_wrapped = zuc_sum + zuc_carry + 31'd1;

    // A zero result is replaced by 2^31 - 1, and it can only come from two
    // zero halves.
    always_comb begin
        if (sum_plain[31]) begin
            zuc_feedback = sum_wrapped;
        end else begin
            zuc_feedback = sum_plain[30:0];
        end
        if ((zuc_sum | zuc_carry) == 31'd0) begin
            zuc_feedback = 31'h7fffffff;
        end
    end

    // ------------------------------------------------------------------------
    // SNOW 3G FSM output and LFSR feedback
    // ------------------------------------------------------------------------

    logic [31:0]  snow_f;
    logic [127:0] snow_output;
    logic [31:0]  snow_feedback;

    assign snow_f = (cells[15] + r1) ^ r2;
    assign snow_output = {cells[0][31:24], 16'h0000, cells[11][7:0], r2, r1, snow_f ^ cells[0]};
    assign snow_feedback = {cells[0][23:0], 8'h00} ^ in_words[2] ^ cells[2] ^ {8'h00, cells[11][31:8]} ^ in_words[3] ^ (w_reg & {32{init_mode}});

    // ------------------------------------------------------------------------
    // LFSR quarter read
    // ------------------------------------------------------------------------

    logic [127:0] quarter_output;

    assign quarter_output = cells[4*quarter +: 4];

    // ------------------------------------------------------------------------
    // Result select
    // ------------------------------------------------------------------------

    logic [127:0] result;
    logic         o_write;

    always_comb begin
        result = '0;
        if (op_select[OP_PASS] || op_select[OP_RESERVED_7] || op_select[OP_RESERVED_15]) result = result | in_value;
        if (op_select[OP_XOR]) result = result | (in_value ^ k_reg);
        if (op_select[OP_AND]) result = result | (in_value & k_reg);
        if (op_select[OP_ADD32]) result = result | add_output;
        if (op_select[OP_XORO]) result = result | (in_value ^ o_reg);
        if (op_select[OP_NZMASK]) result = result | nonzero_mask;
        if (op_select[OP_SELK]) result = result | (in_value & k_reg) | (o_reg & ~k_reg);
        if (op_select[OP_ZUC_F]) result = result | zuc_output;
        if (op_select[OP_SNOW_F]) result = result | snow_output;
        if (op_select[OP_LFSR_READ]) result = result | quarter_output;
    end

    assign o_write = !(op_select[OP_LFSR_LOAD] || op_select[OP_FSM_LOAD] || op_select[OP_ZUC_UPD] || op_select[OP_SNOW_UPD]);

    // ------------------------------------------------------------------------
    // Layer registers
    // ------------------------------------------------------------------------

    always_ff @(posedge gclk) begin
        if (rst) begin
            o_reg <= '0;
            k_reg <= '0;
            b_reg <= '0;
        end else if (execute_valid) begin
            if (o_write) begin
                o_reg <= result;
            end
            if (k_load) begin
                k_reg <= in_value;
            end
            if (b_load) begin
                b_reg <= in_value;
            end
        end
    end

    // ------------------------------------------------------------------------
    // FSM registers
    // ------------------------------------------------------------------------

    always_ff @(posedge gclk) begin
        if (rst) begin
            r1 <= '0;
            r2 <= '0;
            r3 <= '0;
            w_reg <= '0;
            r_reg <= '0;
            zuc_sum <= '0;
            zuc_carry <= '0;
        end else if (execute_valid) begin
            if (op_select[OP_FSM_LOAD] || op_select[OP_ZUC_UPD]) begin
                r1 <= in_words[0];
                r2 <= in_words[1];
            end
            if (op_select[OP_FSM_LOAD]) begin
                r3 <= in_words[2];
            end
            if (op_select[OP_SNOW_UPD]) begin
                r1 <= r_reg;
                r2 <= in_words[0];
                r3 <= in_words[1];
            end
            if (op_select[OP_ZUC_F]) begin
                w_reg <= zuc_w;
            end
            if (op_select[OP_SNOW_F]) begin
                w_reg <= snow_f;
                r_reg <= r2 + (r3 ^ cells[5]);
            end
            if (op_select[OP_ZUC_UPD]) begin
                zuc_sum <= level4[30:0];
                zuc_carry <= level4[61:31];
            end
        end
    end

    // ------------------------------------------------------------------------
    // LFSR
    // ------------------------------------------------------------------------

    // A step executing in the second cycle of ZUC_UPD writes the LFSR after
    // it, so its load or SNOW_UPD shift replaces the pending ZUC shift.
    logic        quarter_load;
    logic        snow_shift;
    logic        shift;
    logic [31:0] feedback;

    assign quarter_load = execute_valid && op_select[OP_LFSR_LOAD];
    assign snow_shift = execute_valid && op_select[OP_SNOW_UPD];
    assign shift = snow_shift || zuc_pending;
    assign feedback = snow_shift ? snow_feedback : {1'b0, zuc_feedback};

    always_ff @(posedge gclk) begin
        if (rst) begin
            cells <= '0;
        end else begin
            for (int i = 0; i < 16; i++) begin
                if (quarter_load && quarter == 2'(i / 4)) begin
                    cells[i] <= in_words[i % 4];
                end else if (shift && i == 15) begin
                    cells[i] <= feedback;
                end else if (shift) begin
                    cells[i] <= cells[(i + 1) % 16];
                end
            end
        end
    end

endmodule
