// ============================================================================
// kvc_victim_check.sv: victim line on every sequence-table fill
// ============================================================================

// The wires are turned into assumptions, assertions and a cover by the proof
// script, because the RTL is read with its own assertions left out.
module kvc_victim_check #(
  parameter int LINES    = 8,
  parameter int CD_SLOTS = 5
) (
  input logic                  clk,
  input logic                  rst,
  input logic                  fill,
  input logic [LINES-1:0]      candidate,
  input logic [LINES-1:0]      line_valid,
  input logic [LINES-1:0][8:0] line_tag,
  input logic                  c_valid,
  input logic [8:0]            c_seq,
  input logic [CD_SLOTS-1:0]   cd_slot_valid,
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

  // The count-down slots fill from the head, so an empty head slot means an
  // empty buffer; the induction for an empty buffer carries this along
  logic gap;

  always_comb begin
    gap = 1'b0;
    for (int i = 1; i < CD_SLOTS; i++) begin
      if (cd_slot_valid[i] && !cd_slot_valid[i - 1]) begin
        gap = 1'b1;
      end
    end
  end

  (* keep *) logic reset_first;
  (* keep *) logic tags_unique;
  (* keep *) logic slots_in_order;
  (* keep *) logic victim_exists;
  (* keep *) logic four_candidates;
  (* keep *) logic five_candidates;
  (* keep *) logic six_when_empty;
  (* keep *) logic stale_line_kept;

  assign reset_first     = started || rst;
  assign tags_unique     = !checked || !repeated;
  assign slots_in_order  = !checked || !gap;
  assign victim_exists   = !checked || !fill || candidate != '0;
  assign four_candidates = !checked || !fill || count >= 4;
  assign five_candidates = !checked || !fill || count >= 5;

  // With the count-down buffer empty a fill comes from a control lookup that
  // misses, so only the two execute lines take a line out, whatever number
  // the head slot holds
  assign six_when_empty  = !checked || !fill || c_valid || count >= 6;

  // A fill into a full cache while the empty head slot's number equals the
  // tag of a line, which stays a candidate
  logic kept;

  always_comb begin
    kept = 1'b0;
    for (int i = 0; i < LINES; i++) begin
      if (line_valid[i] && line_tag[i] == c_seq && candidate[i]) begin
        kept = 1'b1;
      end
    end
  end

  assign stale_line_kept = checked && fill && !c_valid && line_valid == '1 && kept;

endmodule

bind kvc_seqtab kvc_victim_check #(
  .LINES    (LINES),
  .CD_SLOTS (CD_SLOTS)
) u_victim_check (
  .clk           (clk),
  .rst           (rst),
  .fill          (fill),
  .candidate     (candidate),
  .line_valid    (line_valid),
  .line_tag      (line_tag),
  .c_valid       (c_valid),
  .c_seq         (c_seq),
  .cd_slot_valid (cd_slot_valid),
  .xc_valid      (xc_valid),
  .xk_valid      (xk_valid)
);
