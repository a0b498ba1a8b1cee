VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wcb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 104320 44320 ) ;
COMPONENTS 20 ;
    - PHY_EDGE_ROW_0_Left_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 2160 2160 ) N ;
    - PHY_EDGE_ROW_0_Right_2 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 40014 2160 ) FN ;
    - u_hot_pages.bank_0 fakeram7_256x256 + FIXED ( 42160 2160 ) N + HALO 2000 2000 2000 2000 ;
    - u_store_buffer.alloc_valid SDFHx1_ASAP7_75t_R + PLACED ( 10000 10000 ) N ;
    - u_store_buffer.free_count\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 10486 10000 ) N ;
    - u_store_buffer.g101 NAND2xp5_ASAP7_75t_R + PLACED ( 11000 10270 ) FS ;
    - u_store_buffer.g102 AO32x1_ASAP7_75t_SL + PLACED ( 11216 10270 ) FS ;
    - u_store_buffer.g103 INVx1_ASAP7_75t_SL + PLACED ( 11594 10270 ) FS ;
    - u_store_buffer.g104 NOR2xp33_ASAP7_75t_SL + PLACED ( 11756 10270 ) FS ;
    - u_probe.g201 AND2x2_ASAP7_75t_SL + PLACED ( 12000 10540 ) N ;
    - u_probe.g202 NAND2xp5_ASAP7_75t_R + PLACED ( 12378 10540 ) N ;
    - u_egress.g301 BUFx2_ASAP7_75t_L + PLACED ( 13000 10810 ) FS ;
    - u_egress.g302 XOR2x1_ASAP7_75t_R + PLACED ( 13300 10810 ) FS ;
    - u_egress.line_valid SDFHx1_ASAP7_75t_R + PLACED ( 13600 10810 ) FS ;
    - FILLER_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 11000 10000 ) N ;
    - FILLER_2 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 11054 10000 ) N ;
    - FILLER_3 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 11108 10000 ) N ;
    - FILLER_4 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 11162 10000 ) N ;
    - FILLER_5 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 12000 10000 ) N ;
    - FILLER_6 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 12270 10000 ) N ;
END COMPONENTS
END DESIGN
