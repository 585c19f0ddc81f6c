// ATPG self-test circuit

module atpg_small (clk,
    test_mode,
    scan_en,
    scan_in,
    scan_out,
    din,
    dout);
 input clk;
 input test_mode;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;
 input [3:0] din;
 output dout;

 wire clk_b;
 wire se_b;
 wire gclk;
 wire en;
 wire q0n;
 wire q1n;
 wire q2n;
 wire q3n;
 wire q4n;
 wire si2;
 wire d0;
 wire d1;
 wire d2;
 wire d3;
 wire d4;
 wire a_n;
 wire ab_ac;
 wire bc;
 wire cons;
 wire one;
 wire zero;
 wire x;
 wire nd;
 wire tm;
 wire tm_n;
 wire xn;
 wire spare;

 // Clock and scan enable
 BUFx2_ASAP7_75t_R u_clk_buf (.A(clk),
    .Y(clk_b));
 BUFx2_ASAP7_75t_R u_se_buf (.A(scan_en),
    .Y(se_b));
 NOR2xp33_ASAP7_75t_R u_en (.A(q4n),
    .B(din[2]),
    .Y(en));
 ICGx1_ASAP7_75t_R u_icg (.CLK(clk_b),
    .ENA(en),
    .SE(se_b),
    .GCLK(gclk));

 // Scan chain: scan_in[0], r0, r1, inverter, r2, r3, r4, buffer, scan_out[0]
 SDFHx1_ASAP7_75t_R r0 (.CLK(clk_b),
    .D(d0),
    .SE(se_b),
    .SI(scan_in[0]),
    .QN(q0n));
 SDFHx1_ASAP7_75t_R r1 (.CLK(clk_b),
    .D(d1),
    .SE(se_b),
    .SI(q0n),
    .QN(q1n));
 INVx1_ASAP7_75t_R u_chain_inv (.A(q1n),
    .Y(si2));
 SDFHx1_ASAP7_75t_R r2 (.CLK(clk_b),
    .D(d2),
    .SE(se_b),
    .SI(si2),
    .QN(q2n));
 SDFHx1_ASAP7_75t_R r3 (.CLK(gclk),
    .D(d3),
    .SE(se_b),
    .SI(q2n),
    .QN(q3n));
 SDFHx1_ASAP7_75t_R r4 (.CLK(gclk),
    .D(d4),
    .SE(se_b),
    .SI(q3n),
    .QN(q4n));
 BUFx2_ASAP7_75t_R u_out_buf (.A(q4n),
    .Y(scan_out[0]));

 // Consensus term: bc is redundant in ab + !a c + bc
 INVx1_ASAP7_75t_R u_inv_a (.A(q0n),
    .Y(a_n));
 AO22x1_ASAP7_75t_R u_ab_ac (.A1(q0n),
    .A2(q1n),
    .B1(a_n),
    .B2(din[0]),
    .Y(ab_ac));
 AND2x2_ASAP7_75t_R u_bc (.A(q1n),
    .B(din[0]),
    .Y(bc));
 OR2x2_ASAP7_75t_R u_cons (.A(ab_ac),
    .B(bc),
    .Y(cons));
 TIEHIx1_ASAP7_75t_R u_tie_hi (.H(one));
 AND2x2_ASAP7_75t_R u_and_one (.A(cons),
    .B(one),
    .Y(d1));

 // Next state of r0
 XOR2xp5_ASAP7_75t_R u_xor (.A(q2n),
    .B(din[1]),
    .Y(x));
 NAND2xp33_ASAP7_75t_R u_nand (.A(x),
    .B(q3n),
    .Y(nd));
 AO21x1_ASAP7_75t_R u_ao21 (.A1(din[2]),
    .A2(q4n),
    .B(nd),
    .Y(d0));

 // Next state of r2: test_mode holds the enable term at 1
 OR2x2_ASAP7_75t_R u_tm_or (.A(din[3]),
    .B(test_mode),
    .Y(tm));
 NAND2xp33_ASAP7_75t_R u_tm_nand (.A(tm),
    .B(x),
    .Y(tm_n));
 XNOR2xp5_ASAP7_75t_R u_xnor (.A(tm_n),
    .B(q4n),
    .Y(xn));
 TIELOx1_ASAP7_75t_R u_tie_lo (.L(zero));
 AOI21xp33_ASAP7_75t_R u_aoi (.A1(xn),
    .A2(q3n),
    .B(zero),
    .Y(d2));

 // Next state of r3 and r4
 OAI21xp33_ASAP7_75t_R u_oai (.A1(nd),
    .A2(q1n),
    .B(q2n),
    .Y(d3));
 MAJIxp5_ASAP7_75t_R u_maj (.A(q0n),
    .B(x),
    .C(din[3]),
    .Y(d4));

 // Spare gate with no load, and a data output outside the scan capture
 NOR2xp33_ASAP7_75t_R u_spare (.A(q2n),
    .B(din[1]),
    .Y(spare));
 NAND2xp33_ASAP7_75t_R u_po (.A(q3n),
    .B(ab_ac),
    .Y(dout));
endmodule
