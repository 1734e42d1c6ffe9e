// ============================================================================
// dft_tiny.v: three-flop scan netlist for the test-generation self-test
// ============================================================================
module dft_tiny (core_clk,
    scan_en,
    scan_mode,
    core_rst_n,
    a,
    b,
    y,
    scan_in,
    scan_out);
 input core_clk;
 input scan_en;
 input scan_mode;
 input core_rst_n;
 input a;
 input b;
 output y;
 input [0:0] scan_in;
 output [0:0] scan_out;
 wire ck;
 wire gck;
 wire en;
 wire one;
 wire d0;
 wire d1;
 wire d2;
 wire q0;
 wire q1;
 wire q2;

 BUFx2_ASAP7_75t_R clock_buffer (.A(core_clk),
    .Y(ck));
 ICGx2_ASAP7_75t_R \u_gate.u_icg  (.CLK(ck),
    .ENA(en),
    .SE(scan_en),
    .GCLK(gck));
 SDFHx1_ASAP7_75t_R \u_core.first$_DFF_P_  (.CLK(ck),
    .D(d0),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(q0));
 SDFHx1_ASAP7_75t_R \u_core.second$_DFF_P_  (.CLK(ck),
    .D(d1),
    .SE(scan_en),
    .SI(q0),
    .QN(q1));
 SDFHx1_ASAP7_75t_R \u_core.third$_DFFE_PP_  (.CLK(gck),
    .D(d2),
    .SE(scan_en),
    .SI(q1),
    .QN(q2));
 NAND2xp33_ASAP7_75t_R \u_core.next_second  (.A(a),
    .B(q0),
    .Y(d1));
 INVx1_ASAP7_75t_R \u_core.next_first  (.A(q1),
    .Y(d0));
 XOR2xp5_ASAP7_75t_R \u_core.next_third  (.A(q0),
    .B(b),
    .Y(d2));
 AND2x2_ASAP7_75t_R \u_core.enable  (.A(q2),
    .B(core_rst_n),
    .Y(en));
 TIEHIx1_ASAP7_75t_R \u_core.tie_high  (.H(one));
 NAND2xp33_ASAP7_75t_R \u_core.output_gate  (.A(one),
    .B(q1),
    .Y(y));
 BUFx2_ASAP7_75t_R scan_out_buffer (.A(q2),
    .Y(scan_out[0]));
endmodule
