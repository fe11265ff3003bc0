// Entry pause of gsw_allocator alone: term0 VC1 entering local_a0 behind continuing local_a1 VC1,
// with +busy term0 also sends VC0 packets to term1 without a break
module gsw_allocator_pause_tb;
  import gsw_pkg::*;

  localparam int CONTINUING = NUM_VCS * PORT_LOCAL_A1 + 1;
  localparam int ENTERING = NUM_VCS * PORT_TERM0 + 1;
  localparam int OTHER = NUM_VCS * PORT_TERM0;
  localparam int START = 40;
  localparam int WAIT_BOUND = 32 + 40;
  localparam int GAP_BOUND = 64 + 10;

  logic                           clk = 1'b0;
  logic                           rst_n = 1'b0;
  logic [NUM_PORTS*NUM_VCS-1:0]   request_valid = '0;
  logic [NUM_PORTS*NUM_VCS-1:0]   request_drop = '0;
  logic [NUM_PORTS*NUM_VCS*3-1:0] request_port = '0;
  logic [NUM_PORTS*NUM_VCS*2-1:0] request_vc = '0;
  logic [NUM_PORTS-1:0]           credit_valid = '0;
  logic [NUM_PORTS*2-1:0]         credit_vc = '0;
  logic [NUM_PORTS-1:0]           downstream_ready = '0;
  logic [NUM_PORTS-1:0]           grant_valid;
  logic [NUM_PORTS*2-1:0]         grant_vc;
  logic [NUM_PORTS-1:0]           select_valid;
  logic [NUM_PORTS*NUM_PORTS-1:0] select_onehot;
  logic [NUM_PORTS-1:0]           room_one;
  logic [NUM_PORTS-1:0]           room_two;
  logic [NUM_PORTS-1:0]           output_ready;
  logic [NUM_PORTS-1:0]           credit_overflow;

  gsw_allocator dut (.*);

  always #1 clk = !clk;

  // Downstream: the five credits of a packet return one a cycle from credit_delay on
  int credit_delay;
  int credit_due [$];
  int other_due [$];
  int cycle = 0;
  int entering_granted = -1;
  int last_continuing = 0;
  int longest_gap = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    credit_valid[PORT_LOCAL_A0] <= 1'b0;
    if (rst_n) begin
      if (grant_valid[PORT_LOCAL_A1]) begin
        longest_gap = (cycle - last_continuing > longest_gap) ? cycle - last_continuing : longest_gap;
        last_continuing = cycle;
      end
      if (grant_valid[PORT_TERM0] && grant_vc[2*PORT_TERM0 +: 2] == 2'd1 && entering_granted < 0) begin
        entering_granted = cycle;
        request_valid[ENTERING] <= 1'b0;
      end
      if (grant_valid[PORT_LOCAL_A1] || (grant_valid[PORT_TERM0] && grant_vc[2*PORT_TERM0 +: 2] == 2'd1)) begin
        for (int k = 0; k < PACKET_FLITS; k++) begin
          credit_due.push_back(cycle + credit_delay + k);
        end
      end
      if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        credit_valid[PORT_LOCAL_A0] <= 1'b1;
        credit_vc[2*PORT_LOCAL_A0 +: 2] <= 2'd1;
      end

      credit_valid[PORT_TERM1] <= 1'b0;
      if (select_valid[PORT_TERM1]) begin
        other_due.push_back(cycle + credit_delay);
      end
      if (other_due.size() > 0 && other_due[0] <= cycle) begin
        void'(other_due.pop_front());
        credit_valid[PORT_TERM1] <= 1'b1;
        credit_vc[2*PORT_TERM1 +: 2] <= 2'd0;
      end
    end
  end

  initial begin
    if (!$value$plusargs("credit_delay=%d", credit_delay)) begin
      credit_delay = 12;
    end

    request_port[3*CONTINUING +: 3] = PORT_LOCAL_A0;
    request_vc[2*CONTINUING +: 2] = 2'd1;
    request_valid[CONTINUING] = 1'b1;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    // The counters load only on a ready seen low since reset and then high for two samples
    repeat (2) @(posedge clk);
    downstream_ready = '1;
    repeat (START - 2) @(posedge clk);

    request_port[3*ENTERING +: 3] = PORT_LOCAL_A0;
    request_vc[2*ENTERING +: 2] = 2'd1;
    request_valid[ENTERING] = 1'b1;
    if ($test$plusargs("busy")) begin
      request_port[3*OTHER +: 3] = PORT_TERM1;
      request_valid[OTHER] = 1'b1;
    end
    repeat (400) @(posedge clk);

    $display("credit delay %0d: entering packet granted %0d cycles after its request, longest continuing gap %0d",
             credit_delay, entering_granted < 0 ? -1 : entering_granted - START - 4, longest_gap);
    if (entering_granted < 0 || entering_granted - START - 4 > WAIT_BOUND || longest_gap > GAP_BOUND) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
