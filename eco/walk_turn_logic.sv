// ============================================================================
// walk_turn_logic.sv: walk turn alone, for the spare cell count
// ============================================================================

// The walk turn of walk_turn.patch cut out of the crossbar, with the
// crossbar's wants, picks, APB turns and loads as inputs.
module walk_turn_logic
  import kvc_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic [BANKS-1:0][XBAR_PORTS-1:0] want,
  input  logic [BANKS-1:0][XBAR_PORTS-1:0] pick_ranked,
  input  logic [BANKS-1:0]                 apb_turn,
  input  logic [BANKS-1:0]                 load,
  output logic [BANKS-1:0][XBAR_PORTS-1:0] pick
);

  logic [BANKS-1:0]            walk_waited;
  logic [BANKS-1:0][LANES-1:0] walk_chosen;
  logic [BANKS-1:0][LANES-1:0] walk_want;
  logic [BANKS-1:0][LANES-1:0] walk_after;
  logic [BANKS-1:0][LANES-1:0] walk_order;
  logic [BANKS-1:0][LANES-1:0] walk_next;
  logic [BANKS-1:0]            walk_turn;

  // Turn and rotation
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      walk_turn[b] = walk_waited[b] && !apb_turn[b] && !want[b][PORT_COMMIT];
      pick[b]      = pick_ranked[b];
      if (walk_turn[b]) begin
        pick[b]                      = '0;
        pick[b][PORT_LANE0 +: LANES] = walk_chosen[b];
      end
      walk_want[b]  = want[b][PORT_LANE0 +: LANES];
      walk_after[b] = walk_want[b] & ~(walk_chosen[b] | (walk_chosen[b] - LANES'(1)));
      walk_order[b] = (walk_after[b] != '0) ? walk_after[b] : walk_want[b];
      walk_next[b]  = walk_order[b] & (~walk_order[b] + LANES'(1));
    end
  end

  // Turn state
  always_ff @(posedge clk) begin
    if (rst) begin
      walk_waited <= '0;
      walk_chosen <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (load[b] && walk_turn[b]) begin
          walk_waited[b] <= 1'b0;
        end else if (load[b] && pick_ranked[b][PORT_MAP] && !apb_turn[b] && walk_want[b] != '0) begin
          walk_waited[b] <= 1'b1;
          walk_chosen[b] <= walk_next[b];
        end
      end
    end
  end

endmodule
