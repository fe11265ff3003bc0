// Round-robin arbiter with a one-hot grant.
// The pointer is kept as a mask of the requesters above the last winner. A priority
// matrix is decoded from that mask off the request path, so a request only passes an
// AND, one wide OR and a final AND on its way to the grant.
module gsw_round_robin #(
  parameter int N = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic [N-1:0] grant
);

  logic [N-1:0] priority_mask_q;
  logic [N-1:0] above_grant;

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

  assign above_grant[0] = 1'b0;

  for (genvar k = 1; k < N; k++) begin : g_mask
    assign above_grant[k] = |grant[k-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask_q <= '0;
    end else if (advance) begin
      priority_mask_q <= above_grant;
    end
  end

endmodule
