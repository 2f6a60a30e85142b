VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spacing_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
NETS 3 ;
    - clock_net ( buffer_a X ) ( buffer_b A ) + USE CLOCK
      + ROUTED Metal4 ( 10080 10000 ) ( * 60000 )
      NEW Metal4 TAPER ( 10080 60000 ) ( * 70000 ) ;
    - near_taper ( gate_a Y ) ( gate_b A ) + USE SIGNAL
      + ROUTED Metal4 ( 10560 62000 ) ( * 69000 ) ;
    - beside ( gate_c Y ) ( gate_d A ) + USE SIGNAL
      + ROUTED Metal4 ( 10860 12000 ) ( * 50000 ) ;
END NETS
END DESIGN
