// ============================================================================
// fakeregfile_128x64.sv: simulation model of the 128x64 1R1W register file
// ============================================================================

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,

  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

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

  function automatic logic [63:0] stored_word(logic [6:0] word_addr);
    logic [63:0] word;
    word = memory[word_addr];
    if (stuck && 32'(word_addr) == stuck_addr && stuck_bit < 64) begin
      word[stuck_bit[5:0]] = stuck_value;
    end
    return word;
  endfunction

  // ==========================================================================
  // Write port, bit mask high writes
  // ==========================================================================
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // ==========================================================================
  // Read port, data registered at the clock edge
  // ==========================================================================
  // A read of the word written at the same edge returns the old word. Read
  // data changes only on a read.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= stored_word(raddr_in);
    end
  end

endmodule
