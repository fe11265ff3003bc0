// Shared input queue: flit store, per-VC linked lists and the free list.
// Every slot has a next pointer in flops. A VC list runs from head to tail through
// them, and the free list runs through the same pointers from free_head to
// free_tail. A write takes the free head and links it behind the VC tail, and a read
// follows the pointers and hands the slot it read back to the free list one cycle later.
module gsw_queue (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        write_enable,
  input  logic [gsw_pkg::VC_W-1:0]    write_vc,
  input  logic [gsw_pkg::DATA_W-1:0]  write_data,

  input  logic                        read_enable,
  input  logic                        read_first,
  input  logic [gsw_pkg::VC_W-1:0]    read_vc,
  input  logic                        read_store,
  input  logic                        last_read,
  input  logic                        last_tail,
  input  logic [gsw_pkg::VC_W-1:0]    last_vc,
  output logic [gsw_pkg::DATA_W-1:0]  read_data,

  output logic [gsw_pkg::NUM_VCS-1:0] room,
  output logic                        empty
);

  import gsw_pkg::*;

  // One slot more than the queue holds. A head only opens a packet with five
  // slots of room in its region, so every write still finds two free slots, even
  // while the slot read in the last cycle is on its way back. free_head then always
  // has a valid next pointer and free_tail is always valid, without special cases.
  localparam int SLOTS = QUEUE_DEPTH + 1;
  localparam int SHARED_COUNT_W = $clog2(SHARED_SLOTS + 1);
  localparam int ESCAPE_COUNT_W = $clog2(ESCAPE_SLOTS + 1);

  logic [SLOT_W-1:0] next_slot [SLOTS];
  logic [SLOT_W-1:0] head_slot [NUM_VCS];
  logic [SLOT_W-1:0] tail_slot [NUM_VCS];
  logic [SLOT_W-1:0] free_head_q;
  logic [SLOT_W-1:0] free_tail_q;
  logic [SLOT_W-1:0] read_slot_q;
  logic [SLOT_W-1:0] read_slot;
  logic [SLOT_W-1:0] follow_slot;
  logic [NUM_VCS-1:0] list_empty;
  logic [NUM_VCS-1:0] write_to;
  logic [NUM_VCS-1:0] read_from;
  logic              link;

  // Read address
  // The first read of a packet that directly follows a tail of the same VC takes
  // the tail's next pointer, because the head pointer only catches up one cycle later.
  assign follow_slot = next_slot[read_slot_q];

  always_comb begin
    if (read_first & !(last_tail & (last_vc == read_vc))) begin
      read_slot = head_slot[read_vc];
    end else begin
      read_slot = follow_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_slot_q <= read_slot;
    end
  end

  // Flit store
  gsw_queue_store u_store (
    .clk         (clk),
    .write_enable(write_enable),
    .write_slot  (free_head_q),
    .write_data  (write_data),
    .read_enable (read_store),
    .read_slot   (read_slot),
    .read_data   (read_data)
  );

  // Next pointers
  // The slot read at the last edge is released from flops, to keep the grant off
  // the enables of every next pointer.
  assign link = write_enable & !list_empty[write_vc];

  for (genvar s = 0; s < SLOTS; s++) begin : g_next
    logic release_here;
    logic link_here;

    assign release_here = last_read & (free_tail_q == SLOT_W'(s));
    assign link_here = link & (tail_slot[write_vc] == SLOT_W'(s));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        next_slot[s] <= SLOT_W'(s + 1);
      end else if (release_here) begin
        next_slot[s] <= read_slot_q;
      end else if (link_here) begin
        next_slot[s] <= free_head_q;
      end
    end
  end

  // Free list
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_head_q <= '0;
      free_tail_q <= SLOT_W'(SLOTS - 1);
    end else begin
      if (write_enable) begin
        free_head_q <= next_slot[free_head_q];
      end
      if (last_read) begin
        free_tail_q <= read_slot_q;
      end
    end
  end

  // VC lists
  for (genvar v = 0; v < NUM_VCS; v++) begin : g_list
    assign write_to[v] = write_enable & (write_vc == VC_W'(v));
    assign read_from[v] = read_enable & (read_vc == VC_W'(v));

    always_ff @(posedge clk) begin
      if (write_to[v]) begin
        tail_slot[v] <= free_head_q;
      end

      if (write_to[v] & list_empty[v]) begin
        head_slot[v] <= free_head_q;
      end else if (last_tail & (last_vc == VC_W'(v))) begin
        head_slot[v] <= follow_slot;
      end
    end
  end

  // Flit counts
  // The escape VCs own their regions, VC0 and VC2 share the rest.
  logic [SHARED_COUNT_W-1:0] count_vc0_q;
  logic [ESCAPE_COUNT_W-1:0] count_vc1_q;
  logic [SHARED_COUNT_W-1:0] count_vc2_q;
  logic [ESCAPE_COUNT_W-1:0] count_vc3_q;
  logic [SHARED_COUNT_W-1:0] shared_count_q;
  logic                      shared_in;
  logic                      shared_out;

  assign shared_in = write_to[0] | write_to[2];
  assign shared_out = read_from[0] | read_from[2];

  // The read side comes from the grant, late in the cycle, so it only picks
  // between ready sums.
  function automatic logic [SHARED_COUNT_W-1:0] step(input logic [SHARED_COUNT_W-1:0] count,
                                                     input logic add, input logic remove);
    logic [SHARED_COUNT_W-1:0] kept;
    logic [SHARED_COUNT_W-1:0] lowered;
    kept = add ? count + SHARED_COUNT_W'(1) : count;
    lowered = add ? count : count - SHARED_COUNT_W'(1);
    return remove ? lowered : kept;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_vc0_q <= '0;
      count_vc1_q <= '0;
      count_vc2_q <= '0;
      count_vc3_q <= '0;
      shared_count_q <= '0;
    end else begin
      count_vc0_q <= step(count_vc0_q, write_to[0], read_from[0]);
      count_vc1_q <= ESCAPE_COUNT_W'(step(SHARED_COUNT_W'(count_vc1_q), write_to[1], read_from[1]));
      count_vc2_q <= step(count_vc2_q, write_to[2], read_from[2]);
      count_vc3_q <= ESCAPE_COUNT_W'(step(SHARED_COUNT_W'(count_vc3_q), write_to[3], read_from[3]));
      shared_count_q <= step(shared_count_q, shared_in, shared_out);
    end
  end

  assign list_empty[0] = count_vc0_q == '0;
  assign list_empty[1] = count_vc1_q == '0;
  assign list_empty[2] = count_vc2_q == '0;
  assign list_empty[3] = count_vc3_q == '0;
  assign empty = &list_empty;

  // Region room
  // Registered from the next counts, compared before the increment or decrement is
  // known, so a grant only selects among three ready results.
  logic room_shared_q;
  logic room_vc1_q;
  logic room_vc3_q;

  function automatic logic fits_next(input int count, input logic add, input logic remove,
                                     input int limit);
    logic result;
    if (add & !remove) begin
      result = count + 1 <= limit;
    end else if (remove & !add) begin
      result = count - 1 <= limit;
    end else begin
      result = count <= limit;
    end
    return result;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_shared_q <= 1'b1;
      room_vc1_q <= 1'b1;
      room_vc3_q <= 1'b1;
    end else begin
      room_shared_q <= fits_next(int'(shared_count_q), shared_in, shared_out,
                                 SHARED_SLOTS - PACKET_FLITS);
      room_vc1_q <= fits_next(int'(count_vc1_q), write_to[1], read_from[1],
                              ESCAPE_SLOTS - PACKET_FLITS);
      room_vc3_q <= fits_next(int'(count_vc3_q), write_to[3], read_from[3],
                              ESCAPE_SLOTS - PACKET_FLITS);
    end
  end

  assign room = {room_vc3_q, room_shared_q, room_vc1_q, room_shared_q};

endmodule
