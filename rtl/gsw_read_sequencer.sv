// Queue reads of granted packets, the crossbar-facing register and credit return.
// A grant starts five reads on consecutive cycles, the first from the VC head and
// the rest along the next pointers. Each read returns one credit on the packet's
// input VC, and owed credits fill the cycles without a read. A drained packet is
// read through its pointers like any other but never reaches xbar_in.
module gsw_read_sequencer (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         grant_valid,
  input  logic [gsw_pkg::VC_W-1:0]     grant_vc,
  input  logic [gsw_pkg::NUM_VCS-1:0]  request_drop,
  input  logic [gsw_pkg::NUM_VCS-1:0][gsw_pkg::VC_W-1:0] granted_vc,

  output logic                         read_enable,
  output logic                         read_first,
  output logic [gsw_pkg::VC_W-1:0]     read_vc,
  output logic                         read_store,
  output logic                         last_read,
  output logic                         last_tail,
  output logic [gsw_pkg::VC_W-1:0]     last_vc,
  input  logic [gsw_pkg::DATA_W-1:0]   read_data,

  input  logic                         owed_valid,
  input  logic [gsw_pkg::VC_W-1:0]     owed_vc,
  output logic                         owed_take,

  output logic [gsw_pkg::FLIT_W-1:0]   xbar_in,
  output logic                         rx_credit,
  output logic [gsw_pkg::VC_W-1:0]     rx_credit_vc,
  output logic                         event_invalid
);

  import gsw_pkg::*;

  localparam int POSITION_W = 3;
  localparam logic [POSITION_W-1:0] LAST_POSITION = POSITION_W'(PACKET_FLITS - 1);

  logic                  busy_q;
  logic [POSITION_W-1:0] position_q;
  logic [VC_W-1:0]       vc_q;
  logic [VC_W-1:0]       out_vc_q;
  logic                  drop_q;
  logic                  continuing;
  logic                  drop_now;

  // Read launch
  // The allocator never grants an input while it still has reads to launch.
  assign continuing = busy_q & (position_q != LAST_POSITION);
  assign read_enable = grant_valid | continuing;
  assign read_first = grant_valid;
  assign read_vc = grant_valid ? grant_vc : vc_q;
  assign drop_now = grant_valid ? request_drop[grant_vc] : drop_q;
  assign read_store = read_enable & !drop_now;
  assign last_read = busy_q;
  assign last_tail = busy_q & (position_q == LAST_POSITION);
  assign last_vc = vc_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      position_q <= '0;
    end else begin
      busy_q <= read_enable;
      if (grant_valid) begin
        position_q <= '0;
      end else if (continuing) begin
        position_q <= position_q + POSITION_W'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_valid) begin
      vc_q <= grant_vc;
      out_vc_q <= granted_vc[grant_vc];
      drop_q <= request_drop[grant_vc];
    end
  end

  // Crossbar-facing register
  logic               flit_valid;
  logic               data_clk;
  logic [DATA_W-1:0]  xbar_data_q;
  logic               xbar_valid_q;
  logic               xbar_head_q;
  logic               xbar_tail_q;
  logic [VC_W-1:0]    xbar_vc_q;

  assign flit_valid = busy_q & !drop_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbar_valid_q <= 1'b0;
      xbar_head_q <= 1'b0;
      xbar_tail_q <= 1'b0;
      xbar_vc_q <= '0;
    end else begin
      xbar_valid_q <= flit_valid;
      xbar_head_q <= flit_valid & (position_q == '0);
      xbar_tail_q <= flit_valid & (position_q == LAST_POSITION);
      xbar_vc_q <= flit_valid ? out_vc_q : '0;
    end
  end

  gsw_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (flit_valid),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    xbar_data_q <= read_data;
  end

  assign xbar_in = {xbar_valid_q, xbar_head_q, xbar_tail_q, xbar_vc_q, xbar_data_q};

  // Credit return
  assign owed_take = owed_valid & !read_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_credit <= 1'b0;
      rx_credit_vc <= '0;
      event_invalid <= 1'b0;
    end else begin
      rx_credit <= read_enable | owed_valid;
      rx_credit_vc <= read_enable ? read_vc : owed_vc;
      event_invalid <= grant_valid & request_drop[grant_vc];
    end
  end

endmodule
