VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN link_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50706 180630 ) ;
ROW ROW_0 asap7sc7p5t 0 270 FS DO 939 BY 1 STEP 54 0 ;
ROW ROW_666 asap7sc7p5t 0 180090 N DO 939 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_rm_tx.u_sram.u_ram fakeram_256x128 + FIRM ( 33986 288 ) N ;
    - u_rm_rx.u_sram.u_ram fakeram_256x128 + FIRM ( 33986 96336 ) FS ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 10000 20000 ) N ;
    - flop_b SDFHx1_ASAP7_75t_R + PLACED ( 12000 20000 ) N ;
    - flop_c SDFHx1_ASAP7_75t_R + PLACED ( 31000 20000 ) N ;
    - buffer_a BUFx2_ASAP7_75t_R + PLACED ( 14000 20000 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 25356 180530 ) N ;
    - phy_rx_valid + NET phy_rx_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 5000 180530 ) N ;
    - phy_tx_valid + NET phy_tx_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 20000 100 ) N ;
    - cfg_req_in_valid + NET cfg_req_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 50606 90000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 26000 180530 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -100 ) ( 12 100 )
        + PLACED ( 27000 180530 ) N ;
END PINS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) + USE SIGNAL ;
    - link_a ( flop_a QN ) ( flop_b SI ) + USE SIGNAL ;
    - link_b ( flop_b QN ) ( buffer_a A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( buffer_a Y ) + USE SIGNAL ;
END NETS
END DESIGN
