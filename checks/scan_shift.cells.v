// Models of the ASAP7 scan flop and clock gate, written from their Liberty functions
`timescale 1ns/1ps

// SDFH: next_state of IQN is (!D * !SE) + (!D * !SI) + (SE * !SI), and QN = IQN.
// A table is used because Icarus evaluates it several times faster than an
// always block, which matters with every flop of a level clocked in each cycle.
// A table updates its output at once, so QN gets 1 ps of delay. Without it a
// flop behind a clock gate, whose edge comes a delta later, takes the new value
// of the flop before it.
primitive scan_flop_table (qn, clk, d, se, si);
  output qn;
  input clk, d, se, si;
  reg qn;
  table
  // clk  d  se  si : qn : next
     (01) 0  0   ?  : ?  : 1;
     (01) 1  0   ?  : ?  : 0;
     (01) ?  1   0  : ?  : 1;
     (01) ?  1   1  : ?  : 0;
     (01) 0  x   0  : ?  : 1;
     (01) 1  x   1  : ?  : 0;
     (?0) ?  ?   ?  : ?  : -;
     (1x) ?  ?   ?  : ?  : -;
     ?    *  ?   ?  : ?  : -;
     ?    ?  *   ?  : ?  : -;
     ?    ?  ?   *  : ?  : -;
  endtable
endprimitive

`define SCAN_FLOP(NAME) \
module NAME (input CLK, input D, input SE, input SI, output QN); \
  scan_flop_table #0.001 flop (QN, CLK, D, SE, SI); \
endmodule

// ICG: statetable IQ = ENA + SE while CLK is low, held while high, GCLK = CLK * IQ
`define CLOCK_GATE(NAME) \
module NAME (input CLK, input ENA, input SE, output GCLK); \
  reg iq; \
  always @(CLK or ENA or SE) if (!CLK) iq = ENA || SE; \
  assign GCLK = CLK && iq; \
endmodule

`SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R)
`SCAN_FLOP(SDFHx1_ASAP7_75t_L)
`SCAN_FLOP(SDFHx2_ASAP7_75t_L)
`SCAN_FLOP(SDFHx3_ASAP7_75t_L)
`SCAN_FLOP(SDFHx4_ASAP7_75t_L)
`SCAN_FLOP(SDFHx1_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx2_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx3_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx4_ASAP7_75t_SL)

`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CLOCK_GATE(ICGx5_ASAP7_75t_R)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx1_ASAP7_75t_L)
`CLOCK_GATE(ICGx2_ASAP7_75t_L)
`CLOCK_GATE(ICGx3_ASAP7_75t_L)
`CLOCK_GATE(ICGx4_ASAP7_75t_L)
`CLOCK_GATE(ICGx5_ASAP7_75t_L)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx1_ASAP7_75t_SL)
`CLOCK_GATE(ICGx2_ASAP7_75t_SL)
`CLOCK_GATE(ICGx3_ASAP7_75t_SL)
`CLOCK_GATE(ICGx4_ASAP7_75t_SL)
`CLOCK_GATE(ICGx5_ASAP7_75t_SL)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_SL)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_SL)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_SL)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_SL)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_SL)
