// ============================================================================
// bpe_gf_constants.sv   Reduction constants x^8 to x^14 for LA
// ============================================================================

module bpe_gf_constants (
    input  logic        clk,
    input  logic        gated_clk,
    input  logic        rst,
    input  logic [7:0]  poly,
    input  logic        poly_write,
    output logic        busy,
    output logic [55:0] constants
);

    logic [2:0] remaining;

    // Sequence counter
    // It runs on the root clock because busy keeps the unit gate open.
    always_ff @(posedge clk) begin
        if (rst || poly_write) begin
            remaining <= 3'd7;
        end else if (remaining != 3'd0) begin
            remaining <= remaining - 3'd1;
        end
    end

    assign busy = poly_write || (remaining != 3'd0);

    // Constant chain
    // Every busy cycle reloads x^8 from the polynomial and multiplies each
    // constant by x into the next, so x^14 is settled after eight cycles even
    // when the new polynomial shows up one cycle after the write pulse.
    always_ff @(posedge gated_clk) begin
        if (rst) begin
            constants[7:0] <= poly;
            constants[55:8] <= '0;
        end else if (busy) begin
            constants[7:0] <= poly;
            for (int k = 1; k < 7; k++) begin
                constants[8*k +: 8] <= {constants[8*k-2 -: 7], 1'b0} ^ (poly & {8{constants[8*k-1]}});
            end
        end
    end

endmodule
