VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN port_side ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 CoreSite 10080 10080 N DO 80 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 13860 FS DO 80 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - clkbuf_lane sg13g2_buf_8 + PLACED ( 10080 10080 ) N ;
    - capture_reg sg13g2_dfrbpq_1 + PLACED ( 20160 10080 ) N ;
    - output_reg sg13g2_dfrbpq_1 + PLACED ( 20160 13860 ) FS ;
END COMPONENTS
PINS 3 ;
    - lane_clk + NET lane_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 0 30000 ) N ;
    - p1_rx_data[0] + NET p1_rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 0 20000 ) N ;
    - p1_tx_data[0] + NET p1_tx_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 60000 20000 ) N ;
END PINS
NETS 5 ;
    - lane_clk ( PIN lane_clk ) ( clkbuf_lane A ) + USE CLOCK ;
    - lane_clk_leaf ( clkbuf_lane X ) ( capture_reg CLK ) ( output_reg CLK ) + USE CLOCK ;
    - p1_rx_data[0] ( PIN p1_rx_data[0] ) ( capture_reg D ) + USE SIGNAL ;
    - captured ( capture_reg Q ) ( output_reg D ) + USE SIGNAL ;
    - p1_tx_data[0] ( output_reg Q ) ( PIN p1_tx_data[0] ) + USE SIGNAL ;
END NETS
END DESIGN
