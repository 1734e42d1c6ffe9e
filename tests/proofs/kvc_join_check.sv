// ============================================================================
// kvc_join_check.sv: no join to the last count-down slot
// ============================================================================

// The wires are turned into an assumption and an assertion by the proof
// script, because the RTL is read with its own assertions left out.
module kvc_join_check (
  input logic clk,
  input logic rst,
  input logic join_last
);

  // Flops start free except this one, and a reset opens every trace
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  (* keep *) logic reset_first;
  (* keep *) logic join_never;

  assign reset_first = started || rst;
  assign join_never  = !started || !join_last;

endmodule

bind kvc_seqtab kvc_join_check u_join_check (
  .clk       (clk),
  .rst       (rst),
  .join_last (cd_join[CD_SLOTS-1])
);
