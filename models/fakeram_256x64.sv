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
  int unsigned stuck_value;
  string       stuck_macro;

  function automatic bit path_contains(string path, string pattern);
    for (int i = 0; i + pattern.len() <= path.len(); i++) begin
      if (path.substr(i, i + pattern.len() - 1) == pattern) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    stuck       = 1'b0;
    stuck_addr  = 0;
    stuck_bit   = 0;
    stuck_value = 0;
    if ($value$plusargs("stuck_macro=%s", stuck_macro) && stuck_macro.len() > 0) begin
      stuck = path_contains($sformatf("%m"), stuck_macro);
      void'($value$plusargs("stuck_addr=%d", stuck_addr));
      void'($value$plusargs("stuck_bit=%d", stuck_bit));
      void'($value$plusargs("stuck_value=%d", stuck_value));
    end
  end

  function automatic logic [63:0] stored_word(logic [7:0] word_addr);
    logic [63:0] word;
    word = memory[word_addr];
    if (stuck && 32'(word_addr) == stuck_addr && stuck_bit < 64) begin
      word[stuck_bit[5:0]] = (stuck_value != 0);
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
