// ============================================================================
// kvc_offer_check.sv: table request offer rule, bound into the APB slave
// ============================================================================

// The wires are turned into an assumption and an assertion by the proof
// script, because the RTL is read with its own assertions left out.
module kvc_offer_check (
  input logic clk,
  input logic core_rst,
  input logic seq_req_valid,
  input logic seq_req_ready
);

  // Flops start free except this one, and a core reset opens every trace
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  (* keep *) logic reset_first;
  (* keep *) logic offer_taken;

  assign reset_first = started || core_rst;
  assign offer_taken = !started || !seq_req_valid || seq_req_ready;

endmodule

bind kvc_apb kvc_offer_check u_offer_check (
  .clk           (clk),
  .core_rst      (core_rst),
  .seq_req_valid (seq_req_valid),
  .seq_req_ready (seq_req_ready)
);
