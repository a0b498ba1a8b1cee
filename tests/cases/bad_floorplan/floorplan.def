VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wcb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 104320 44320 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 2160 41850 FS DO 1852 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_hot_pages.bank_0 fakeram7_256x256 + FIXED ( 42160 2160 ) FN + HALO 2000 2000 2000 2000 ;
    - u_store_buffer.lane_0 fakeregfile_64x64 + FIXED ( 42160 14120 ) N + HALO 2000 2000 2000 2000 ;
    - u_probe.g1 NAND2x1_ASAP7_75t_R + PLACED ( 10000 10000 ) N ;
END COMPONENTS
END DESIGN
