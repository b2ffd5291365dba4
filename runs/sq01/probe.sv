// ============================================================================
// probe.sv   Sequencer and host edges, bound into the locked bench (run sq01)
// ============================================================================
//
// Prints, for every program run, the clk edges (counted from the handshake
// of the CTRL write that starts it) at which STATUS.RUNNING rises, the first
// and last issue cycles begin and RUNNING falls, the number of issues, and
// for every host halt the edge at which it acts. Built beside the bench as
// runs/sq01.rst gives; it is not part of the bench or of any check.

module bpe_probe;
  longint cyc = 0;
  longint h_edge = -1, r_edge = -1, first_issue = -1, last_issue = -1, done_edge = -1;
  longint issues = 0;
  logic running_q = 0;
  longint aw_edge = -1, w_edge = -1;
  always @(posedge bpe_tb.dut.s_axil_aclk) begin
    if (bpe_tb.dut.s_axil_awvalid && bpe_tb.dut.s_axil_awready) aw_edge <= cyc;
    if (bpe_tb.dut.s_axil_wvalid && bpe_tb.dut.s_axil_wready) w_edge <= cyc;
    // request launched at this edge (request_valid rises): H is the later beat's edge
    if (bpe_tb.dut.u_axil.launch_write && bpe_tb.dut.u_axil.write_address[11:0] == 12'h004
        && bpe_tb.dut.u_axil.write_data[0]) begin
      h_edge <= (aw_edge > w_edge) ? aw_edge : w_edge;
      $display("PROBE start write: handshake %0d, request sent at %0d", (aw_edge > w_edge) ? aw_edge : w_edge, cyc);
    end
  end
  longint hh_edge = -1;
  always @(posedge bpe_tb.dut.s_axil_aclk) begin
    if (bpe_tb.dut.u_axil.launch_write && bpe_tb.dut.u_axil.write_address == 16'h0004
        && bpe_tb.dut.u_axil.write_data[1]) hh_edge <= (aw_edge > w_edge) ? aw_edge : w_edge;
  end
  always @(posedge bpe_tb.dut.clk) begin
    cyc <= cyc + 1;
    if (bpe_tb.dut.u_seq.halt_request)
      $display("PROBE halt acts in the cycle that begins at HH+%0d (issue in it %0d, waiting %0d)", cyc - 1 - hh_edge,
               bpe_tb.dut.u_seq.issue, bpe_tb.dut.u_seq.waiting);
    // values sampled here are those of the cycle that began at edge cyc-1 .. this edge is cyc
    if (bpe_tb.dut.u_seq.issue) begin
      if (issues == 0) first_issue <= cyc - 1;
      last_issue <= cyc - 1;
      issues <= issues + 1;
    end
    running_q <= bpe_tb.dut.u_seq.running;
    if (bpe_tb.dut.u_seq.running && !running_q) begin
      r_edge <= cyc - 1;  // running became 1 at the previous edge
      issues <= bpe_tb.dut.u_seq.issue ? 1 : 0;
      if (bpe_tb.dut.u_seq.issue) begin first_issue <= cyc - 1; last_issue <= cyc - 1; end
      else first_issue <= -1;
    end
    if (!bpe_tb.dut.u_seq.running && running_q) begin
      $display("PROBE running fell at HH+%0d", cyc - 1 - hh_edge);
      $display("PROBE H=%0d running_set=H+%0d first_issue_cycle_begins=H+%0d issues=%0d last_issue_cycle_begins=L=H+%0d running_fell=H+%0d (L+%0d)",
               h_edge, r_edge - h_edge, first_issue - h_edge, issues, last_issue - h_edge, cyc - 1 - h_edge, cyc - 1 - last_issue);
    end
  end
endmodule
bind bpe_tb bpe_probe u_probe();
