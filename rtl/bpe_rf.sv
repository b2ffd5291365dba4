// ============================================================================
// bpe_rf.sv   Register file of eight 128-bit entries
// ============================================================================

module bpe_rf (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         issue,
    input  logic [63:0]  issue_word,

    input  logic         t1_want,
    input  logic [2:0]   t1_address,
    input  logic         la_want,
    input  logic [2:0]   la_address,
    input  logic         t2_want,
    input  logic [2:0]   t2_address,
    input  logic         lb_want,
    input  logic [2:0]   lb_address,
    input  logic         t3_want,
    input  logic [2:0]   t3_address,
    output logic [127:0] port0_data,
    output logic [127:0] port1_data,
    output logic [127:0] port2_data,

    input  logic [127:0] t1_e0,
    input  logic [127:0] la_e0,
    input  logic [127:0] t2_e0,
    input  logic [127:0] t2_e1,
    input  logic [127:0] lb_e0,
    input  logic [127:0] t3_e0,
    input  logic [127:0] t3_e1,
    input  logic [127:0] pbr,

    input  logic         host_enable,
    input  logic         host_write,
    input  logic [2:0]   host_address,
    input  logic [127:0] host_write_data,
    output logic [127:0] host_read_data
);

    logic         gclk;
    logic         write0;
    logic         write1;
    logic [2:0]   write0_address;
    logic [2:0]   write1_address;
    logic [2:0]   write0_source;
    logic [2:0]   write1_source;
    logic [2:0]   read2_address;
    logic         host_store;

    logic [127:0] entry [8];
    logic [127:0] write0_data;
    logic [127:0] write1_data;
    logic [2:0]   port0_address;
    logic [2:0]   port1_address;
    logic [2:0]   port2_address;

    // ------------------------------------------------------------------------
    // Step fields
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            write0 <= 1'b0;
            write1 <= 1'b0;
        end else begin
            write0 <= issue && issue_word[27];
            write1 <= issue && issue_word[20];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            write0_address <= 3'd0;
            write0_source  <= 3'd0;
            write1_address <= 3'd0;
            write1_source  <= 3'd0;
            read2_address  <= 3'd0;
        end else if (issue) begin
            write0_address <= issue_word[26:24];
            write0_source  <= issue_word[23:21];
            write1_address <= issue_word[19:17];
            write1_source  <= issue_word[16:14];
            read2_address  <= issue_word[5:3];
        end
    end

    // ------------------------------------------------------------------------
    // Read ports
    // ------------------------------------------------------------------------

    // The table layer of each pair has the port when both units want it
    assign port0_address = t1_want ? t1_address : la_address;
    assign port1_address = t2_want ? t2_address : lb_address;
    assign port2_address = t3_want ? t3_address : read2_address;

    assign port0_data     = entry[port0_address];
    assign port1_data     = entry[port1_address];
    assign port2_data     = entry[port2_address];
    assign host_read_data = entry[host_address];

    // ------------------------------------------------------------------------
    // Write ports
    // ------------------------------------------------------------------------

    function automatic logic [127:0] select_source(
        input logic [2:0]   code,
        input logic [127:0] source0,
        input logic [127:0] source1,
        input logic [127:0] source2,
        input logic [127:0] source3,
        input logic [127:0] source4,
        input logic [127:0] source5,
        input logic [127:0] source6,
        input logic [127:0] source7
    );
        case (code)
            3'd0:    return source0;
            3'd1:    return source1;
            3'd2:    return source2;
            3'd3:    return source3;
            3'd4:    return source4;
            3'd5:    return source5;
            3'd6:    return source6;
            default: return source7;
        endcase
    endfunction

    assign write0_data = select_source(write0_source, t1_e0, la_e0, t2_e0, t2_e1, lb_e0, t3_e0, t3_e1, pbr);
    assign write1_data = select_source(write1_source, t1_e0, la_e0, t2_e0, t2_e1, lb_e0, t3_e0, t3_e1, pbr);
    assign host_store  = host_enable && host_write;

    bpe_clock_gate u_gate (
        .clk         (clk),
        .enable      (write0 || write1 || host_store),
        .test_enable (scan_en),
        .gated_clk   (gclk)
    );

    // Entries are program memory and keep their contents through reset.
    // Port 1 is written last, so it wins when both ports name one entry.
    always_ff @(posedge gclk) begin
        for (int index = 0; index < 8; index++) begin
            if (host_store && host_address == 3'(index)) begin
                entry[index] <= host_write_data;
            end
            if (write0 && write0_address == 3'(index)) begin
                entry[index] <= write0_data;
            end
            if (write1 && write1_address == 3'(index)) begin
                entry[index] <= write1_data;
            end
        end
    end

endmodule
