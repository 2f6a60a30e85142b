VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2600000 2600000 ) ;
VIAS 1 ;
    - via6_7_5000_5000_2_2_1960_1960 + VIARULE viagen67 + CUTSIZE 900 900  + LAYERS TopMetal1 TopVia2 TopMetal2  + CUTSPACING 1060 1060  + ENCLOSURE 1070 500 500 1070  + ROWCOL 2 2  ;
END VIAS
COMPONENTS 13 ;
    - u_pad_vdd_0 sg13g2_IOPadVdd + FIXED ( 0 2000000 ) N ;
    - u_pad_vdd_1 sg13g2_IOPadVdd + FIXED ( 100000 2000000 ) N ;
    - u_pad_vdd_2 sg13g2_IOPadVdd + FIXED ( 200000 2000000 ) N ;
    - u_pad_vdd_3 sg13g2_IOPadVdd + FIXED ( 300000 2000000 ) N ;
    - u_pad_vdd_4 sg13g2_IOPadVdd + FIXED ( 400000 2000000 ) N ;
    - u_pad_vdd_5 sg13g2_IOPadVdd + FIXED ( 500000 2000000 ) N ;
    - u_pad_vss_0 sg13g2_IOPadVss + FIXED ( 0 2400000 ) N ;
    - u_pad_vss_1 sg13g2_IOPadVss + FIXED ( 100000 2400000 ) N ;
    - u_pad_vss_2 sg13g2_IOPadVss + FIXED ( 200000 2400000 ) N ;
    - u_pad_vss_3 sg13g2_IOPadVss + FIXED ( 300000 2400000 ) N ;
    - u_pad_vss_4 sg13g2_IOPadVss + FIXED ( 400000 2400000 ) N ;
    - u_pad_vss_5 sg13g2_IOPadVss + FIXED ( 500000 2400000 ) N ;
    - u_cell sg13g2_buf_1 + PLACED ( 60000 60000 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal1 5000 + SHAPE STRIPE ( 100000 0 ) ( 100000 200000 )
      NEW TopMetal2 5000 + SHAPE STRIPE ( 0 100000 ) ( 200000 100000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 100000 100000 ) via6_7_5000_5000_2_2_1960_1960 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal1 5000 + SHAPE STRIPE ( 150000 0 ) ( 150000 200000 )
      NEW TopMetal2 5000 + SHAPE RING ( 0 150000 ) ( 200000 150000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 150000 150000 ) via6_7_5000_5000_2_2_1960_1960 ;
END SPECIALNETS
END DESIGN
