// ============================================================================
// kvc_stuck_bit.sv: stuck-bit selection for the macro models
// ============================================================================

module kvc_stuck_bit (
  output bit          active,
  output int unsigned word,
  output int unsigned index,
  output bit          value
);

  string pattern;

  // The macro is selected when its instance path holds the pattern
  function automatic bit path_contains(string path, string part);
    for (int i = 0; i + part.len() <= path.len(); i++) begin
      if (path.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    int unsigned stuck_value;

    active      = 1'b0;
    word        = 0;
    index       = 0;
    stuck_value = 0;
    if ($value$plusargs("stuck_macro=%s", pattern) && pattern.len() > 0) begin
      active = path_contains($sformatf("%m"), pattern);
      void'($value$plusargs("stuck_addr=%d", word));
      void'($value$plusargs("stuck_bit=%d", index));
      void'($value$plusargs("stuck_value=%d", stuck_value));
    end
    value = (stuck_value != 0);
  end

endmodule
