// ============================================================================
// kvc_victim_check.sv: victim line on every sequence-table fill
// ============================================================================

// The wires are turned into assumptions, assertions and a cover by the proof
// script, because the RTL is read with its own assertions left out.
module kvc_victim_check #(
  parameter int LINES = 8
) (
  input logic                  clk,
  input logic                  rst,
  input logic                  fill,
  input logic [LINES-1:0]      candidate,
  input logic [LINES-1:0]      line_valid,
  input logic [LINES-1:0][8:0] line_tag,
  input logic [LINES-1:0]      hit_c,
  input logic                  c_valid,
  input logic                  xc_valid,
  input logic                  xk_valid
);

  // Flops start free except this one, and a reset opens every trace
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Checked as the RTL assertion is, outside reset
  logic checked;
  int   count;
  logic repeated;

  assign checked = started && !rst;
  assign count   = $countones(candidate);

  // Two valid lines with one tag would let a single lookup take out several
  // candidates, so the induction carries unique tags along as a lemma
  always_comb begin
    repeated = 1'b0;
    for (int i = 0; i < LINES; i++) begin
      for (int j = i + 1; j < LINES; j++) begin
        if (line_valid[i] && line_valid[j] && line_tag[i] == line_tag[j]) begin
          repeated = 1'b1;
        end
      end
    end
  end

  (* keep *) logic reset_first;
  (* keep *) logic tags_unique;
  (* keep *) logic victim_exists;
  (* keep *) logic four_candidates;
  (* keep *) logic five_candidates;
  (* keep *) logic stale_hit;

  assign reset_first     = started || rst;
  assign tags_unique     = !checked || !repeated;
  assign victim_exists   = !checked || !fill || candidate != '0;
  assign four_candidates = !checked || !fill || count >= 4;
  assign five_candidates = !checked || !fill || count >= 5;

  // A fill into a full cache while the idle head slot's number still hits a
  // line, so that the stale compare takes that line out of the candidates
  assign stale_hit = checked && fill && !c_valid && hit_c != '0 && line_valid == '1 &&
                     !xc_valid && !xk_valid;

endmodule

bind kvc_seqtab kvc_victim_check #(
  .LINES (LINES)
) u_victim_check (
  .clk        (clk),
  .rst        (rst),
  .fill       (fill),
  .candidate  (candidate),
  .line_valid (line_valid),
  .line_tag   (line_tag),
  .hit_c      (hit_c),
  .c_valid    (c_valid),
  .xc_valid   (xc_valid),
  .xk_valid   (xk_valid)
);
