VERSION 5.8 ;
DESIGN t ;
UNITS DISTANCE MICRONS 1000 ;
NONDEFAULTRULES 1 ;
    - CTS_NDR_0
      + LAYER Metal2 WIDTH 200 SPACING 560
      + LAYER Metal3 WIDTH 200 SPACING 440 ;
END NONDEFAULTRULES
COMPONENTS 3 ;
    - a sg13g2_inv_1 + PLACED ( 0 0 ) N ;
    - b sg13g2_inv_1 + PLACED ( 4800 0 ) N ;
    - c sg13g2_inv_1 + PLACED ( 9600 0 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER ;
END SPECIALNETS
NETS 3 ;
    - n1 ( a Y ) ( b A ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
      + ROUTED Metal2 TAPER ( 480 400 ) ( * 1000 )
      NEW Metal2 ( 480 1000 ) ( 5280 * ) Via2_YX ( * 3000 ) ;
    - n2 ( b Y ) ( c A ) + USE SIGNAL
      + ROUTED Metal2 ( 5280 1400 ) ( 10080 * ) ;
    - n3 ( c Y ) ( a A ) + USE SIGNAL
      + ROUTED Metal3 ( 10080 2000 ) ( 480 * ) ;
END NETS
END DESIGN
