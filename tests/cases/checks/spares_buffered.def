VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN link_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50000 50000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_184 asap7sc7p5t 0 49730 N DO 925 BY 1 STEP 54 0 ;
COMPONENTS 48 ;
    - u_regs.cell_0 NAND2x1_ASAP7_75t_R + PLACED ( 5000 5000 ) N ;
    - u_regs.cell_1 NAND2x1_ASAP7_75t_R + PLACED ( 5540 5000 ) N ;
    - u_regs.cell_2 NAND2x1_ASAP7_75t_R + PLACED ( 6080 5000 ) N ;
    - u_regs.cell_3 NAND2x1_ASAP7_75t_R + PLACED ( 6620 5000 ) N ;
    - u_regs.cell_4 NAND2x1_ASAP7_75t_R + PLACED ( 7160 5000 ) N ;
    - u_regs.cell_5 NAND2x1_ASAP7_75t_R + PLACED ( 7700 5000 ) N ;
    - u_regs.cell_6 NAND2x1_ASAP7_75t_R + PLACED ( 8240 5000 ) N ;
    - u_regs.cell_7 NAND2x1_ASAP7_75t_R + PLACED ( 8780 5000 ) N ;
    - u_regs.cell_8 NAND2x1_ASAP7_75t_R + PLACED ( 9320 5000 ) N ;
    - u_regs.cell_9 NAND2x1_ASAP7_75t_R + PLACED ( 9860 5000 ) N ;
    - spare_flop_0_0_0 SDFHx1_ASAP7_75t_R + PLACED ( 5000 7700 ) N ;
    - u_pack.u_credit_check/cell_0 NAND2x1_ASAP7_75t_R + PLACED ( 30000 5000 ) N ;
    - u_pack.u_credit_check/cell_1 NAND2x1_ASAP7_75t_R + PLACED ( 30540 5000 ) N ;
    - u_pack.u_credit_check/cell_2 NAND2x1_ASAP7_75t_R + PLACED ( 31080 5000 ) N ;
    - u_pack.u_credit_check/cell_3 NAND2x1_ASAP7_75t_R + PLACED ( 31620 5000 ) N ;
    - u_pack.u_credit_check/cell_4 NAND2x1_ASAP7_75t_R + PLACED ( 32160 5000 ) N ;
    - u_pack.u_credit_check/cell_5 NAND2x1_ASAP7_75t_R + PLACED ( 32700 5000 ) N ;
    - u_pack.u_credit_check/cell_6 NAND2x1_ASAP7_75t_R + PLACED ( 33240 5000 ) N ;
    - u_pack.u_credit_check/cell_7 NAND2x1_ASAP7_75t_R + PLACED ( 33780 5000 ) N ;
    - u_pack.u_credit_check/cell_8 NAND2x1_ASAP7_75t_R + PLACED ( 34320 5000 ) N ;
    - u_pack.u_credit_check/cell_9 NAND2x1_ASAP7_75t_R + PLACED ( 34860 5000 ) N ;
    - spare_flop_1_0_0 SDFHx1_ASAP7_75t_R + PLACED ( 30000 7700 ) N ;
    - spare_flop_1_0_1 SDFHx1_ASAP7_75t_R + PLACED ( 30000 8240 ) N ;
    - u_conn.cell_0 NAND2x1_ASAP7_75t_R + PLACED ( 5000 30000 ) N ;
    - u_conn.cell_1 NAND2x1_ASAP7_75t_R + PLACED ( 5540 30000 ) N ;
    - u_conn.cell_2 NAND2x1_ASAP7_75t_R + PLACED ( 6080 30000 ) N ;
    - u_conn.cell_3 NAND2x1_ASAP7_75t_R + PLACED ( 6620 30000 ) N ;
    - u_conn.cell_4 NAND2x1_ASAP7_75t_R + PLACED ( 7160 30000 ) N ;
    - u_conn.cell_5 NAND2x1_ASAP7_75t_R + PLACED ( 7700 30000 ) N ;
    - u_conn.cell_6 NAND2x1_ASAP7_75t_R + PLACED ( 8240 30000 ) N ;
    - u_conn.cell_7 NAND2x1_ASAP7_75t_R + PLACED ( 8780 30000 ) N ;
    - u_conn.cell_8 NAND2x1_ASAP7_75t_R + PLACED ( 9320 30000 ) N ;
    - u_conn.cell_9 NAND2x1_ASAP7_75t_R + PLACED ( 9860 30000 ) N ;
    - spare_flop_0_1_0 SDFHx1_ASAP7_75t_R + PLACED ( 5000 32700 ) N ;
    - spare_flop_0_1_1 SDFHx1_ASAP7_75t_R + PLACED ( 5000 33240 ) N ;
    - u_rx_split.cell_0 NAND2x1_ASAP7_75t_R + PLACED ( 30000 30000 ) N ;
    - u_rx_split.cell_1 NAND2x1_ASAP7_75t_R + PLACED ( 30540 30000 ) N ;
    - u_rx_split.cell_2 NAND2x1_ASAP7_75t_R + PLACED ( 31080 30000 ) N ;
    - u_rx_split.cell_3 NAND2x1_ASAP7_75t_R + PLACED ( 31620 30000 ) N ;
    - u_rx_split.cell_4 NAND2x1_ASAP7_75t_R + PLACED ( 32160 30000 ) N ;
    - u_rx_split.cell_5 NAND2x1_ASAP7_75t_R + PLACED ( 32700 30000 ) N ;
    - u_rx_split.cell_6 NAND2x1_ASAP7_75t_R + PLACED ( 33240 30000 ) N ;
    - u_rx_split.cell_7 NAND2x1_ASAP7_75t_R + PLACED ( 33780 30000 ) N ;
    - u_rx_split.cell_8 NAND2x1_ASAP7_75t_R + PLACED ( 34320 30000 ) N ;
    - u_rx_split.cell_9 NAND2x1_ASAP7_75t_R + PLACED ( 34860 30000 ) N ;
    - spare_flop_1_1_0 SDFHx1_ASAP7_75t_R + PLACED ( 30000 32700 ) N ;
    - spare_tie_1_1 TIELOx1_ASAP7_75t_R + PLACED ( 30000 33240 ) N ;
    - load_slew_1 BUFx2_ASAP7_75t_R + PLACED ( 30540 33240 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
END PINS
NETS 9 ;
    - clk ( PIN clk ) ( spare_flop_0_0_0 CLK ) ( spare_flop_1_0_0 CLK ) ( spare_flop_1_0_1 CLK ) ( spare_flop_0_1_0 CLK ) ( spare_flop_0_1_1 CLK ) ( spare_flop_1_1_0 CLK ) + USE CLOCK ;
    - scan_link_0_0_0 ( u_regs.cell_0 Y ) ( spare_flop_0_0_0 SI ) + USE SIGNAL ;
    - scan_link_1_0_0 ( u_pack.u_credit_check/cell_0 Y ) ( spare_flop_1_0_0 SI ) + USE SIGNAL ;
    - scan_link_1_0_1 ( u_pack.u_credit_check/cell_1 Y ) ( spare_flop_1_0_1 SI ) + USE SIGNAL ;
    - scan_link_0_1_0 ( u_conn.cell_0 Y ) ( spare_flop_0_1_0 SI ) + USE SIGNAL ;
    - scan_link_0_1_1 ( u_conn.cell_1 Y ) ( spare_flop_0_1_1 SI ) + USE SIGNAL ;
    - scan_link_1_1_0 ( u_rx_split.cell_0 Y ) ( spare_flop_1_1_0 SI ) + USE SIGNAL ;
    - spare_low_1_1 ( spare_tie_1_1 L ) ( load_slew_1 A ) + USE SIGNAL ;
    - net_tie_1 ( load_slew_1 Y ) ( spare_flop_1_1_0 D ) + USE SIGNAL ;
END NETS
END DESIGN
