// Route table shared by four inputs.
// After reset the table writes zero to all entries, one a cycle, and takes nothing else meanwhile.
// Then each cycle a round-robin arbiter launches one of the pending lookups, and a register
// command from the configuration port takes the RAM only in a cycle that no lookup can use.
module gsw_route_table
  import gsw_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [3:0]              lookup_valid,
  input  logic [4*RT_INDEX_W-1:0] lookup_dest,
  output logic [3:0]              lookup_ack,
  output logic [ROUTE_W-1:0]      entry,
  output logic                    clear_busy,
  input  logic                    command_valid,
  input  logic                    command_write,
  input  logic [RT_INDEX_W-1:0]   command_index,
  input  logic [ROUTE_W-1:0]      command_data,
  output logic                    command_done
);

  logic [RT_INDEX_W-1:0] clear_index_q;
  logic [3:0]            eligible;
  logic                  lookup_any;
  logic [3:0]            winner;
  logic [RT_INDEX_W-1:0] lookup_index;
  logic [RT_INDEX_W-1:0] other_index;
  logic                  command_take;
  logic                  store_enable;
  logic                  store_write;
  logic [RT_INDEX_W-1:0] store_index;
  logic [ROUTE_W-1:0]    store_data;

  // Lookup arbitration
  // An input acknowledged at the last edge still shows its request this cycle.
  assign eligible = lookup_valid & ~lookup_ack & {4{!clear_busy}};
  assign lookup_any = |eligible;

  gsw_round_robin #(
    .N(4)
  ) u_arbiter (
    .clk    (clk),
    .rst_n  (rst_n),
    .request(eligible),
    .advance(lookup_any),
    .grant  (winner)
  );

  always_comb begin
    lookup_index = '0;
    for (int k = 0; k < 4; k++) begin
      lookup_index = lookup_index | (lookup_dest[RT_INDEX_W*k +: RT_INDEX_W] & {RT_INDEX_W{winner[k]}});
    end
  end

  // RAM port: clear, then lookups, then the register command
  assign command_take = command_valid && !command_done && !clear_busy && !lookup_any;
  assign other_index = clear_busy ? clear_index_q : command_index;
  assign store_enable = clear_busy || lookup_any || command_take;
  assign store_write = clear_busy || (command_take && command_write);
  assign store_index = lookup_any ? lookup_index : other_index;
  assign store_data = command_data & {ROUTE_W{!clear_busy}};

  gsw_route_store u_store (
    .clk         (clk),
    .enable      (store_enable),
    .write_enable(store_write),
    .index       (store_index),
    .write_data  (store_data),
    .read_data   (entry)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_ack <= '0;
      command_done <= 1'b0;
      clear_busy <= 1'b1;
      clear_index_q <= '0;
    end else begin
      lookup_ack <= winner;
      command_done <= command_take;

      if (clear_busy) begin
        clear_index_q <= clear_index_q + 1'b1;
        clear_busy <= clear_index_q != {RT_INDEX_W{1'b1}};
      end
    end
  end

endmodule
