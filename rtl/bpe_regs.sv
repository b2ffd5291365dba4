// ============================================================================
// bpe_regs.sv   Registers, layer configurations and host windows
// ============================================================================

module bpe_regs #(
    parameter int LANES = 4
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         request_valid,
    input  logic         request_write,
    input  logic [15:0]  request_address,
    input  logic [31:0]  request_write_data,
    input  logic         request_strobe_ok,
    output logic         response_valid,
    output logic         response_error,
    output logic [31:0]  response_read_data,
    output logic         core_busy,
    output logic         core_done_irq,

    output logic         start,
    output logic         halt_request,
    output logic [6:0]   start_pc,
    output logic [27:0]  loop_start_flat,
    output logic [63:0]  loop_count_flat,
    input  logic         running,
    input  logic         done_pulse,
    input  logic [6:0]   pc,

    output logic [511:0] t1_configs,
    output logic [511:0] la_configs,
    output logic [511:0] t2_configs,
    output logic [511:0] lb_configs,
    output logic [511:0] t3_configs,
    output logic [7:0]   la_poly,
    output logic         la_poly_write,
    output logic [63:0]  la_perm,

    output logic         crc_stream,
    output logic         crc_clear,
    output logic         crc_reflected,
    output logic [1:0]   crc_width,
    output logic [31:0]  crc_init,
    output logic [31:0]  crc_xorout,
    input  logic         crc_push,
    input  logic [31:0]  crc_result,

    output logic         host_write,
    output logic [31:0]  host_word_data,
    output logic [63:0]  host_program_data,
    output logic [127:0] host_entry_data,
    output logic         host_program_enable,
    output logic [6:0]   host_program_address,
    input  logic [63:0]  host_program_read_data,
    output logic         host_payload_enable,
    output logic [7:0]   host_payload_address,
    input  logic [127:0] host_payload_read_data,
    output logic         host_rf_enable,
    output logic [2:0]   host_rf_address,
    input  logic [127:0] host_rf_read_data,
    output logic         host_t1_enable,
    output logic         host_t2_enable,
    output logic         host_t3_enable,
    output logic [1:0]   host_table_lane,
    output logic [7:0]   host_table_address,
    input  logic [31:0]  host_t1_read_data,
    input  logic [31:0]  host_t2_read_data,
    input  logic [31:0]  host_t3_read_data,
    output logic         host_agu_write,
    output logic [1:0]   host_agu,
    output logic [1:0]   host_agu_field,
    input  logic [127:0] agu_registers_flat
);

    // Register word indices (byte address / 4)
    localparam logic [9:0] INDEX_ID         = 10'd0;
    localparam logic [9:0] INDEX_CTRL       = 10'd1;
    localparam logic [9:0] INDEX_STATUS     = 10'd2;
    localparam logic [9:0] INDEX_START_PC   = 10'd3;
    localparam logic [9:0] INDEX_LA_POLY    = 10'd4;
    localparam logic [9:0] INDEX_PERM_LO    = 10'd5;
    localparam logic [9:0] INDEX_PERM_HI    = 10'd6;
    localparam logic [9:0] INDEX_CRC_CTRL   = 10'd8;
    localparam logic [9:0] INDEX_CRC_INIT   = 10'd9;
    localparam logic [9:0] INDEX_CRC_XOROUT = 10'd10;
    localparam logic [9:0] INDEX_CRC_FRAMES = 10'd11;
    localparam logic [9:0] INDEX_CRC_LAST   = 10'd12;

    localparam logic [31:0] ID_VALUE = {16'h4250, 8'h01, 8'(LANES)};

    logic         gclk;
    logic         request_seen;
    logic         take;
    logic         perform;
    logic         finish;
    logic         response_first;

    logic         op_write;
    logic [15:0]  op_address;
    logic [31:0]  op_data;
    logic         op_strobe_ok;

    logic [9:0]   index;
    logic         in_registers;
    logic         in_program;
    logic         in_payload;
    logic         in_rf;
    logic         in_table;
    logic [1:0]   table_layer;
    logic         is_loop;
    logic         is_agu;
    logic         is_config;
    logic [2:0]   config_layer;
    logic [2:0]   config_index;
    logic         config_half;
    logic         known_register;
    logic         read_only;
    logic         halted_only;
    logic         in_window;
    logic         last_part;
    logic [1:0]   staging_part;
    logic [3:0]   agu_slot;
    logic         error;
    logic         store;
    logic         access;
    logic [31:0]  register_word;

    logic         error_held;
    logic [31:0]  register_word_held;
    logic         read_program;
    logic         read_payload;
    logic         read_t1;
    logic         read_t2;
    logic         read_t3;
    logic [31:0]  read_result;

    logic         irq_enable;
    logic         done;
    logic [95:0]  staging;
    logic [6:0]   loop_start [4];
    logic [15:0]  loop_count [4];
    logic [31:0]  la_perm_low;
    logic [31:0]  la_perm_high;
    logic [31:0]  crc_frames;
    logic [31:0]  crc_last;
    logic [63:0]  config_word [5][8];

    // ------------------------------------------------------------------------
    // Request take
    // ------------------------------------------------------------------------

    // A request is taken at the first edge that sees it. One that is already
    // present when reset ends counts as seen, so it is never performed.
    assign take = request_valid && !request_seen;

    always_ff @(posedge clk) begin
        if (rst) begin
            request_seen   <= 1'b1;
            perform        <= 1'b0;
            finish         <= 1'b0;
            response_valid <= 1'b0;
            response_first <= 1'b0;
        end else begin
            request_seen   <= request_valid;
            perform        <= take;
            finish         <= perform;
            response_valid <= finish || response_first;
            response_first <= finish;
        end
    end

    // The response stands for two cycles from the third edge, so exactly one
    // host clock edge samples it.
    assign core_busy = perform || finish || response_valid;

    bpe_clock_gate u_gate (
        .clk         (clk),
        .enable      (take || perform || finish || done_pulse || crc_push || rst),
        .test_enable (scan_en),
        .gated_clk   (gclk)
    );

    always_ff @(posedge gclk) begin
        if (rst) begin
            op_write     <= 1'b0;
            op_address   <= '0;
            op_data      <= '0;
            op_strobe_ok <= 1'b0;
        end else if (take) begin
            op_write     <= request_write;
            op_address   <= request_address;
            op_data      <= request_write_data;
            op_strobe_ok <= request_strobe_ok;
        end
    end

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------

    assign index        = op_address[11:2];
    assign in_registers = op_address[15:12] == 4'h0;
    assign in_program   = op_address[15:10] == 6'b0001_00;
    assign in_payload   = op_address[15:12] == 4'h2;
    assign in_rf        = op_address[15:7] == 9'b0011_0000_0;
    assign table_layer  = 2'(op_address[15:12] - 4'h4);
    assign in_table     = (op_address[15:12] == 4'h4 || op_address[15:12] == 4'h5 || op_address[15:12] == 4'h6)
                       && 32'(op_address[11:10]) < LANES;

    assign is_loop      = index[9:3] == 7'd2;
    assign is_agu       = index >= 10'd24 && index <= 10'd39;
    assign is_config    = index >= 10'd64 && index <= 10'd143;
    assign config_layer = 3'(index[9:4] - 6'd4);
    assign config_index = index[3:1];
    assign config_half  = index[0];

    always_comb begin
        case (index)
            INDEX_ID, INDEX_CTRL, INDEX_STATUS, INDEX_START_PC, INDEX_LA_POLY, INDEX_PERM_LO, INDEX_PERM_HI,
            INDEX_CRC_CTRL, INDEX_CRC_INIT, INDEX_CRC_XOROUT, INDEX_CRC_FRAMES, INDEX_CRC_LAST:
                known_register = 1'b1;
            default:
                known_register = is_loop || is_agu || is_config;
        endcase
    end

    assign read_only   = index == INDEX_ID || index == INDEX_CRC_FRAMES || index == INDEX_CRC_LAST;
    assign halted_only = index != INDEX_CTRL && index != INDEX_STATUS;
    assign in_window   = in_program || in_payload || in_rf || in_table;

    // Wide entries are written from the staging register with the last part
    assign last_part    = in_program ? op_address[2] : op_address[3:2] == 2'd3;
    assign staging_part = in_program ? 2'd0 : op_address[3:2];

    always_comb begin
        error = 1'b0;
        if (in_registers) begin
            if (!known_register) begin
                error = 1'b1;
            end else if (op_write && (read_only || (halted_only && running))) begin
                error = 1'b1;
            end else if (op_write && index == INDEX_CTRL && op_data[4] && running) begin
                error = 1'b1;
            end
        end else if (in_window) begin
            error = running;
        end else begin
            error = 1'b1;
        end
        if (op_write && !op_strobe_ok) begin
            error = 1'b1;
        end
    end

    assign store  = perform && op_write && !error;
    assign access = perform && !error;

    // ------------------------------------------------------------------------
    // Control pulses
    // ------------------------------------------------------------------------

    // START acts only while halted and HALT only while running
    assign start        = store && in_registers && index == INDEX_CTRL && op_data[0] && !running;
    assign halt_request = store && in_registers && index == INDEX_CTRL && op_data[1] && running;

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    always_ff @(posedge gclk) begin
        if (rst) begin
            crc_stream    <= 1'b0;
            irq_enable    <= 1'b0;
            crc_clear     <= 1'b0;
            la_poly_write <= 1'b0;
            done          <= 1'b0;
            start_pc      <= 7'd0;
            la_poly       <= 8'd0;
            la_perm_low   <= 32'd0;
            la_perm_high  <= 32'd0;
            crc_reflected <= 1'b0;
            crc_width     <= 2'd0;
            crc_init      <= 32'd0;
            crc_xorout    <= 32'd0;
            crc_frames    <= 32'd0;
            crc_last      <= 32'd0;
        end else begin
            // CRC_CLEAR and LA_POLY act in the cycle after the write, when the
            // new register values stand
            crc_clear     <= store && in_registers && index == INDEX_CTRL && op_data[4];
            la_poly_write <= store && in_registers && index == INDEX_LA_POLY;

            if (done_pulse) begin
                done <= 1'b1;
            end else if (store && in_registers && index == INDEX_STATUS && op_data[1]) begin
                done <= 1'b0;
            end

            if (crc_push) begin
                crc_frames <= crc_frames + 32'd1;
                crc_last   <= crc_result;
            end

            if (store && in_registers) begin
                case (index)
                    INDEX_CTRL: begin
                        crc_stream <= op_data[2];
                        irq_enable <= op_data[3];
                    end
                    INDEX_START_PC: begin
                        start_pc <= op_data[6:0];
                    end
                    INDEX_LA_POLY: begin
                        la_poly <= op_data[7:0];
                    end
                    INDEX_PERM_LO: begin
                        la_perm_low <= op_data;
                    end
                    INDEX_PERM_HI: begin
                        la_perm_high <= op_data;
                    end
                    INDEX_CRC_CTRL: begin
                        crc_reflected <= op_data[0];
                        crc_width     <= op_data[2:1];
                    end
                    INDEX_CRC_INIT: begin
                        crc_init <= op_data;
                    end
                    INDEX_CRC_XOROUT: begin
                        crc_xorout <= op_data;
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

    always_ff @(posedge gclk) begin
        for (int loop = 0; loop < 4; loop++) begin
            if (rst) begin
                loop_start[loop] <= 7'd0;
                loop_count[loop] <= 16'd0;
            end else if (store && in_registers && is_loop && index[2:1] == 2'(loop)) begin
                if (index[0]) begin
                    loop_count[loop] <= op_data[15:0];
                end else begin
                    loop_start[loop] <= op_data[6:0];
                end
            end
        end
    end

    always_ff @(posedge gclk) begin
        for (int layer = 0; layer < 5; layer++) begin
            for (int slot = 0; slot < 8; slot++) begin
                if (rst) begin
                    config_word[layer][slot] <= 64'd0;
                end else if (store && in_registers && is_config && config_layer == 3'(layer) && config_index == 3'(slot)) begin
                    if (config_half) begin
                        config_word[layer][slot][63:32] <= op_data;
                    end else begin
                        config_word[layer][slot][31:0] <= op_data;
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            core_done_irq <= 1'b0;
        end else begin
            core_done_irq <= done && irq_enable;
        end
    end

    always_comb begin
        for (int loop = 0; loop < 4; loop++) begin
            loop_start_flat[loop*7 +: 7]   = loop_start[loop];
            loop_count_flat[loop*16 +: 16] = loop_count[loop];
        end
        for (int slot = 0; slot < 8; slot++) begin
            t1_configs[slot*64 +: 64] = config_word[0][slot];
            la_configs[slot*64 +: 64] = config_word[1][slot];
            t2_configs[slot*64 +: 64] = config_word[2][slot];
            lb_configs[slot*64 +: 64] = config_word[3][slot];
            t3_configs[slot*64 +: 64] = config_word[4][slot];
        end
    end

    assign la_perm = {la_perm_high, la_perm_low};

    // ------------------------------------------------------------------------
    // Host windows
    // ------------------------------------------------------------------------

    assign host_write           = op_write;
    assign host_word_data       = op_data;
    assign host_program_data    = {op_data, staging[31:0]};
    assign host_entry_data      = {op_data, staging};
    assign host_program_address = op_address[9:3];
    assign host_payload_address = op_address[11:4];
    assign host_rf_address      = op_address[6:4];
    assign host_table_lane      = op_address[11:10];
    assign host_table_address   = op_address[9:2];

    // A write to any part but the last only fills the staging register
    assign host_program_enable = access && in_program && (!op_write || last_part);
    assign host_payload_enable = access && in_payload && (!op_write || last_part);
    assign host_rf_enable      = access && in_rf && (!op_write || last_part);
    assign host_t1_enable      = access && in_table && table_layer == 2'd0;
    assign host_t2_enable      = access && in_table && table_layer == 2'd1;
    assign host_t3_enable      = access && in_table && table_layer == 2'd2;

    assign host_agu_write = store && in_registers && is_agu;
    assign host_agu       = 2'(op_address[7:4] - 4'h6);
    assign host_agu_field = op_address[3:2];
    assign agu_slot       = 4'(index - 10'd24);

    always_ff @(posedge gclk) begin
        if (rst) begin
            staging <= '0;
        end else if (store && (in_program || in_payload || in_rf) && !last_part) begin
            case (staging_part)
                2'd0:    staging[31:0]  <= op_data;
                2'd1:    staging[63:32] <= op_data;
                default: staging[95:64] <= op_data;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    always_comb begin
        register_word = 32'd0;
        if (in_rf) begin
            register_word = host_rf_read_data[op_address[3:2]*32 +: 32];
        end else if (is_loop) begin
            if (index[0]) begin
                register_word = 32'(loop_count[index[2:1]]);
            end else begin
                register_word = 32'(loop_start[index[2:1]]);
            end
        end else if (is_agu) begin
            register_word = 32'(agu_registers_flat[agu_slot*8 +: 8]);
        end else if (is_config) begin
            register_word = config_word[config_layer][config_index][config_half*32 +: 32];
        end else begin
            case (index)
                INDEX_ID:         register_word = ID_VALUE;
                INDEX_CTRL:       register_word = {28'd0, irq_enable, crc_stream, 2'd0};
                INDEX_STATUS:     register_word = {17'd0, pc, 6'd0, done, running};
                INDEX_START_PC:   register_word = {25'd0, start_pc};
                INDEX_LA_POLY:    register_word = {24'd0, la_poly};
                INDEX_PERM_LO:    register_word = la_perm_low;
                INDEX_PERM_HI:    register_word = la_perm_high;
                INDEX_CRC_CTRL:   register_word = {29'd0, crc_width, crc_reflected};
                INDEX_CRC_INIT:   register_word = crc_init;
                INDEX_CRC_XOROUT: register_word = crc_xorout;
                INDEX_CRC_FRAMES: register_word = crc_frames;
                INDEX_CRC_LAST:   register_word = crc_last;
                default:          register_word = 32'd0;
            endcase
        end
    end

    always_ff @(posedge gclk) begin
        if (rst) begin
            error_held         <= 1'b0;
            register_word_held <= 32'd0;
            read_program       <= 1'b0;
            read_payload       <= 1'b0;
            read_t1            <= 1'b0;
            read_t2            <= 1'b0;
            read_t3            <= 1'b0;
        end else if (perform) begin
            error_held         <= error;
            register_word_held <= (op_write || error) ? 32'd0 : register_word;
            read_program       <= host_program_enable && !op_write;
            read_payload       <= host_payload_enable && !op_write;
            read_t1            <= host_t1_enable && !op_write;
            read_t2            <= host_t2_enable && !op_write;
            read_t3            <= host_t3_enable && !op_write;
        end
    end

    // Macro read data is used only in the cycle after its enabled read
    always_comb begin
        if (read_program) begin
            read_result = host_program_read_data[op_address[2]*32 +: 32];
        end else if (read_payload) begin
            read_result = host_payload_read_data[op_address[3:2]*32 +: 32];
        end else if (read_t1) begin
            read_result = host_t1_read_data;
        end else if (read_t2) begin
            read_result = host_t2_read_data;
        end else if (read_t3) begin
            read_result = host_t3_read_data;
        end else begin
            read_result = register_word_held;
        end
    end

    always_ff @(posedge gclk) begin
        if (rst) begin
            response_error     <= 1'b0;
            response_read_data <= 32'd0;
        end else if (finish) begin
            response_error     <= error_held;
            response_read_data <= read_result;
        end
    end

endmodule
