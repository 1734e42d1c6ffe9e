// ============================================================================
// fakeram_256x64.sv: simulation model of the 256x64 SRAM macro
// ============================================================================

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];

  // ==========================================================================
  // Stuck bit from the command line
  // ==========================================================================
  bit          stuck;
  int unsigned stuck_addr;
  int unsigned stuck_bit;
  bit          stuck_value;

  kvc_stuck_bit u_stuck (
    .active (stuck),
    .word   (stuck_addr),
    .index  (stuck_bit),
    .value  (stuck_value)
  );

  function automatic logic [63:0] stored_word(logic [7:0] word_addr);
    logic [63:0] word;
    word = memory[word_addr];
    if (stuck && 32'(word_addr) == stuck_addr && stuck_bit < 64) begin
      word[stuck_bit[5:0]] = stuck_value;
    end
    return word;
  endfunction

  // ==========================================================================
  // Single port, read data registered at the clock edge
  // ==========================================================================
  // Read data changes only on a read; a write or an idle cycle keeps it.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= stored_word(addr_in);
    end
  end

endmodule
