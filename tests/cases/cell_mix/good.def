VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cell_mix_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3240 540 ) ;
COMPONENTS 32 ;
    - TAP_TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - PHY_EDGE_ROW_0_Left_1 TAPCELL_ASAP7_75t_R + PLACED ( 108 0 ) N ;
    - PHY_EDGE_ROW_0_Right_2 TAPCELL_ASAP7_75t_R + PLACED ( 216 0 ) N ;
    - u_ctrl.mode\[0\]$_DFF_P__3 TIELOx1_ASAP7_75t_R + PLACED ( 324 0 ) N ;
    - input1 BUFx2_ASAP7_75t_R + PLACED ( 432 0 ) N ;
    - output2 BUFx2_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - scan_out_buffer BUFx2_ASAP7_75t_R + PLACED ( 648 0 ) N ;
    - clkbuf_0_clk BUFx4f_ASAP7_75t_R + PLACED ( 756 0 ) N ;
    - clkbuf_leaf_0_clk BUFx4f_ASAP7_75t_R + PLACED ( 864 0 ) N ;
    - tile_clock_012 BUFx4f_ASAP7_75t_R + PLACED ( 972 0 ) N ;
    - u_regs.u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - _100_ NAND2x1_ASAP7_75t_R + PLACED ( 1188 0 ) N ;
    - _101_ INVx1_ASAP7_75t_L + PLACED ( 1296 0 ) N ;
    - _102_ AO21x1_ASAP7_75t_SL + PLACED ( 1404 0 ) N ;
    - _103_ BUFx2_ASAP7_75t_R + PLACED ( 1512 0 ) N ;
    - rebuffer20 BUFx2_ASAP7_75t_R + PLACED ( 1620 0 ) N ;
    - load_slew21 BUFx3_ASAP7_75t_R + PLACED ( 1728 0 ) N ;
    - max_length22 BUFx4f_ASAP7_75t_R + PLACED ( 1836 0 ) N ;
    - wire23 BUFx2_ASAP7_75t_R + PLACED ( 1944 0 ) N ;
    - remap24 AO21x1_ASAP7_75t_R + PLACED ( 2052 0 ) N ;
    - hold25 BUFx2_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - FILLER_0_0 FILLER_ASAP7_75t_R + PLACED ( 2268 0 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + PLACED ( 2376 0 ) N ;
    - DECAP_0_2 DECAPx1_ASAP7_75t_R + PLACED ( 2484 0 ) N ;
    - u_regs.q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2592 0 ) N ;
    - u_regs.q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2700 0 ) N ;
    - u_regs.q\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2808 0 ) N ;
    - u_regs.q\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2916 0 ) N ;
    - u_regs.q\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 3024 0 ) N ;
    - u_regs.q\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 3132 0 ) N ;
    - u_regs.q\[6\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 0 270 ) N ;
    - u_regs.q\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 108 270 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL ;
    - tile_clk + NET tile_clk + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) ( tile_clock_012 A ) + USE SIGNAL ;
    - clk_0 ( clkbuf_0_clk Y ) ( u_regs.u_gate.u_icg CLK ) + USE SIGNAL ;
    - gclk ( u_regs.u_gate.u_icg GCLK ) ( clkbuf_leaf_0_clk A ) + USE SIGNAL ;
    - gclk_leaf ( clkbuf_leaf_0_clk Y ) ( u_regs.q\[0\]$_DFF_P_ CLK ) ( u_regs.q\[1\]$_DFF_P_ CLK ) ( u_regs.q\[2\]$_DFF_P_ CLK ) ( u_regs.q\[3\]$_DFF_P_ CLK ) ( u_regs.q\[4\]$_DFF_P_ CLK ) ( u_regs.q\[5\]$_DFF_P_ CLK ) ( u_regs.q\[6\]$_DFF_P_ CLK ) ( u_regs.q\[7\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - tile_clk ( tile_clock_012 Y ) ( PIN tile_clk ) + USE SIGNAL ;
    - enable ( PIN enable ) ( input1 A ) + USE SIGNAL ;
    - enable_buffered ( input1 Y ) ( u_regs.u_gate.u_icg ENA ) + USE SIGNAL ;
END NETS
END DESIGN
