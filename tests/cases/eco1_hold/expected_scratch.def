VERSION 5.8 ;
DESIGN t ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 4 ;
    - a sg13g2_inv_1 + PLACED ( 0 0 ) N ;
    - b sg13g2_inv_1 + PLACED ( 4800 0 ) N ;
    - c sg13g2_inv_1 + PLACED ( 9600 0 ) N ;
    - d sg13g2_inv_1 + PLACED ( 14400 0 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER ;
END SPECIALNETS
NETS 3 ;
    - n1 ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED Metal2 ( 480 1000 ) ( 5280 * ) ;
    - n2 ( b Y ) ( c A ) ( d A ) + USE SIGNAL ;
    - n4 ( c Y ) ( a A ) ( d Y ) + USE SIGNAL ;
END NETS
END DESIGN
