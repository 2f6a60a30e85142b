VERSION 5.8 ;
DESIGN t ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 4 ;
    - a sg13g2_inv_1 + PLACED ( 0 0 ) N ;
    - b sg13g2_inv_1 + PLACED ( 4800 0 ) N ;
    - c sg13g2_inv_1 + PLACED ( 9600 0 ) N ;
    - d sg13g2_inv_1 + PLACED ( 14400 0 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER ;
    - n1 ( a Y ) ( b A ) + ROUTED Metal2 200 ( 480 1000 ) ( 5280 * ) ;
END SPECIALNETS
NETS 3 ;
    - n1 ( a Y ) ( b A ) + USE SIGNAL ;
    - n2 ( b Y ) ( c A ) ( d A ) + USE SIGNAL
      + ROUTED Metal2 ( 5280 1600 ) ( 14880 * ) ;
    - n4 ( c Y ) ( a A ) + USE SIGNAL
      + ROUTED Metal3 ( 14880 2400 ) ( 480 * ) ;
END NETS
END DESIGN
