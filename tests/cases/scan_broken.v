// Two short chains, of which chain 1 skips its middle flop
module scan_case (clk,
    scan_en,
    d,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input d;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire gated_clk;
 wire chain0_in;
 wire chain0_0;
 wire chain0_1;
 wire chain0_2;
 wire chain1_0;
 wire chain1_1;
 wire chain1_2;

 ICGx1_ASAP7_75t_R \u_gate.u_icg  (.CLK(clk),
    .ENA(d),
    .SE(scan_en),
    .GCLK(gated_clk));
 BUFx2_ASAP7_75t_R scan_in_buffer_0 (.A(scan_in[0]),
    .Y(chain0_in));
 SDFHx1_ASAP7_75t_R \state_q[0]_reg  (.CLK(clk),
    .D(d),
    .SE(scan_en),
    .SI(chain0_in),
    .QN(chain0_0));
 SDFHx1_ASAP7_75t_R \state_q[1]_reg  (.CLK(gated_clk),
    .D(chain0_0),
    .SE(scan_en),
    .SI(chain0_0),
    .QN(chain0_1));
 SDFHx2_ASAP7_75t_R \state_q[2]_reg  (.CLK(clk),
    .D(chain0_1),
    .SE(scan_en),
    .SI(chain0_1),
    .QN(chain0_2));
 BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(chain0_2),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R \count_q[0]_reg  (.CLK(clk),
    .D(d),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(chain1_0));
 SDFHx1_ASAP7_75t_R \count_q[1]_reg  (.CLK(gated_clk),
    .D(chain1_0),
    .SE(scan_en),
    .SI(chain1_0),
    .QN(chain1_1));
 SDFHx1_ASAP7_75t_R \count_q[2]_reg  (.CLK(clk),
    .D(chain1_1),
    .SE(scan_en),
    .SI(chain1_0),
    .QN(chain1_2));
 BUFx2_ASAP7_75t_R scan_out_buffer_1 (.A(chain1_2),
    .Y(scan_out[1]));
 TAPCELL_ASAP7_75t_R PHY_0 ();
endmodule
