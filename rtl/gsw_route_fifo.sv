// Route entries of the packets queued on one VC, oldest at entry 0.
// Entries shift down on a pop, so the head entry comes straight from flops. When
// the FIFO is empty the entry being pushed is shown at the head in the same cycle.
module gsw_route_fifo #(
  parameter int DEPTH = 2,
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             push,
  input  logic [WIDTH-1:0] push_entry,
  input  logic             pop,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_entry
);

  logic [WIDTH-1:0] entry_q [DEPTH];
  logic [DEPTH-1:0] filled_q;

  // Head with bypass
  assign head_valid = filled_q[0] | push;
  assign head_entry = filled_q[0] ? entry_q[0] : push_entry;

  // Shift register
  // A push lands in the first free entry, or in the last filled one when the same
  // cycle pops.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic above;
    logic below;
    logic write_here;

    if (i == DEPTH - 1) begin : g_top
      assign above = 1'b0;
    end else begin : g_inner
      assign above = filled_q[i+1];
    end

    if (i == 0) begin : g_bottom
      assign below = 1'b1;
    end else begin : g_upper
      assign below = filled_q[i-1];
    end

    assign write_here = push & (pop ? (filled_q[i] & !above) : (!filled_q[i] & below));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        filled_q[i] <= 1'b0;
      end else if (pop) begin
        filled_q[i] <= above | write_here;
      end else begin
        filled_q[i] <= filled_q[i] | write_here;
      end
    end

    if (i == DEPTH - 1) begin : g_load_top
      always_ff @(posedge clk) begin
        if (write_here) begin
          entry_q[i] <= push_entry;
        end
      end
    end else begin : g_load_inner
      always_ff @(posedge clk) begin
        if (write_here) begin
          entry_q[i] <= push_entry;
        end else if (pop & above) begin
          entry_q[i] <= entry_q[i+1];
        end
      end
    end
  end

endmodule
