// ============================================================================
// bpe_reset_sync.sv   Two-stage reset synchronizer
// ============================================================================

module bpe_reset_sync (
    input  logic clk,
    input  logic reset_n_in,
    output logic reset_out
);

    logic sync_stage1;
    logic sync_stage2;

    // No asynchronous reset pin exists on the scan flops, so both stages
    // sample the port and the reset is released two edges after it rises.
    always_ff @(posedge clk) begin
        sync_stage1 <= reset_n_in;
        sync_stage2 <= sync_stage1;
    end

    assign reset_out = !sync_stage2;

endmodule
