// Tile stand-in for the flat timing checks' bad-input cases
module group_switch (clk, term0_rx_valid, term0_tx_valid, local_a0_rx_valid, local_a0_tx_valid,
    local_b0_rx_valid, local_b0_tx_valid, global0_rx_valid, global0_tx_valid, ahb_hsel, ahb_hreadyout);
  input clk;
  input term0_rx_valid;
  output term0_tx_valid;
  input local_a0_rx_valid;
  output local_a0_tx_valid;
  input local_b0_rx_valid;
  output local_b0_tx_valid;
  input global0_rx_valid;
  output global0_tx_valid;
  input ahb_hsel;
  output ahb_hreadyout;

  wire clk_top;

  BUFx4_ASAP7_75t_R clkbuf_top (.A(clk), .Y(clk_top));
  port_pair u_pair_term (.clk(clk_top), .in_data(term0_rx_valid), .out_data(term0_tx_valid));
  port_pair u_pair_ring_a (.clk(clk_top), .in_data(local_a0_rx_valid), .out_data(local_a0_tx_valid));
  port_pair u_pair_ring_b (.clk(clk_top), .in_data(local_b0_rx_valid), .out_data(local_b0_tx_valid));
  port_pair u_pair_global (.clk(clk_top), .in_data(global0_rx_valid), .out_data(global0_tx_valid));
  DFFHQNx1_ASAP7_75t_R top_reg (.CLK(clk_top), .D(ahb_hsel), .QN(ahb_hreadyout));
  fakeram_256x64 \u_rt_west.u_store.u_sram  (.clk(clk_top));
  fakeram_256x64 \u_rt_east.u_store.u_sram  (.clk(clk_top));
endmodule
