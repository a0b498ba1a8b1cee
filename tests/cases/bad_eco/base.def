# written by tests/cases/bad_eco/make_case.py
VERSION 5.8 ;
DESIGN wcb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 40000 ) ;
COMPONENTS 120 ;
    - u_regs.g0 NAND2x1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_regs.g1 NAND2x1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - u_regs.g2 NAND2x1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - u_regs.g3 NAND2x1_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
    - u_regs.g4 NAND2x1_ASAP7_75t_R + PLACED ( 4320 0 ) N ;
    - u_regs.g5 NAND2x1_ASAP7_75t_R + PLACED ( 5400 0 ) N ;
    - u_regs.g6 NAND2x1_ASAP7_75t_R + PLACED ( 6480 0 ) N ;
    - u_regs.g7 NAND2x1_ASAP7_75t_R + PLACED ( 7560 0 ) N ;
    - u_regs.g8 NAND2x1_ASAP7_75t_R + PLACED ( 8640 0 ) N ;
    - u_regs.g9 NAND2x1_ASAP7_75t_R + PLACED ( 9720 0 ) N ;
    - u_regs.g10 NAND2x1_ASAP7_75t_R + PLACED ( 10800 0 ) N ;
    - u_regs.g11 NAND2x1_ASAP7_75t_R + PLACED ( 11880 0 ) N ;
    - u_regs.g12 NAND2x1_ASAP7_75t_R + PLACED ( 12960 0 ) N ;
    - u_regs.g13 NAND2x1_ASAP7_75t_R + PLACED ( 14040 0 ) N ;
    - u_regs.g14 NAND2x1_ASAP7_75t_R + PLACED ( 15120 0 ) N ;
    - u_regs.g15 NAND2x1_ASAP7_75t_R + PLACED ( 16200 0 ) N ;
    - u_regs.g16 NAND2x1_ASAP7_75t_R + PLACED ( 17280 0 ) N ;
    - u_regs.g17 NAND2x1_ASAP7_75t_R + PLACED ( 18360 0 ) N ;
    - u_regs.g18 NAND2x1_ASAP7_75t_R + PLACED ( 19440 0 ) N ;
    - u_regs.g19 NAND2x1_ASAP7_75t_R + PLACED ( 20520 0 ) N ;
    - u_regs.g20 NAND2x1_ASAP7_75t_R + PLACED ( 21600 0 ) N ;
    - u_regs.g21 NAND2x1_ASAP7_75t_R + PLACED ( 22680 0 ) N ;
    - u_regs.g22 NAND2x1_ASAP7_75t_R + PLACED ( 23760 0 ) N ;
    - u_regs.g23 NAND2x1_ASAP7_75t_R + PLACED ( 24840 0 ) N ;
    - u_regs.g24 NAND2x1_ASAP7_75t_R + PLACED ( 25920 0 ) N ;
    - u_regs.g25 NAND2x1_ASAP7_75t_R + PLACED ( 27000 0 ) N ;
    - u_regs.g26 NAND2x1_ASAP7_75t_R + PLACED ( 28080 0 ) N ;
    - u_regs.g27 NAND2x1_ASAP7_75t_R + PLACED ( 29160 0 ) N ;
    - u_regs.g28 NAND2x1_ASAP7_75t_R + PLACED ( 30240 0 ) N ;
    - u_regs.g29 NAND2x1_ASAP7_75t_R + PLACED ( 31320 0 ) N ;
    - u_regs.g30 NAND2x1_ASAP7_75t_R + PLACED ( 32400 0 ) N ;
    - u_regs.g31 NAND2x1_ASAP7_75t_R + PLACED ( 33480 0 ) N ;
    - u_regs.g32 NAND2x1_ASAP7_75t_R + PLACED ( 34560 0 ) N ;
    - u_regs.g33 NAND2x1_ASAP7_75t_R + PLACED ( 35640 0 ) N ;
    - u_regs.g34 NAND2x1_ASAP7_75t_R + PLACED ( 36720 0 ) N ;
    - u_regs.g35 NAND2x1_ASAP7_75t_R + PLACED ( 37800 0 ) N ;
    - u_regs.g36 NAND2x1_ASAP7_75t_R + PLACED ( 38880 0 ) N ;
    - u_regs.g37 NAND2x1_ASAP7_75t_R + PLACED ( 39960 0 ) N ;
    - u_regs.g38 NAND2x1_ASAP7_75t_R + PLACED ( 41040 0 ) N ;
    - u_regs.g39 NAND2x1_ASAP7_75t_R + PLACED ( 42120 0 ) N ;
    - u_regs.g40 NAND2x1_ASAP7_75t_R + PLACED ( 43200 0 ) N ;
    - u_regs.g41 NAND2x1_ASAP7_75t_R + PLACED ( 44280 0 ) N ;
    - u_regs.g42 NAND2x1_ASAP7_75t_R + PLACED ( 45360 0 ) N ;
    - u_regs.g43 NAND2x1_ASAP7_75t_R + PLACED ( 46440 0 ) N ;
    - u_regs.g44 NAND2x1_ASAP7_75t_R + PLACED ( 47520 0 ) N ;
    - u_regs.g45 NAND2x1_ASAP7_75t_R + PLACED ( 48600 0 ) N ;
    - u_regs.g46 NAND2x1_ASAP7_75t_R + PLACED ( 49680 0 ) N ;
    - u_regs.g47 NAND2x1_ASAP7_75t_R + PLACED ( 50760 0 ) N ;
    - u_regs.g48 NAND2x1_ASAP7_75t_R + PLACED ( 51840 0 ) N ;
    - u_regs.g49 NAND2x1_ASAP7_75t_R + PLACED ( 52920 0 ) N ;
    - u_regs.g50 NAND2x1_ASAP7_75t_R + PLACED ( 0 270 ) N ;
    - u_regs.g51 NAND2x1_ASAP7_75t_R + PLACED ( 1080 270 ) N ;
    - u_regs.g52 NAND2x1_ASAP7_75t_R + PLACED ( 2160 270 ) N ;
    - u_regs.g53 NAND2x1_ASAP7_75t_R + PLACED ( 3240 270 ) N ;
    - u_regs.g54 NAND2x1_ASAP7_75t_R + PLACED ( 4320 270 ) N ;
    - u_regs.g55 NAND2x1_ASAP7_75t_R + PLACED ( 5400 270 ) N ;
    - u_regs.g56 NAND2x1_ASAP7_75t_R + PLACED ( 6480 270 ) N ;
    - u_regs.g57 NAND2x1_ASAP7_75t_R + PLACED ( 7560 270 ) N ;
    - u_regs.g58 NAND2x1_ASAP7_75t_R + PLACED ( 8640 270 ) N ;
    - u_regs.g59 NAND2x1_ASAP7_75t_R + PLACED ( 9720 270 ) N ;
    - u_regs.g60 NAND2x1_ASAP7_75t_R + PLACED ( 10800 270 ) N ;
    - u_regs.g61 NAND2x1_ASAP7_75t_R + PLACED ( 11880 270 ) N ;
    - u_regs.g62 NAND2x1_ASAP7_75t_R + PLACED ( 12960 270 ) N ;
    - u_regs.g63 NAND2x1_ASAP7_75t_R + PLACED ( 14040 270 ) N ;
    - u_regs.g64 NAND2x1_ASAP7_75t_R + PLACED ( 15120 270 ) N ;
    - u_regs.g65 NAND2x1_ASAP7_75t_R + PLACED ( 16200 270 ) N ;
    - u_regs.g66 NAND2x1_ASAP7_75t_R + PLACED ( 17280 270 ) N ;
    - u_regs.g67 NAND2x1_ASAP7_75t_R + PLACED ( 18360 270 ) N ;
    - u_regs.g68 NAND2x1_ASAP7_75t_R + PLACED ( 19440 270 ) N ;
    - u_regs.g69 NAND2x1_ASAP7_75t_R + PLACED ( 20520 270 ) N ;
    - u_regs.g70 NAND2x1_ASAP7_75t_R + PLACED ( 21600 270 ) N ;
    - u_regs.g71 NAND2x1_ASAP7_75t_R + PLACED ( 22680 270 ) N ;
    - u_regs.g72 NAND2x1_ASAP7_75t_R + PLACED ( 23760 270 ) N ;
    - u_regs.g73 NAND2x1_ASAP7_75t_R + PLACED ( 24840 270 ) N ;
    - u_regs.g74 NAND2x1_ASAP7_75t_R + PLACED ( 25920 270 ) N ;
    - u_regs.g75 NAND2x1_ASAP7_75t_R + PLACED ( 27000 270 ) N ;
    - u_regs.g76 NAND2x1_ASAP7_75t_R + PLACED ( 28080 270 ) N ;
    - u_regs.g77 NAND2x1_ASAP7_75t_R + PLACED ( 29160 270 ) N ;
    - u_regs.g78 NAND2x1_ASAP7_75t_R + PLACED ( 30240 270 ) N ;
    - u_regs.g79 NAND2x1_ASAP7_75t_R + PLACED ( 31320 270 ) N ;
    - u_regs.g80 NAND2x1_ASAP7_75t_R + PLACED ( 32400 270 ) N ;
    - u_regs.g81 NAND2x1_ASAP7_75t_R + PLACED ( 33480 270 ) N ;
    - u_regs.g82 NAND2x1_ASAP7_75t_R + PLACED ( 34560 270 ) N ;
    - u_regs.g83 NAND2x1_ASAP7_75t_R + PLACED ( 35640 270 ) N ;
    - u_regs.g84 NAND2x1_ASAP7_75t_R + PLACED ( 36720 270 ) N ;
    - u_regs.g85 NAND2x1_ASAP7_75t_R + PLACED ( 37800 270 ) N ;
    - u_regs.g86 NAND2x1_ASAP7_75t_R + PLACED ( 38880 270 ) N ;
    - u_regs.g87 NAND2x1_ASAP7_75t_R + PLACED ( 39960 270 ) N ;
    - u_regs.g88 NAND2x1_ASAP7_75t_R + PLACED ( 41040 270 ) N ;
    - u_regs.g89 NAND2x1_ASAP7_75t_R + PLACED ( 42120 270 ) N ;
    - u_regs.g90 NAND2x1_ASAP7_75t_R + PLACED ( 43200 270 ) N ;
    - u_regs.g91 NAND2x1_ASAP7_75t_R + PLACED ( 44280 270 ) N ;
    - u_regs.g92 NAND2x1_ASAP7_75t_R + PLACED ( 45360 270 ) N ;
    - u_regs.g93 NAND2x1_ASAP7_75t_R + PLACED ( 46440 270 ) N ;
    - u_regs.g94 NAND2x1_ASAP7_75t_R + PLACED ( 47520 270 ) N ;
    - u_regs.g95 NAND2x1_ASAP7_75t_R + PLACED ( 48600 270 ) N ;
    - u_regs.g96 NAND2x1_ASAP7_75t_R + PLACED ( 49680 270 ) N ;
    - u_regs.g97 NAND2x1_ASAP7_75t_R + PLACED ( 50760 270 ) N ;
    - u_regs.g98 NAND2x1_ASAP7_75t_R + PLACED ( 51840 270 ) N ;
    - u_regs.g99 NAND2x1_ASAP7_75t_R + PLACED ( 52920 270 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + PLACED ( 540 13500 ) N ;
    - FILLER_1 FILLERxp5_ASAP7_75t_R + PLACED ( 1620 13500 ) N ;
    - FILLER_2 FILLERxp5_ASAP7_75t_R + PLACED ( 2700 13500 ) N ;
    - FILLER_3 FILLERxp5_ASAP7_75t_R + PLACED ( 3780 13500 ) N ;
    - FILLER_4 FILLERxp5_ASAP7_75t_R + PLACED ( 4860 13500 ) N ;
    - FILLER_5 FILLERxp5_ASAP7_75t_R + PLACED ( 5940 13500 ) N ;
    - FILLER_6 FILLERxp5_ASAP7_75t_R + PLACED ( 7020 13500 ) N ;
    - FILLER_7 FILLERxp5_ASAP7_75t_R + PLACED ( 8100 13500 ) N ;
    - FILLER_8 FILLERxp5_ASAP7_75t_R + PLACED ( 9180 13500 ) N ;
    - FILLER_9 FILLERxp5_ASAP7_75t_R + PLACED ( 10260 13500 ) N ;
    - FILLER_10 FILLERxp5_ASAP7_75t_R + PLACED ( 11340 13500 ) N ;
    - FILLER_11 FILLERxp5_ASAP7_75t_R + PLACED ( 12420 13500 ) N ;
    - FILLER_12 FILLERxp5_ASAP7_75t_R + PLACED ( 13500 13500 ) N ;
    - FILLER_13 FILLERxp5_ASAP7_75t_R + PLACED ( 14580 13500 ) N ;
    - FILLER_14 FILLERxp5_ASAP7_75t_R + PLACED ( 15660 13500 ) N ;
    - FILLER_15 FILLERxp5_ASAP7_75t_R + PLACED ( 16740 13500 ) N ;
    - FILLER_16 FILLERxp5_ASAP7_75t_R + PLACED ( 17820 13500 ) N ;
    - FILLER_17 FILLERxp5_ASAP7_75t_R + PLACED ( 18900 13500 ) N ;
    - FILLER_18 FILLERxp5_ASAP7_75t_R + PLACED ( 19980 13500 ) N ;
    - FILLER_19 FILLERxp5_ASAP7_75t_R + PLACED ( 21060 13500 ) N ;
END COMPONENTS
END DESIGN
