// Scan twin of the register cell, for yosys techmap. SE and SI are tied low
// here and wired to scan_en and the chains in the layout.
module DFFHQNx1_ASAP7_75t_R (input CLK, input D, output QN);
    SDFHx1_ASAP7_75t_R _TECHMAP_REPLACE_ (.CLK(CLK), .D(D), .SE(1'b0), .SI(1'b0), .QN(QN));
endmodule
