VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tbc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;

COMPONENTS 14 ;
- u_inv0 INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
- u_inv1 INVx1_ASAP7_75t_SL + PLACED ( 1512 1080 ) N ;
- u_buf0 BUFx2_ASAP7_75t_SL + PLACED ( 1944 1080 ) N ;
- u_nand0 NAND2xp5_ASAP7_75t_R + PLACED ( 2592 1080 ) N ;
- u_nand1 NAND2xp5_ASAP7_75t_R + PLACED ( 3024 1080 ) N ;
- u_nand2 NAND2xp5_ASAP7_75t_R + PLACED ( 3456 1080 ) N ;
- u_nand3 NAND2xp5_ASAP7_75t_R + PLACED ( 3888 1080 ) N ;
- u_flop0 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
- u_tap0 TAPCELL_ASAP7_75t_SL + PLACED ( 6048 1080 ) N ;
- u_tap1 TAPCELL_ASAP7_75t_SL + PLACED ( 6264 1080 ) N ;
- u_fill0 FILLER_ASAP7_75t_SL + PLACED ( 6480 1080 ) N ;
- u_fill1 FILLER_ASAP7_75t_SL + PLACED ( 6696 1080 ) N ;
- u_fill2 FILLER_ASAP7_75t_SL + PLACED ( 6912 1080 ) N ;
- u_decap0 DECAPx4_ASAP7_75t_SL + PLACED ( 7128 1080 ) N ;
END COMPONENTS

END DESIGN
