// Four-state check of the control outputs after a reset of minimum length
`timescale 1ns/1ps

`define LINK_SIGNALS(P) \
  logic         P``_rx_valid = 1'b0; \
  logic [1:0]   P``_rx_vc = 2'd0; \
  logic         P``_rx_head = 1'b0; \
  logic         P``_rx_tail = 1'b0; \
  logic [127:0] P``_rx_data = 'x; \
  logic         P``_rx_credit; \
  logic [1:0]   P``_rx_credit_vc; \
  logic         P``_rx_ready; \
  logic         P``_tx_valid; \
  logic [1:0]   P``_tx_vc; \
  logic         P``_tx_head; \
  logic         P``_tx_tail; \
  logic [127:0] P``_tx_data; \
  logic         P``_tx_credit = 1'b0; \
  logic [1:0]   P``_tx_credit_vc = 2'd0; \
  logic         P``_tx_ready = 1'b0;

`define LINK_CHECK(P) \
  check(`"P``_rx_credit`", $isunknown(P``_rx_credit)); \
  check(`"P``_rx_credit_vc`", $isunknown(P``_rx_credit_vc)); \
  check(`"P``_rx_ready`", $isunknown(P``_rx_ready)); \
  check(`"P``_tx_valid`", $isunknown(P``_tx_valid)); \
  check(`"P``_tx_vc`", $isunknown(P``_tx_vc)); \
  check(`"P``_tx_head`", $isunknown(P``_tx_head)); \
  check(`"P``_tx_tail`", $isunknown(P``_tx_tail));

module reset_xcheck;

  localparam int RESET_CYCLES = 8;
  localparam int WATCH_CYCLES = 300;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  `LINK_SIGNALS(term0)
  `LINK_SIGNALS(term1)
  `LINK_SIGNALS(local_a0)
  `LINK_SIGNALS(local_a1)
  `LINK_SIGNALS(local_b0)
  `LINK_SIGNALS(local_b1)
  `LINK_SIGNALS(global0)
  `LINK_SIGNALS(global1)

  // Idle AHB-Lite master, with address, control and data left unknown
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = 'x;
  logic [1:0]  ahb_htrans = 2'd0;
  logic        ahb_hwrite = 1'bx;
  logic [2:0]  ahb_hsize = 'x;
  logic [2:0]  ahb_hburst = 'x;
  logic [3:0]  ahb_hprot = 'x;
  logic [31:0] ahb_hwdata = 'x;
  logic        ahb_hready = 1'b1;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  group_switch dut (.*);

  // Icarus connects a typed package constant to a port as a single bit and
  // pads it with Z, so the straps are forced to their values from the RTL.
  initial begin
    force dut.u_pair_term.strap_pair = 2'd0;
    force dut.u_pair_ring_a.strap_pair = 2'd1;
    force dut.u_pair_ring_b.strap_pair = 2'd2;
    force dut.u_pair_global.strap_pair = 2'd3;
  end

  always #0.5 clk = ~clk;

  localparam int MAX_SIGNALS = 64;

  int failures = 0;
  int cycle = 0;
  int slot = 0;
  int signals = 0;
  string names [MAX_SIGNALS];
  int first_unknown [MAX_SIGNALS];
  int unknown_cycles [MAX_SIGNALS];

  task automatic check(input string name, input logic unknown);
    names[slot] = name;
    if (unknown) begin
      failures++;
      if (unknown_cycles[slot] == 0) begin
        first_unknown[slot] = cycle;
      end
      unknown_cycles[slot]++;
    end
    slot++;
  endtask

  initial begin
    // Reset of minimum length from an unknown start state
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    for (cycle = 1; cycle <= WATCH_CYCLES; cycle++) begin
      @(negedge clk);
      slot = 0;
      `LINK_CHECK(term0)
      `LINK_CHECK(term1)
      `LINK_CHECK(local_a0)
      `LINK_CHECK(local_a1)
      `LINK_CHECK(local_b0)
      `LINK_CHECK(local_b1)
      `LINK_CHECK(global0)
      `LINK_CHECK(global1)
      check("ahb_hrdata", $isunknown(ahb_hrdata));
      check("ahb_hreadyout", $isunknown(ahb_hreadyout));
      check("ahb_hresp", $isunknown(ahb_hresp));
      check("scan_out", $isunknown(scan_out));
      signals = slot;
    end

    for (int i = 0; i < signals; i++) begin
      if (unknown_cycles[i] > 0) begin
        $display("reset_xcheck: FAIL %s is X or Z in %0d of %0d cycles, first in cycle %0d after reset",
                 names[i], unknown_cycles[i], WATCH_CYCLES, first_unknown[i]);
      end
    end
    if (failures == 0 && signals > 0) begin
      $display("reset_xcheck: PASS, none of %0d control outputs X or Z in %0d cycles after a %0d-cycle reset",
               signals, WATCH_CYCLES, RESET_CYCLES);
    end else begin
      $display("reset_xcheck: FAIL");
    end
    $finish;
  end

endmodule
