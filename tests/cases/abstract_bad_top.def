VERSION 5.8 ;
# u_pair_ring_a is moved west over u_pair_global, and u_pair_ring_b is placed N
# (R0) in place of FN (MY).
DESIGN group_switch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 354996 178470 ) ;
COMPONENTS 4 ;
    - u_pair_global port_pair + FIXED ( 1296 124254 ) FS ;
    - u_pair_ring_a port_pair + FIXED ( 100008 124254 ) S ;
    - u_pair_ring_b port_pair + FIXED ( 183480 1296 ) N ;
    - u_pair_term port_pair + FIXED ( 1296 1296 ) N ;
END COMPONENTS
END DESIGN
