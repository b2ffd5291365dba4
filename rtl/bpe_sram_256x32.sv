// ============================================================================
// bpe_sram_256x32.sv   Table lane macro wrapper
// ============================================================================

module bpe_sram_256x32 (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        rst,
    input  logic        enable,
    input  logic        write,
    input  logic [7:0]  address,
    input  logic [31:0] write_data,
    output logic [31:0] read_data,
    input  logic        read_used
);

    logic read_pending;
    logic macro_clk;

    // The macro ignores an edge with ce_in low, so its clock stops in
    // every cycle without an access.
    bpe_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable || rst),
        .test_enable (scan_en),
        .gated_clk   (macro_clk)
    );

    fakeram7_256x32 u_macro (
        .clk     (macro_clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

    // Memory-enable rule: every enabled read is consumed in the next cycle,
    // and read data is consumed only in the cycle after an enabled read.
    // The checks start once a reset has been seen, because the state before
    // the first reset is arbitrary.
    logic checks_armed = 1'b0;

    always_ff @(posedge clk) begin
        if (rst) begin
            checks_armed <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        read_pending <= enable && !write;
        if (checks_armed && !rst && read_pending) begin
            assert (read_used)
                else $error("%m: macro read with unused data");
        end
        if (checks_armed && !rst && !read_pending) begin
            assert (!read_used)
                else $error("%m: read data used without a read");
        end
    end

endmodule
