VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spacing_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
NONDEFAULTRULES 1 ;
    - CTS_NDR_0
      + LAYER Metal4 WIDTH 200 SPACING 560
      + LAYER Metal5 WIDTH 200 SPACING 440 ;
END NONDEFAULTRULES
NETS 3 ;
    - clock_net ( buffer_a X ) ( buffer_b A ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
      + ROUTED Metal4 ( 10080 10000 ) ( * 60000 )
      NEW Metal4 TAPER ( 10080 60000 ) ( * 70000 ) ;
    - near_taper ( gate_a Y ) ( gate_b A ) + USE SIGNAL
      + ROUTED Metal4 ( 10560 62000 ) ( * 69000 ) ;
    - beside ( gate_c Y ) ( gate_d A ) + USE SIGNAL
      + ROUTED Metal4 ( 10860 12000 ) WIGGLE ( * 50000 ) ;
END NETS
END DESIGN
