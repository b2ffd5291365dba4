// ============================================================================
// bpe_gf_mul.sv   GF(2^8) multiplier with precomputed reduction constants
// ============================================================================

module bpe_gf_mul (
    input  logic [7:0]  a,
    input  logic [7:0]  b,
    input  logic [55:0] constants,
    output logic [7:0]  product
);

    logic [14:0] carryless;

    // Carry-less product
    always_comb begin
        carryless = '0;
        for (int i = 0; i < 8; i++) begin
            carryless = carryless ^ ({7'b0, a & {8{b[i]}}} << i);
        end
    end

    // Fold bits 8 to 14 with x^8 to x^14 mod p
    always_comb begin
        product = carryless[7:0];
        for (int k = 0; k < 7; k++) begin
            product = product ^ (constants[8*k +: 8] & {8{carryless[8+k]}});
        end
    end

endmodule
