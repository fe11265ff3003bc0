// Allocator request of one escape VC: the escape output of the packet's phase
module gsw_escape_request #(
  parameter logic PHASE = 1'b0
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       route_valid,
  input  logic                       route_ok,
  input  logic [gsw_pkg::PORT_W-1:0] route_escape,
  input  logic                       grant,
  input  logic                       pop,

  output logic                       request_valid,
  output logic                       request_drop,
  output logic [gsw_pkg::PORT_W-1:0] request_port,
  output logic [gsw_pkg::VC_W-1:0]   request_vc
);

  logic load;

  // The granted packet leaves the FIFO head one cycle after the grant, so its
  // request is held off for those two cycles.
  assign load = route_valid & !grant & !pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_drop <= 1'b0;
      request_port <= '0;
      request_vc <= '0;
    end else begin
      request_valid <= load;
      request_drop <= load & !route_ok;
      request_port <= load ? route_escape : '0;
      request_vc <= load ? {PHASE | gsw_pkg::is_global_port(route_escape), 1'b1} : '0;
    end
  end

endmodule
