// ============================================================================
// bpe_agu.sv   Four payload buffer address generators
// ============================================================================

module bpe_agu (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         issue,
    input  logic [63:0]  issue_word,

    input  logic         host_write,
    input  logic [1:0]   host_agu,
    input  logic [1:0]   host_field,
    input  logic [7:0]   host_write_data,

    output logic [127:0] agu_registers_flat,
    output logic [7:0]   execute_address
);

    localparam int FIELD_PTR   = 0;
    localparam int FIELD_START = 1;
    localparam int FIELD_END   = 2;
    localparam int FIELD_STEP  = 3;

    logic       gclk;
    logic       execute_advance;
    logic [1:0] execute_agu;
    logic [2:0] issue_pbop;

    logic [7:0] pointer [4];
    logic [7:0] ring_start [4];
    logic [7:0] ring_end [4];
    logic [7:0] ring_step [4];
    logic [7:0] pointer_next;

    // ------------------------------------------------------------------------
    // Issue
    // ------------------------------------------------------------------------

    // Every operation but NONE, IN_REG and the reserved code moves the pointer
    assign issue_pbop = issue_word[13:11];

    always_ff @(posedge clk) begin
        if (rst) begin
            execute_advance <= 1'b0;
            execute_agu     <= 2'd0;
        end else begin
            execute_advance <= issue && issue_pbop != 3'd0 && issue_pbop != 3'd6 && issue_pbop != 3'd7;
            if (issue) begin
                execute_agu <= issue_word[10:9];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Execute
    // ------------------------------------------------------------------------

    assign execute_address = pointer[execute_agu];

    always_comb begin
        if (pointer[execute_agu] == ring_end[execute_agu]) begin
            pointer_next = ring_start[execute_agu];
        end else begin
            pointer_next = pointer[execute_agu] + ring_step[execute_agu];
        end
    end

    bpe_clock_gate u_gate (
        .clk         (clk),
        .enable      (execute_advance || host_write || rst),
        .test_enable (scan_en),
        .gated_clk   (gclk)
    );

    always_ff @(posedge gclk) begin
        if (rst) begin
            for (int agu = 0; agu < 4; agu++) begin
                pointer[agu]    <= 8'd0;
                ring_start[agu] <= 8'd0;
                ring_end[agu]   <= 8'd0;
                ring_step[agu]  <= 8'd0;
            end
        end else if (host_write) begin
            case (host_field)
                2'd0:    pointer[host_agu]    <= host_write_data;
                2'd1:    ring_start[host_agu] <= host_write_data;
                2'd2:    ring_end[host_agu]   <= host_write_data;
                default: ring_step[host_agu]  <= host_write_data;
            endcase
        end else if (execute_advance) begin
            pointer[execute_agu] <= pointer_next;
        end
    end

    // ------------------------------------------------------------------------
    // Host view
    // ------------------------------------------------------------------------

    always_comb begin
        for (int agu = 0; agu < 4; agu++) begin
            agu_registers_flat[(agu*4+FIELD_PTR)*8 +: 8]   = pointer[agu];
            agu_registers_flat[(agu*4+FIELD_START)*8 +: 8] = ring_start[agu];
            agu_registers_flat[(agu*4+FIELD_END)*8 +: 8]   = ring_end[agu];
            agu_registers_flat[(agu*4+FIELD_STEP)*8 +: 8]  = ring_step[agu];
        end
    end

endmodule
