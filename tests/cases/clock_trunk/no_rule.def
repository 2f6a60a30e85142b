VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trunk_no_rule ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2600000 2600000 ) ;
NONDEFAULTRULES 1 ;
    - TRUNK_NDR
      + LAYER Metal2 WIDTH 400 SPACING 420
      + LAYER Metal3 WIDTH 400 SPACING 420
    ;
END NONDEFAULTRULES
COMPONENTS 3 ;
    - u_pad_core_clk sg13g2_IOPadIn + FIXED ( 1200000 2420000 ) S ;
    - clkbuf_0_core_clk sg13g2_buf_16 + PLACED ( 1250000 2000000 ) N ;
    - u_other sg13g2_buf_1 + PLACED ( 1000000 1000000 ) N ;
END COMPONENTS
NETS 2 ;
    - core_clk_core ( u_pad_core_clk p2c ) ( clkbuf_0_core_clk A ) + USE CLOCK
      + ROUTED Metal3 ( 1240000 2420000 ) ( * 2100000 ) Via2_YX
      NEW Metal2 ( 1240000 2100000 ) ( 1252000 * )
      NEW Metal2 ( 1252000 2100000 ) ( * 2001000 ) ;
    - other ( u_other A ) ( u_other X ) + USE SIGNAL
      + ROUTED Metal2 ( 1000500 1001000 ) ( 1001500 * ) ;
END NETS
END DESIGN
