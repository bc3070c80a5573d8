VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN link_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 456840 199998 ) ;
COMPONENTS 17 ;
    - u_tile_0 link_tile + FIXED ( 2016 3312 ) N ;
    - u_tile_1 link_tile + FIXED ( 55392 3312 ) N ;
    - u_tile_2 link_tile + FIXED ( 108768 3312 ) N ;
    - u_tile_3 link_tile + FIXED ( 162144 3312 ) N ;
    - u_tile_4 link_tile + FIXED ( 243534 3312 ) N ;
    - u_tile_5 link_tile + FIXED ( 296910 3312 ) FN ;
    - u_tile_6 link_tile + FIXED ( 350286 3312 ) FN ;
    - u_tile_7 link_tile + FIXED ( 403662 3312 ) FN ;
    - input0 BUFx2_ASAP7_75t_R + PLACED ( 2592 1080 ) N ;
    - input1 BUFx2_ASAP7_75t_R + PLACED ( 56592 1080 ) N ;
    - input2 BUFx2_ASAP7_75t_R + PLACED ( 110592 1080 ) N ;
    - input3 BUFx2_ASAP7_75t_R + PLACED ( 164592 1080 ) N ;
    - input4 BUFx2_ASAP7_75t_R + PLACED ( 218592 1080 ) N ;
    - input5 BUFx2_ASAP7_75t_R + PLACED ( 272592 1080 ) N ;
    - input6 BUFx2_ASAP7_75t_R + PLACED ( 326592 1080 ) N ;
    - input7 BUFx2_ASAP7_75t_R + PLACED ( 380592 1080 ) N ;
    - input8 BUFx2_ASAP7_75t_R + PLACED ( 434592 1080 ) N ;
END COMPONENTS
PINS 10 ;
    - phy_link_up[0] + NET phy_link_up[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 3016 199956 ) N ;
    - phy_link_up[1] + NET phy_link_up[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 56392 42 ) N ;
    - phy_link_up[2] + NET phy_link_up[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 109768 42 ) N ;
    - phy_link_up[3] + NET phy_link_up[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 163144 42 ) N ;
    - phy_link_up[4] + NET phy_link_up[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 244534 42 ) N ;
    - phy_link_up[5] + NET phy_link_up[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 297910 42 ) N ;
    - phy_link_up[6] + NET phy_link_up[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 351286 42 ) N ;
    - phy_link_up[7] + NET phy_link_up[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 404662 42 ) N ;
    - xb_cfg_in_valid + NET xb_cfg_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -12 -42 ) ( 12 42 )
        + FIXED ( 228444 199956 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 228420 199956 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 1000 0 ) ( 1000 199998 ) ;
END SPECIALNETS
NETS 10 ;
    - phy_link_up[0] ( PIN phy_link_up[0] ) ( input0 A ) + USE SIGNAL ;
    - phy_link_up[1] ( PIN phy_link_up[1] ) ( u_tile_1 phy_link_up ) + USE SIGNAL ;
    - phy_link_up[2] ( PIN phy_link_up[2] ) ( input2 A ) + USE SIGNAL ;
    - phy_link_up[3] ( PIN phy_link_up[3] ) ( input3 A ) + USE SIGNAL ;
    - phy_link_up[4] ( PIN phy_link_up[4] ) ( input4 A ) + USE SIGNAL ;
    - phy_link_up[5] ( PIN phy_link_up[5] ) ( input5 A ) + USE SIGNAL ;
    - phy_link_up[6] ( PIN phy_link_up[6] ) ( input6 A ) + USE SIGNAL ;
    - phy_link_up[7] ( PIN phy_link_up[7] ) ( input7 A ) + USE SIGNAL ;
    - xb_cfg_in_valid ( PIN xb_cfg_in_valid ) ( input8 A ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_tile_0 clk ) ( u_tile_1 clk ) + USE SIGNAL ;
END NETS
END DESIGN
