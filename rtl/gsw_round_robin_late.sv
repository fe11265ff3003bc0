// Round-robin arbiter whose pointer moves one cycle after the grant.
// The grant logic is that of gsw_round_robin. The pointer is loaded from the registered
// winner in the cycle after a grant, which keeps the update off the grant path. This is
// exact only for a user that shows no request in that cycle, which an assertion checks.
module gsw_round_robin_late #(
  parameter int N = 4,
  localparam int W = $clog2(N)
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,
  input  logic [W-1:0] last_winner,
  output logic [N-1:0] grant
);

  logic [N-1:0] priority_mask_q;

  // Row k lists the requesters that win over requester k
  logic [N-1:0] beaten_by [N];

  for (genvar k = 0; k < N; k++) begin : g_grant
    for (genvar j = 0; j < N; j++) begin : g_matrix
      if (j < k) begin : g_lower
        assign beaten_by[k][j] = priority_mask_q[j] || !priority_mask_q[k];
      end else if (j > k) begin : g_upper
        assign beaten_by[k][j] = priority_mask_q[j] && !priority_mask_q[k];
      end else begin : g_self
        assign beaten_by[k][j] = 1'b0;
      end
    end

    assign grant[k] = request[k] && !(|(request & beaten_by[k]));
  end

  // Pointer: the requesters above the last winner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask_q <= '0;
    end else if (advance) begin
      priority_mask_q <= ~((N'(2) << last_winner) - N'(1));
    end
  end

`ifndef SYNTHESIS
  // Checked once a reset has been seen, because a gate-level simulation
  // starts every register with an arbitrary value
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  no_request_after_grant: assert property (@(posedge clk) !(reset_seen && rst_n && advance && (|request)));
`endif

endmodule
