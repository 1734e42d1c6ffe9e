// ==========================================================================
// pattern_tb.sv: scan patterns applied to the netlist vector by vector
// ==========================================================================
`timescale 1ns/1ps

module pattern_tb;

  // ========================================================================
  // Port bits
  // ========================================================================
  // The tables below list the members of the two structures in the same
  // order; the vector file names each bit and is mapped through them.
  typedef struct packed {
    logic         core_rst_n;
    logic         sched_valid;
    logic [127:0] sched_data;
    logic         adm_req_valid;
    logic [8:0]   adm_req_seq;
    logic         desc_ready;
    logic         cpl_valid;
    logic [31:0]  cpl_data;
    logic         apb_presetn;
    logic         apb_psel;
    logic         apb_penable;
    logic         apb_pwrite;
    logic [11:0]  apb_paddr;
    logic [31:0]  apb_pwdata;
    logic         tap_trst_n;
    logic         tap_tms;
    logic         tap_tdi;
    logic         scan_mode;
    logic         scan_en;
    logic [15:0]  scan_in;
  } inputs_t;

  typedef struct packed {
    logic         sched_ready;
    logic         adm_req_ready;
    logic         adm_rsp_valid;
    logic [8:0]   adm_rsp_seq;
    logic         adm_rsp_admit;
    logic         adm_rsp_busy;
    logic         desc_valid;
    logic [127:0] desc_data;
    logic         cpl_ready;
    logic [31:0]  apb_prdata;
    logic         apb_pready;
    logic         apb_pslverr;
    logic         apb_irq;
    logic         tap_tdo;
    logic         tap_tdo_en;
    logic [15:0]  scan_out;
  } outputs_t;

  localparam int IN_BITS   = $bits(inputs_t);
  localparam int OUT_BITS  = $bits(outputs_t);
  localparam int IN_PORTS  = 20;
  localparam int OUT_PORTS = 16;
  localparam int CLOCKS    = 3;

  string in_port   [IN_PORTS]  = '{"core_rst_n", "sched_valid", "sched_data", "adm_req_valid", "adm_req_seq",
                                   "desc_ready", "cpl_valid", "cpl_data", "apb_presetn", "apb_psel",
                                   "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata", "tap_trst_n",
                                   "tap_tms", "tap_tdi", "scan_mode", "scan_en", "scan_in"};
  int    in_width  [IN_PORTS]  = '{1, 1, 128, 1, 9, 1, 1, 32, 1, 1, 1, 1, 12, 32, 1, 1, 1, 1, 1, 16};
  string out_port  [OUT_PORTS] = '{"sched_ready", "adm_req_ready", "adm_rsp_valid", "adm_rsp_seq",
                                   "adm_rsp_admit", "adm_rsp_busy", "desc_valid", "desc_data", "cpl_ready",
                                   "apb_prdata", "apb_pready", "apb_pslverr", "apb_irq", "tap_tdo",
                                   "tap_tdo_en", "scan_out"};
  int    out_width [OUT_PORTS] = '{1, 1, 1, 9, 1, 1, 1, 128, 1, 32, 1, 1, 1, 1, 1, 16};
  string clock_port[CLOCKS]    = '{"core_clk", "apb_pclk", "tap_tck"};

  inputs_t        drive;
  wire  outputs_t observe;
  logic [CLOCKS-1:0] clock = '0;

  // ========================================================================
  // Design
  // ========================================================================
  dholak_kvc dut (
    .core_clk      (clock[0]),
    .core_rst_n    (drive.core_rst_n),
    .apb_pclk      (clock[1]),
    .apb_presetn   (drive.apb_presetn),
    .tap_tck       (clock[2]),
    .tap_trst_n    (drive.tap_trst_n),
    .tap_tms       (drive.tap_tms),
    .tap_tdi       (drive.tap_tdi),
    .tap_tdo       (observe.tap_tdo),
    .tap_tdo_en    (observe.tap_tdo_en),
    .scan_mode     (drive.scan_mode),
    .scan_en       (drive.scan_en),
    .scan_in       (drive.scan_in),
    .scan_out      (observe.scan_out),
    .sched_valid   (drive.sched_valid),
    .sched_ready   (observe.sched_ready),
    .sched_data    (drive.sched_data),
    .adm_req_valid (drive.adm_req_valid),
    .adm_req_ready (observe.adm_req_ready),
    .adm_req_seq   (drive.adm_req_seq),
    .adm_rsp_valid (observe.adm_rsp_valid),
    .adm_rsp_seq   (observe.adm_rsp_seq),
    .adm_rsp_admit (observe.adm_rsp_admit),
    .adm_rsp_busy  (observe.adm_rsp_busy),
    .desc_valid    (observe.desc_valid),
    .desc_ready    (drive.desc_ready),
    .desc_data     (observe.desc_data),
    .cpl_valid     (drive.cpl_valid),
    .cpl_ready     (observe.cpl_ready),
    .cpl_data      (drive.cpl_data),
    .apb_psel      (drive.apb_psel),
    .apb_penable   (drive.apb_penable),
    .apb_pwrite    (drive.apb_pwrite),
    .apb_paddr     (drive.apb_paddr),
    .apb_pwdata    (drive.apb_pwdata),
    .apb_prdata    (observe.apb_prdata),
    .apb_pready    (observe.apb_pready),
    .apb_pslverr   (observe.apb_pslverr),
    .apb_irq       (observe.apb_irq)
  );

  // ========================================================================
  // Names of the port bits
  // ========================================================================
  // A bus bit is named as in the netlist (sched_data[5]); the first member
  // of a packed structure holds its most significant bits.
  int in_position  [string];
  int out_position [string];

  function automatic void name_bits(input string ports[], input int widths[], input int total,
                                    ref int position[string]);
    int top = total;
    for (int p = 0; p < ports.size(); p++) begin
      top -= widths[p];
      if (widths[p] == 1) begin
        position[ports[p]] = top;
      end
      else begin
        for (int b = 0; b < widths[p]; b++) begin
          position[$sformatf("%s[%0d]", ports[p], b)] = top + b;
        end
      end
    end
    if (top != 0) begin
      $fatal(1, "pattern_tb: port tables cover %0d bits fewer than the structure", top);
    end
  endfunction

  // ========================================================================
  // Vector file state
  // ========================================================================
  localparam int TIMINGS = 16;
  localparam int PARAMS  = 64;

  int      file;
  string   timing_name  [TIMINGS];
  int      timing_period[TIMINGS];
  int      timing_input [TIMINGS];
  int      timing_strobe[TIMINGS];
  int      timing_rise  [TIMINGS][CLOCKS];
  int      timing_fall  [TIMINGS][CLOCKS];
  int      timings;

  int      in_bit  [];
  int      out_bit [];
  string   out_name_of_bit [OUT_BITS];

  inputs_t              held_inputs;
  logic [OUT_BITS-1:0]  expect_value;
  logic [OUT_BITS-1:0]  expect_mask;

  int      param_count;
  bit      param_output[PARAMS];
  int      param_bit   [PARAMS];
  string   param_data  [PARAMS];

  string   label     = "";
  string   procedure = "";
  longint  vectors   = 0;
  longint  compared  = 0;
  longint  mismatches = 0;
  int      reported   = 0;
  int      report_limit = 50;
  int      record_file = 0;

  function automatic logic drive_value(input byte c);
    return c == "1" ? 1'b1 : c == "0" ? 1'b0 : 1'bx;
  endfunction

  // ========================================================================
  // Strobe
  // ========================================================================
  task automatic strobe(input int cycle);
    logic [OUT_BITS-1:0] value = expect_value;
    logic [OUT_BITS-1:0] mask  = expect_mask;
    logic [OUT_BITS-1:0] seen  = observe;

    for (int p = 0; p < param_count; p++) begin
      if (param_output[p]) begin
        byte c = param_data[p][cycle];
        mask[param_bit[p]]  = (c != "X");
        value[param_bit[p]] = (c == "1");
      end
    end

    if (record_file != 0) begin
      string text = "";
      foreach (out_bit[i]) begin
        text = {text, seen[out_bit[i]] === 1'b0 ? "0" : seen[out_bit[i]] === 1'b1 ? "1" : "X"};
      end
      $fdisplay(record_file, "r %0d %s %s %s", vectors, label, procedure, text);
      return;
    end

    compared += $countones(mask);
    if ((((seen ^ value) & mask)) !== '0) begin
      for (int b = 0; b < OUT_BITS; b++) begin
        if (mask[b] && seen[b] !== value[b]) begin
          mismatches++;
          if (reported < report_limit) begin
            reported++;
            if (cycle >= 0) begin
              $display("FAIL  %s %s shift cycle %0d: %s expected %b, seen %b", label, procedure, cycle,
                       out_name_of_bit[b], value[b], seen[b]);
            end
            else begin
              $display("FAIL  %s %s vector %0d: %s expected %b, seen %b", label, procedure, vectors,
                       out_name_of_bit[b], value[b], seen[b]);
            end
          end
        end
      end
    end
  endtask

  // ========================================================================
  // One vector
  // ========================================================================
  // Events of a vector run in time order. The reader refuses a timing in
  // which an input change, a strobe and a clock edge share an instant, so
  // the order within one instant never matters.
  task automatic apply_vector(input int timing, input string clock_chars, input int cycle);
    int times [2 + 2 * CLOCKS];
    int kinds [2 + 2 * CLOCKS];
    int count = 0;
    int now   = 0;

    times[count] = timing_input[timing];
    kinds[count] = 0;
    count++;
    if (timing_strobe[timing] >= 0) begin
      times[count] = timing_strobe[timing];
      kinds[count] = 1;
      count++;
    end
    for (int c = 0; c < CLOCKS; c++) begin
      if (clock_chars[c] == "P") begin
        times[count] = timing_rise[timing][c];
        kinds[count] = 2 + c;
        count++;
        times[count] = timing_fall[timing][c];
        kinds[count] = 2 + CLOCKS + c;
        count++;
      end
      else if (clock_chars[c] != "0") begin
        $fatal(1, "pattern_tb: clock state %s of %s is neither 0 nor P", clock_chars[c], clock_port[c]);
      end
    end

    // Insertion sort of at most eight events
    for (int i = 1; i < count; i++) begin
      for (int j = i; j > 0 && times[j - 1] > times[j]; j--) begin
        int t = times[j];
        int k = kinds[j];
        times[j]     = times[j - 1];
        kinds[j]     = kinds[j - 1];
        times[j - 1] = t;
        kinds[j - 1] = k;
      end
    end

    for (int e = 0; e < count; e++) begin
      if (times[e] > now) begin
        #((times[e] - now) / 1000.0);
        now = times[e];
      end
      if (kinds[e] == 0) begin
        inputs_t next = held_inputs;
        if (cycle >= 0) begin
          for (int p = 0; p < param_count; p++) begin
            if (!param_output[p]) begin
              next[param_bit[p]] = drive_value(param_data[p][cycle]);
            end
          end
        end
        drive = next;
      end
      else if (kinds[e] == 1) begin
        strobe(cycle);
      end
      else if (kinds[e] < 2 + CLOCKS) begin
        clock[kinds[e] - 2] = 1'b1;
      end
      else begin
        clock[kinds[e] - 2 - CLOCKS] = 1'b0;
      end
    end
    #((timing_period[timing] - now) / 1000.0);
    vectors++;
  endtask

  // ========================================================================
  // Records
  // ========================================================================
  function automatic int find_timing(input string name);
    for (int t = 0; t < timings; t++) begin
      if (timing_name[t] == name) begin
        return t;
      end
    end
    $fatal(1, "pattern_tb: vector names timing %s, which the file does not define", name);
    return -1;
  endfunction

  task automatic read_names(input string kind, input int expected_bits, ref int position[string],
                            ref int bits[]);
    int    count;
    string name;
    void'($fscanf(file, "%d", count));
    if (count != expected_bits) begin
      $fatal(1, "pattern_tb: the file names %0d %s bits, the design has %0d", count, kind, expected_bits);
    end
    bits = new[count];
    for (int i = 0; i < count; i++) begin
      void'($fscanf(file, "%s", name));
      if (!position.exists(name)) begin
        $fatal(1, "pattern_tb: %s bit %s is not a port of the design or is named twice", kind, name);
      end
      bits[i] = position[name];
      position.delete(name);
    end
  endtask

  initial begin
    string path;
    string record_path;
    string word;
    string text;
    int    expected_vectors;
    bit    finished;

    name_bits(in_port, in_width, IN_BITS, in_position);
    name_bits(out_port, out_width, OUT_BITS, out_position);
    foreach (out_position[name]) begin
      out_name_of_bit[out_position[name]] = name;
    end
    void'($value$plusargs("report_limit=%d", report_limit));
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "pattern_tb: no +vectors=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "pattern_tb: cannot open %s", path);
    end
    if ($value$plusargs("record=%s", record_path)) begin
      record_file = $fopen(record_path, "w");
    end

    drive        = 'x;
    held_inputs  = 'x;
    expect_value = '0;
    expect_mask  = '0;
    timings      = 0;
    param_count  = 0;
    finished     = 0;

    // ======================================================================
    // Vectors
    // ======================================================================
    while (!finished && $fscanf(file, "%s", word) == 1) begin
      case (word)
        "format": begin
          int version;
          void'($fscanf(file, "%d", version));
          if (version != 1) begin
            $fatal(1, "pattern_tb: vector file format %0d, the bench reads format 1", version);
          end
        end
        "inputs": begin
          read_names("input", IN_BITS, in_position, in_bit);
        end
        "outputs": begin
          read_names("output", OUT_BITS, out_position, out_bit);
        end
        "clocks": begin
          int count;
          void'($fscanf(file, "%d", count));
          for (int c = 0; c < count; c++) begin
            void'($fscanf(file, "%s", text));
            if (count != CLOCKS || text != clock_port[c]) begin
              $fatal(1, "pattern_tb: clock %0d of the file is %s, the bench drives %s", c, text, clock_port[c]);
            end
          end
        end
        "timing": begin
          if (timings == TIMINGS) begin
            $fatal(1, "pattern_tb: more than %0d timings", TIMINGS);
          end
          void'($fscanf(file, "%s %d %d %d", timing_name[timings], timing_period[timings],
                        timing_input[timings], timing_strobe[timings]));
          for (int c = 0; c < CLOCKS; c++) begin
            void'($fscanf(file, "%d %d", timing_rise[timings][c], timing_fall[timings][c]));
          end
          timings++;
        end
        "label": begin
          void'($fscanf(file, "%s %s", label, procedure));
        end
        "i": begin
          void'($fscanf(file, "%s", text));
          if (text.len() != in_bit.size()) begin
            $fatal(1, "pattern_tb: input state of %0d bits at vector %0d", text.len(), vectors);
          end
          for (int i = 0; i < text.len(); i++) begin
            held_inputs[in_bit[i]] = drive_value(text[i]);
          end
        end
        "e": begin
          void'($fscanf(file, "%s", text));
          if (text.len() != out_bit.size()) begin
            $fatal(1, "pattern_tb: expected state of %0d bits at vector %0d", text.len(), vectors);
          end
          for (int i = 0; i < text.len(); i++) begin
            expect_mask[out_bit[i]]  = text[i] != "X";
            expect_value[out_bit[i]] = text[i] == "1";
          end
        end
        "v": begin
          string name;
          string clock_chars;
          void'($fscanf(file, "%s %s", name, clock_chars));
          param_count = 0;
          apply_vector(find_timing(name), clock_chars, -1);
        end
        "s": begin
          string name;
          string clock_chars;
          int    count;
          int    timing;
          void'($fscanf(file, "%s %s %d %d", name, clock_chars, count, param_count));
          timing = find_timing(name);
          if (param_count > PARAMS) begin
            $fatal(1, "pattern_tb: shift with %0d parameters, the bench holds %0d", param_count, PARAMS);
          end
          for (int p = 0; p < param_count; p++) begin
            string tag;
            string direction;
            int    index;
            void'($fscanf(file, "%s %s %d %s", tag, direction, index, param_data[p]));
            if (tag != "d" || (direction != "i" && direction != "o")) begin
              $fatal(1, "pattern_tb: shift data line %s %s after vector %0d", tag, direction, vectors);
            end
            param_output[p] = direction == "o";
            param_bit[p]    = param_output[p] ? out_bit[index] : in_bit[index];
            if (param_data[p].len() != count) begin
              $fatal(1, "pattern_tb: shift of %0d vectors with %0d data for one signal", count,
                     param_data[p].len());
            end
          end
          for (int k = 0; k < count; k++) begin
            apply_vector(timing, clock_chars, k);
          end
          param_count = 0;
        end
        "end": begin
          void'($fscanf(file, "%d", expected_vectors));
          finished = 1;
        end
        default: begin
          $fatal(1, "pattern_tb: unknown record %s after vector %0d", word, vectors);
        end
      endcase
    end
    $fclose(file);
    if (record_file != 0) begin
      $fclose(record_file);
    end

    // ======================================================================
    // Verdict
    // ======================================================================
    if (!finished) begin
      $display("FAIL  vector file %s ends without its end record after %0d vectors", path, vectors);
      $error("pattern_tb: incomplete vector file");
    end
    else if (vectors != expected_vectors) begin
      $display("FAIL  %0d vectors applied, the file announces %0d", vectors, expected_vectors);
      $error("pattern_tb: vector count");
    end
    else if (record_file != 0) begin
      $display("pattern_tb: %0d vectors applied, strobes recorded to %s", vectors, record_path);
    end
    else if (mismatches > 0 || compared == 0) begin
      $display("FAIL  %0d of %0d compared bits differ over %0d vectors", mismatches, compared, vectors);
      $error("pattern_tb: %0d mismatches", mismatches);
    end
    else begin
      $display("pattern_tb: PASS, %0d vectors, %0d bits compared, no mismatch", vectors, compared);
    end
    $finish;
  end

endmodule
