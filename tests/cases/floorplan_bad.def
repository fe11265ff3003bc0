VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN port_pair ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 740 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_port1.u_queue.u_store.u_sram_lo fakeregfile_128x64 + PLACED ( 1000 3000 ) N ;
    - halo_cell BUFx2_ASAP7_75t_R + PLACED ( 10044 5130 ) FS ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M7 ( -12 -96 ) ( 12 96 )
      + PLACED ( 20000 96 ) N ;
    - port0_rx_valid + NET port0_rx_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -96 ) ( 12 96 )
      + PLACED ( 20000 39904 ) N ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) ;
    - port0_rx_valid ( PIN port0_rx_valid ) ;
END NETS
END DESIGN
