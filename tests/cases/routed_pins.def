VERSION 5.8 ;
DESIGN bgu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
NETS 2 ;
- rob_addr_0 ( u_rob/u_macro addr_in[0] ) ( u_regs/q_reg Q )
  + ROUTED M5 ( 10060 10012 ) ( * 12000 ) VIA45_1x1
    NEW M4 ( 9000 12000 ) ( 10060 * ) ;
- rob_addr_1 ( u_rob/u_macro addr_in[1] ) ( u_regs/r_reg Q )
  + ROUTED M5 ( 10300 11000 ) ( * 12000 ) ;
END NETS
END DESIGN
