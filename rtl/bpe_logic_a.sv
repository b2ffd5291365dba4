// ============================================================================
// bpe_logic_a.sv   Logic layer LA: GF(2^8) byte arithmetic
// ============================================================================

module bpe_logic_a (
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
    output logic [127:0] e2,
    input  logic [7:0]   poly,
    input  logic         poly_write,
    input  logic [63:0]  perm
);

    // ------------------------------------------------------------------------
    // Operation codes
    // ------------------------------------------------------------------------

    localparam logic [3:0] OP_PASS    = 4'd0;
    localparam logic [3:0] OP_XORK    = 4'd1;
    localparam logic [3:0] OP_MIX     = 4'd2;
    localparam logic [3:0] OP_INVMIX  = 4'd3;
    localparam logic [3:0] OP_MULC    = 4'd4;
    localparam logic [3:0] OP_MACC    = 4'd5;
    localparam logic [3:0] OP_MACB    = 4'd6;
    localparam logic [3:0] OP_MULK    = 4'd7;
    localparam logic [3:0] OP_SCALE   = 4'd8;
    localparam logic [3:0] OP_DOT     = 4'd9;
    localparam logic [3:0] OP_SHR     = 4'd10;
    localparam logic [3:0] OP_PERM    = 4'd11;
    localparam logic [3:0] OP_XORO    = 4'd12;
    localparam logic [3:0] OP_SUMB    = 4'd13;
    localparam logic [3:0] OP_SELNZ   = 4'd14;
    localparam logic [3:0] OP_MULO    = 4'd15;

    localparam logic [2:0] INPUT_OWN_E0 = 3'd7;

    // ------------------------------------------------------------------------
    // Unit clock gate
    // ------------------------------------------------------------------------

    logic        gclk;
    logic        start;
    logic        execute_valid;
    logic        constants_busy;
    logic [55:0] constants;

    assign start = issue && issue_word[49];

    bpe_clock_gate u_gate (
        .clk         (clk),
        .enable      (start || execute_valid || constants_busy || rst),
        .test_enable (scan_en),
        .gated_clk   (gclk)
    );

    // Gate enable register on the root clock
    always_ff @(posedge clk) begin
        if (rst) begin
            execute_valid <= 1'b0;
        end else begin
            execute_valid <= start;
        end
    end

    // ------------------------------------------------------------------------
    // Reduction constants
    // ------------------------------------------------------------------------

    bpe_gf_constants u_constants (
        .clk        (clk),
        .gated_clk  (gclk),
        .rst        (rst),
        .poly       (poly),
        .poly_write (poly_write),
        .busy       (constants_busy),
        .constants  (constants)
    );

    // ------------------------------------------------------------------------
    // Configuration latched at issue
    // ------------------------------------------------------------------------

    logic [33:0] config_word;
    logic [3:0]  config_op;

    assign config_word = configs[64*issue_word[48:46] +: 34];
    assign config_op = config_word[9:6];

    logic [7:0]  input_select;
    logic [7:0]  operand_select;
    logic [15:0] op_select;
    logic        use_c;
    logic        use_k;
    logic [3:0]  byte_select;
    logic        k_load;
    logic        c_load;
    logic        b_load;
    logic        k_xor;
    logic [15:0] byte_mask;
    logic        register_want;
    logic [2:0]  register_address;

    // The multiplier takes O instead of the input for MACC, MACB and MULO, so
    // its operand gets a select of its own and stays one mux deep.
    always_ff @(posedge gclk) begin
        if (rst) begin
            input_select <= '0;
            operand_select <= '0;
            op_select <= '0;
            use_c <= 1'b0;
            use_k <= 1'b0;
            byte_select <= '0;
            k_load <= 1'b0;
            c_load <= 1'b0;
            b_load <= 1'b0;
            k_xor <= 1'b0;
            byte_mask <= '0;
            register_want <= 1'b0;
            register_address <= '0;
        end else if (start) begin
            input_select <= 8'b1 << config_word[2:0];
            if (config_op == OP_MACC || config_op == OP_MACB || config_op == OP_MULO) begin
                operand_select <= 8'b1 << INPUT_OWN_E0;
            end else begin
                operand_select <= 8'b1 << config_word[2:0];
            end
            op_select <= 16'b1 << config_op;
            use_c <= config_op == OP_MULC || config_op == OP_MACC || config_op == OP_MACB || config_op == OP_MULO;
            use_k <= config_op == OP_MULK || config_op == OP_DOT;
            byte_select <= config_word[13:10];
            k_load <= config_word[14];
            c_load <= config_word[15];
            b_load <= config_word[16];
            k_xor <= config_word[17];
            byte_mask <= config_word[33:18];
            register_want <= config_word[2:0] == 3'd3;
            register_address <= config_word[5:3];
        end
    end

    assign rf_want = execute_valid && register_want;
    assign rf_address = register_address;

    // ------------------------------------------------------------------------
    // Layer state
    // ------------------------------------------------------------------------

    logic [127:0] o_reg;
    logic [127:0] k_reg;
    logic [127:0] c_reg;
    logic [127:0] b_reg;

    assign e0 = o_reg;
    assign e1 = k_reg;
    assign e2 = b_reg;

    // ------------------------------------------------------------------------
    // Input and multiplier operands
    // ------------------------------------------------------------------------

    logic [127:0] candidates [8];
    logic [127:0] in_value;
    logic [127:0] operand;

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
        operand = '0;
        for (int i = 0; i < 8; i++) begin
            in_value = in_value | (candidates[i] & {128{input_select[i]}});
            operand = operand | (candidates[i] & {128{operand_select[i]}});
        end
    end

    logic [7:0]   k_byte;
    logic [127:0] multiplier;

    assign k_byte = k_reg[8*byte_select +: 8];

    always_comb begin
        if (use_c) begin
            multiplier = c_reg;
        end else if (use_k) begin
            multiplier = k_reg;
        end else begin
            multiplier = {16{k_byte}};
        end
    end

    // ------------------------------------------------------------------------
    // Byte-wise products
    // ------------------------------------------------------------------------

    logic [127:0] product;
    logic [7:0]   dot;

    for (genvar j = 0; j < 16; j++) begin : g_byte
        bpe_gf_mul u_mul (
            .a         (operand[8*j +: 8]),
            .b         (multiplier[8*j +: 8]),
            .constants (constants),
            .product   (product[8*j +: 8])
        );
    end

    always_comb begin
        dot = '0;
        for (int j = 0; j < 16; j++) begin
            dot = dot ^ product[8*j +: 8];
        end
    end

    // ------------------------------------------------------------------------
    // MixColumns and InvMixColumns over 0x11B
    // ------------------------------------------------------------------------

    function automatic logic [7:0] times_two(input logic [7:0] value);
        return {value[6:0], 1'b0} ^ (8'h1b & {8{value[7]}});
    endfunction

    logic [127:0] mix_input;
    logic [127:0] mix_output;

    // InvMixColumns is MixColumns after the mapping a0 ^= 4(a0 ^ a2),
    // a1 ^= 4(a1 ^ a3), a2 ^= 4(a0 ^ a2), a3 ^= 4(a1 ^ a3), so both share one
    // MixColumns array.
    always_comb begin
        for (int c = 0; c < 4; c++) begin
            logic [7:0] even;
            logic [7:0] odd;
            even = times_two(times_two(in_value[32*c +: 8] ^ in_value[32*c+16 +: 8]));
            odd = times_two(times_two(in_value[32*c+8 +: 8] ^ in_value[32*c+24 +: 8]));
            if (!op_select[OP_INVMIX]) begin
                even = '0;
                odd = '0;
            end
            mix_input[32*c +: 8] = in_value[32*c +: 8] ^ even;
            mix_input[32*c+8 +: 8] = in_value[32*c+8 +: 8] ^ odd;
            mix_input[32*c+16 +: 8] = in_value[32*c+16 +: 8] ^ even;
            mix_input[32*c+24 +: 8] = in_value[32*c+24 +: 8] ^ odd;
        end
    end

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            for (int r = 0; r < 4; r++) begin
                logic [7:0] a0;
                logic [7:0] a1;
                logic [7:0] a2;
                logic [7:0] a3;
                a0 = mix_input[32*c + 8*r +: 8];
                a1 = mix_input[32*c + 8*((r+1)%4) +: 8];
                a2 = mix_input[32*c + 8*((r+2)%4) +: 8];
                a3 = mix_input[32*c + 8*((r+3)%4) +: 8];
                mix_output[32*c + 8*r +: 8] = times_two(a0 ^ a1) ^ a1 ^ a2 ^ a3;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Byte moves and reductions
    // ------------------------------------------------------------------------

    logic [127:0] shr_output;
    logic [127:0] perm_output;
    logic [7:0]   byte_sum;
    logic [127:0] selnz_output;

    assign shr_output = 128'({b_reg, in_value} >> (8*byte_select));

    always_comb begin
        byte_sum = '0;
        for (int j = 0; j < 16; j++) begin
            perm_output[8*j +: 8] = in_value[8*perm[4*j +: 4] +: 8];
            byte_sum = byte_sum ^ in_value[8*j +: 8];
            if (k_reg[8*j +: 8] != 8'h00) begin
                selnz_output[8*j +: 8] = in_value[8*j +: 8];
            end else begin
                selnz_output[8*j +: 8] = o_reg[8*j +: 8];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Result select
    // ------------------------------------------------------------------------

    logic [127:0] result;
    logic [127:0] written;

    always_comb begin
        result = '0;
        if (op_select[OP_PASS]) result = result | in_value;
        if (op_select[OP_XORK]) result = result | (in_value ^ k_reg);
        if (op_select[OP_MIX] || op_select[OP_INVMIX]) result = result | mix_output;
        if (op_select[OP_MULC] || op_select[OP_MULK] || op_select[OP_SCALE] || op_select[OP_MULO]) result = result | product;
        if (op_select[OP_MACC]) result = result | (product ^ in_value);
        if (op_select[OP_MACB]) result = result | (product ^ {16{b_reg[7:0]}});
        if (op_select[OP_DOT]) result = result | {16{dot}};
        if (op_select[OP_SHR]) result = result | shr_output;
        if (op_select[OP_PERM]) result = result | perm_output;
        if (op_select[OP_XORO]) result = result | (o_reg ^ in_value);
        if (op_select[OP_SUMB]) result = result | {16{byte_sum}};
        if (op_select[OP_SELNZ]) result = result | selnz_output;
    end

    assign written = result ^ (k_reg & {128{k_xor}});

    // ------------------------------------------------------------------------
    // State update
    // ------------------------------------------------------------------------

    always_ff @(posedge gclk) begin
        if (rst) begin
            o_reg <= '0;
            k_reg <= '0;
            c_reg <= '0;
            b_reg <= '0;
        end else if (execute_valid) begin
            for (int j = 0; j < 16; j++) begin
                if (byte_mask[j]) begin
                    o_reg[8*j +: 8] <= written[8*j +: 8];
                end
            end
            if (k_load) begin
                k_reg <= in_value;
            end
            if (c_load) begin
                c_reg <= in_value;
            end
            if (b_load) begin
                b_reg <= in_value;
            end else if (op_select[OP_MACB]) begin
                b_reg <= {8'h00, b_reg[127:8]};
            end
        end
    end

endmodule
