// Group switch tile: shared sizes, port numbers and route-entry fields
package gsw_pkg;

  // Queue size
  // Must be a multiple of 5 so that the shared region holds whole packets.
  localparam int QUEUE_DEPTH = 115;
  localparam int SLOT_W = 7;
  localparam int ESCAPE_SLOTS = 10;
  localparam int SHARED_SLOTS = QUEUE_DEPTH - 2 * ESCAPE_SLOTS;
  localparam int PACKET_FLITS = 5;
  localparam int ADAPTIVE_PACKETS = SHARED_SLOTS / PACKET_FLITS;
  localparam int ESCAPE_PACKETS = ESCAPE_SLOTS / PACKET_FLITS;

  // Link and flit widths
  localparam int DATA_W = 128;
  localparam int VC_W = 2;
  localparam int NUM_VCS = 4;
  localparam int NUM_PORTS = 8;
  localparam int PORT_W = 3;
  // valid, head, tail, vc, data
  localparam int FLIT_W = 1 + 1 + 1 + VC_W + DATA_W;

  // Port numbers
  localparam logic [PORT_W-1:0] PORT_TERM0    = 3'd0;
  localparam logic [PORT_W-1:0] PORT_TERM1    = 3'd1;
  localparam logic [PORT_W-1:0] PORT_LOCAL_A0 = 3'd2;
  localparam logic [PORT_W-1:0] PORT_LOCAL_A1 = 3'd3;
  localparam logic [PORT_W-1:0] PORT_LOCAL_B0 = 3'd4;
  localparam logic [PORT_W-1:0] PORT_LOCAL_B1 = 3'd5;
  localparam logic [PORT_W-1:0] PORT_GLOBAL0  = 3'd6;
  localparam logic [PORT_W-1:0] PORT_GLOBAL1  = 3'd7;

  // Partition straps: the pair's first port is 2 * strap
  localparam logic [1:0] PAIR_TERM   = 2'd0;
  localparam logic [1:0] PAIR_RING_A = 2'd1;
  localparam logic [1:0] PAIR_RING_B = 2'd2;
  localparam logic [1:0] PAIR_GLOBAL = 2'd3;

  // Route entry fields
  localparam int ROUTE_W = 64;
  localparam int RT_MIN0_LSB = 0;
  localparam int RT_ESC0_LSB = 8;
  localparam int RT_MIN1_LSB = 16;
  localparam int RT_ESC1_LSB = 24;
  localparam int RT_VALID = 63;
  localparam int RT_INDEX_W = 8;

  // Shortest time that P_rx_ready stays low, in cycles
  localparam int READY_QUIET_CYCLES = 16;

  function automatic logic is_ring_port(input logic [PORT_W-1:0] port);
    return (port[PORT_W-1:1] == PORT_LOCAL_A0[PORT_W-1:1]) || (port[PORT_W-1:1] == PORT_LOCAL_B0[PORT_W-1:1]);
  endfunction

  function automatic logic is_global_port(input logic [PORT_W-1:0] port);
    return port[PORT_W-1:1] == PORT_GLOBAL0[PORT_W-1:1];
  endfunction

  // A packet continues on a ring when it leaves the port opposite its
  // input on the same ring, on the VC it arrived on.
  function automatic logic is_continuing(input logic [PORT_W-1:0] in_port,
                                         input logic [VC_W-1:0] in_vc,
                                         input logic [PORT_W-1:0] out_port,
                                         input logic [VC_W-1:0] out_vc);
    logic same_ring_opposite;
    same_ring_opposite = is_ring_port(in_port) && is_ring_port(out_port) &&
                         (in_port[PORT_W-1:1] == out_port[PORT_W-1:1]) &&
                         (in_port[0] != out_port[0]);
    return same_ring_opposite && (in_vc == out_vc);
  endfunction

  // Room a grant needs at the output's counter: two packets to enter a ring
  function automatic logic needs_two_packets(input logic [PORT_W-1:0] in_port,
                                             input logic [VC_W-1:0] in_vc,
                                             input logic [PORT_W-1:0] out_port,
                                             input logic [VC_W-1:0] out_vc);
    return is_ring_port(out_port) && !is_continuing(in_port, in_vc, out_port, out_vc);
  endfunction

endpackage
