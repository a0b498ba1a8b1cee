# written by tests/cases/bad_eco/make_case.py
VERSION 5.8 ;
DESIGN wcb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 40000 ) ;
COMPONENTS 450 ;
    - u_regs.g0 NAND2x1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_regs.g1 NAND2x1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - u_regs.g2 NAND2x1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - u_regs.g3 NAND2x1_ASAP7_75t_R + PLACED ( 5400 0 ) N ;
    - u_regs.g4 NAND2x1_ASAP7_75t_R + PLACED ( 6480 0 ) N ;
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
    - change_g0 INVx1_ASAP7_75t_R + PLACED ( 0 2700 ) N ;
    - change_g1 INVx1_ASAP7_75t_R + PLACED ( 540 2700 ) N ;
    - change_g2 INVx1_ASAP7_75t_R + PLACED ( 1080 2700 ) N ;
    - change_g3 INVx1_ASAP7_75t_R + PLACED ( 1620 2700 ) N ;
    - change_g4 INVx1_ASAP7_75t_R + PLACED ( 2160 2700 ) N ;
    - change_g5 INVx1_ASAP7_75t_R + PLACED ( 2700 2700 ) N ;
    - change_g6 INVx1_ASAP7_75t_R + PLACED ( 3240 2700 ) N ;
    - change_g7 INVx1_ASAP7_75t_R + PLACED ( 3780 2700 ) N ;
    - change_g8 INVx1_ASAP7_75t_R + PLACED ( 4320 2700 ) N ;
    - change_g9 INVx1_ASAP7_75t_R + PLACED ( 4860 2700 ) N ;
    - change_g10 INVx1_ASAP7_75t_R + PLACED ( 5400 2700 ) N ;
    - change_g11 INVx1_ASAP7_75t_R + PLACED ( 5940 2700 ) N ;
    - change_g12 INVx1_ASAP7_75t_R + PLACED ( 6480 2700 ) N ;
    - change_g13 INVx1_ASAP7_75t_R + PLACED ( 7020 2700 ) N ;
    - change_g14 INVx1_ASAP7_75t_R + PLACED ( 7560 2700 ) N ;
    - change_g15 INVx1_ASAP7_75t_R + PLACED ( 8100 2700 ) N ;
    - change_g16 INVx1_ASAP7_75t_R + PLACED ( 8640 2700 ) N ;
    - change_g17 INVx1_ASAP7_75t_R + PLACED ( 9180 2700 ) N ;
    - change_g18 INVx1_ASAP7_75t_R + PLACED ( 9720 2700 ) N ;
    - change_g19 INVx1_ASAP7_75t_R + PLACED ( 10260 2700 ) N ;
    - change_g20 INVx1_ASAP7_75t_R + PLACED ( 10800 2700 ) N ;
    - change_g21 INVx1_ASAP7_75t_R + PLACED ( 11340 2700 ) N ;
    - change_g22 INVx1_ASAP7_75t_R + PLACED ( 11880 2700 ) N ;
    - change_g23 INVx1_ASAP7_75t_R + PLACED ( 12420 2700 ) N ;
    - change_g24 INVx1_ASAP7_75t_R + PLACED ( 12960 2700 ) N ;
    - change_g25 INVx1_ASAP7_75t_R + PLACED ( 13500 2700 ) N ;
    - change_g26 INVx1_ASAP7_75t_R + PLACED ( 14040 2700 ) N ;
    - change_g27 INVx1_ASAP7_75t_R + PLACED ( 14580 2700 ) N ;
    - change_g28 INVx1_ASAP7_75t_R + PLACED ( 15120 2700 ) N ;
    - change_g29 INVx1_ASAP7_75t_R + PLACED ( 15660 2700 ) N ;
    - change_g30 INVx1_ASAP7_75t_R + PLACED ( 16200 2700 ) N ;
    - change_g31 INVx1_ASAP7_75t_R + PLACED ( 16740 2700 ) N ;
    - change_g32 INVx1_ASAP7_75t_R + PLACED ( 17280 2700 ) N ;
    - change_g33 INVx1_ASAP7_75t_R + PLACED ( 17820 2700 ) N ;
    - change_g34 INVx1_ASAP7_75t_R + PLACED ( 18360 2700 ) N ;
    - change_g35 INVx1_ASAP7_75t_R + PLACED ( 18900 2700 ) N ;
    - change_g36 INVx1_ASAP7_75t_R + PLACED ( 19440 2700 ) N ;
    - change_g37 INVx1_ASAP7_75t_R + PLACED ( 19980 2700 ) N ;
    - change_g38 INVx1_ASAP7_75t_R + PLACED ( 20520 2700 ) N ;
    - change_g39 INVx1_ASAP7_75t_R + PLACED ( 21060 2700 ) N ;
    - change_g40 INVx1_ASAP7_75t_R + PLACED ( 21600 2700 ) N ;
    - change_g41 INVx1_ASAP7_75t_R + PLACED ( 22140 2700 ) N ;
    - change_g42 INVx1_ASAP7_75t_R + PLACED ( 22680 2700 ) N ;
    - change_g43 INVx1_ASAP7_75t_R + PLACED ( 23220 2700 ) N ;
    - change_g44 INVx1_ASAP7_75t_R + PLACED ( 23760 2700 ) N ;
    - change_g45 INVx1_ASAP7_75t_R + PLACED ( 24300 2700 ) N ;
    - change_g46 INVx1_ASAP7_75t_R + PLACED ( 24840 2700 ) N ;
    - change_g47 INVx1_ASAP7_75t_R + PLACED ( 25380 2700 ) N ;
    - change_g48 INVx1_ASAP7_75t_R + PLACED ( 25920 2700 ) N ;
    - change_g49 INVx1_ASAP7_75t_R + PLACED ( 26460 2700 ) N ;
    - change_g50 INVx1_ASAP7_75t_R + PLACED ( 27000 2700 ) N ;
    - change_g51 INVx1_ASAP7_75t_R + PLACED ( 27540 2700 ) N ;
    - change_g52 INVx1_ASAP7_75t_R + PLACED ( 28080 2700 ) N ;
    - change_g53 INVx1_ASAP7_75t_R + PLACED ( 28620 2700 ) N ;
    - change_g54 INVx1_ASAP7_75t_R + PLACED ( 29160 2700 ) N ;
    - change_g55 INVx1_ASAP7_75t_R + PLACED ( 29700 2700 ) N ;
    - change_g56 INVx1_ASAP7_75t_R + PLACED ( 30240 2700 ) N ;
    - change_g57 INVx1_ASAP7_75t_R + PLACED ( 30780 2700 ) N ;
    - change_g58 INVx1_ASAP7_75t_R + PLACED ( 31320 2700 ) N ;
    - change_g59 INVx1_ASAP7_75t_R + PLACED ( 31860 2700 ) N ;
    - change_g60 INVx1_ASAP7_75t_R + PLACED ( 32400 2700 ) N ;
    - change_g61 INVx1_ASAP7_75t_R + PLACED ( 32940 2700 ) N ;
    - change_g62 INVx1_ASAP7_75t_R + PLACED ( 33480 2700 ) N ;
    - change_g63 INVx1_ASAP7_75t_R + PLACED ( 34020 2700 ) N ;
    - change_g64 INVx1_ASAP7_75t_R + PLACED ( 34560 2700 ) N ;
    - change_g65 INVx1_ASAP7_75t_R + PLACED ( 35100 2700 ) N ;
    - change_g66 INVx1_ASAP7_75t_R + PLACED ( 35640 2700 ) N ;
    - change_g67 INVx1_ASAP7_75t_R + PLACED ( 36180 2700 ) N ;
    - change_g68 INVx1_ASAP7_75t_R + PLACED ( 36720 2700 ) N ;
    - change_g69 INVx1_ASAP7_75t_R + PLACED ( 37260 2700 ) N ;
    - change_g70 INVx1_ASAP7_75t_R + PLACED ( 37800 2700 ) N ;
    - change_g71 INVx1_ASAP7_75t_R + PLACED ( 38340 2700 ) N ;
    - change_g72 INVx1_ASAP7_75t_R + PLACED ( 38880 2700 ) N ;
    - change_g73 INVx1_ASAP7_75t_R + PLACED ( 39420 2700 ) N ;
    - change_g74 INVx1_ASAP7_75t_R + PLACED ( 39960 2700 ) N ;
    - change_g75 INVx1_ASAP7_75t_R + PLACED ( 40500 2700 ) N ;
    - change_g76 INVx1_ASAP7_75t_R + PLACED ( 41040 2700 ) N ;
    - change_g77 INVx1_ASAP7_75t_R + PLACED ( 41580 2700 ) N ;
    - change_g78 INVx1_ASAP7_75t_R + PLACED ( 42120 2700 ) N ;
    - change_g79 INVx1_ASAP7_75t_R + PLACED ( 42660 2700 ) N ;
    - change_g80 INVx1_ASAP7_75t_R + PLACED ( 43200 2700 ) N ;
    - change_g81 INVx1_ASAP7_75t_R + PLACED ( 43740 2700 ) N ;
    - change_g82 INVx1_ASAP7_75t_R + PLACED ( 44280 2700 ) N ;
    - change_g83 INVx1_ASAP7_75t_R + PLACED ( 44820 2700 ) N ;
    - change_g84 INVx1_ASAP7_75t_R + PLACED ( 45360 2700 ) N ;
    - change_g85 INVx1_ASAP7_75t_R + PLACED ( 45900 2700 ) N ;
    - change_g86 INVx1_ASAP7_75t_R + PLACED ( 46440 2700 ) N ;
    - change_g87 INVx1_ASAP7_75t_R + PLACED ( 46980 2700 ) N ;
    - change_g88 INVx1_ASAP7_75t_R + PLACED ( 47520 2700 ) N ;
    - change_g89 INVx1_ASAP7_75t_R + PLACED ( 48060 2700 ) N ;
    - change_g90 INVx1_ASAP7_75t_R + PLACED ( 48600 2700 ) N ;
    - change_g91 INVx1_ASAP7_75t_R + PLACED ( 49140 2700 ) N ;
    - change_g92 INVx1_ASAP7_75t_R + PLACED ( 49680 2700 ) N ;
    - change_g93 INVx1_ASAP7_75t_R + PLACED ( 50220 2700 ) N ;
    - change_g94 INVx1_ASAP7_75t_R + PLACED ( 50760 2700 ) N ;
    - change_g95 INVx1_ASAP7_75t_R + PLACED ( 51300 2700 ) N ;
    - change_g96 INVx1_ASAP7_75t_R + PLACED ( 51840 2700 ) N ;
    - change_g97 INVx1_ASAP7_75t_R + PLACED ( 52380 2700 ) N ;
    - change_g98 INVx1_ASAP7_75t_R + PLACED ( 52920 2700 ) N ;
    - change_g99 INVx1_ASAP7_75t_R + PLACED ( 53460 2700 ) N ;
    - change_g100 INVx1_ASAP7_75t_R + PLACED ( 0 2970 ) N ;
    - change_g101 INVx1_ASAP7_75t_R + PLACED ( 540 2970 ) N ;
    - change_g102 INVx1_ASAP7_75t_R + PLACED ( 1080 2970 ) N ;
    - change_g103 INVx1_ASAP7_75t_R + PLACED ( 1620 2970 ) N ;
    - change_g104 INVx1_ASAP7_75t_R + PLACED ( 2160 2970 ) N ;
    - change_g105 INVx1_ASAP7_75t_R + PLACED ( 2700 2970 ) N ;
    - change_g106 INVx1_ASAP7_75t_R + PLACED ( 3240 2970 ) N ;
    - change_g107 INVx1_ASAP7_75t_R + PLACED ( 3780 2970 ) N ;
    - change_g108 INVx1_ASAP7_75t_R + PLACED ( 4320 2970 ) N ;
    - change_g109 INVx1_ASAP7_75t_R + PLACED ( 4860 2970 ) N ;
    - change_g110 INVx1_ASAP7_75t_R + PLACED ( 5400 2970 ) N ;
    - change_g111 INVx1_ASAP7_75t_R + PLACED ( 5940 2970 ) N ;
    - change_g112 INVx1_ASAP7_75t_R + PLACED ( 6480 2970 ) N ;
    - change_g113 INVx1_ASAP7_75t_R + PLACED ( 7020 2970 ) N ;
    - change_g114 INVx1_ASAP7_75t_R + PLACED ( 7560 2970 ) N ;
    - change_g115 INVx1_ASAP7_75t_R + PLACED ( 8100 2970 ) N ;
    - change_g116 INVx1_ASAP7_75t_R + PLACED ( 8640 2970 ) N ;
    - change_g117 INVx1_ASAP7_75t_R + PLACED ( 9180 2970 ) N ;
    - change_g118 INVx1_ASAP7_75t_R + PLACED ( 9720 2970 ) N ;
    - change_g119 INVx1_ASAP7_75t_R + PLACED ( 10260 2970 ) N ;
    - change_g120 INVx1_ASAP7_75t_R + PLACED ( 10800 2970 ) N ;
    - change_g121 INVx1_ASAP7_75t_R + PLACED ( 11340 2970 ) N ;
    - change_g122 INVx1_ASAP7_75t_R + PLACED ( 11880 2970 ) N ;
    - change_g123 INVx1_ASAP7_75t_R + PLACED ( 12420 2970 ) N ;
    - change_g124 INVx1_ASAP7_75t_R + PLACED ( 12960 2970 ) N ;
    - change_g125 INVx1_ASAP7_75t_R + PLACED ( 13500 2970 ) N ;
    - change_g126 INVx1_ASAP7_75t_R + PLACED ( 14040 2970 ) N ;
    - change_g127 INVx1_ASAP7_75t_R + PLACED ( 14580 2970 ) N ;
    - change_g128 INVx1_ASAP7_75t_R + PLACED ( 15120 2970 ) N ;
    - change_g129 INVx1_ASAP7_75t_R + PLACED ( 15660 2970 ) N ;
    - change_g130 INVx1_ASAP7_75t_R + PLACED ( 16200 2970 ) N ;
    - change_g131 INVx1_ASAP7_75t_R + PLACED ( 16740 2970 ) N ;
    - change_g132 INVx1_ASAP7_75t_R + PLACED ( 17280 2970 ) N ;
    - change_g133 INVx1_ASAP7_75t_R + PLACED ( 17820 2970 ) N ;
    - change_g134 INVx1_ASAP7_75t_R + PLACED ( 18360 2970 ) N ;
    - change_g135 INVx1_ASAP7_75t_R + PLACED ( 18900 2970 ) N ;
    - change_g136 INVx1_ASAP7_75t_R + PLACED ( 19440 2970 ) N ;
    - change_g137 INVx1_ASAP7_75t_R + PLACED ( 19980 2970 ) N ;
    - change_g138 INVx1_ASAP7_75t_R + PLACED ( 20520 2970 ) N ;
    - change_g139 INVx1_ASAP7_75t_R + PLACED ( 21060 2970 ) N ;
    - change_g140 INVx1_ASAP7_75t_R + PLACED ( 21600 2970 ) N ;
    - change_g141 INVx1_ASAP7_75t_R + PLACED ( 22140 2970 ) N ;
    - change_g142 INVx1_ASAP7_75t_R + PLACED ( 22680 2970 ) N ;
    - change_g143 INVx1_ASAP7_75t_R + PLACED ( 23220 2970 ) N ;
    - change_g144 INVx1_ASAP7_75t_R + PLACED ( 23760 2970 ) N ;
    - change_g145 INVx1_ASAP7_75t_R + PLACED ( 24300 2970 ) N ;
    - change_g146 INVx1_ASAP7_75t_R + PLACED ( 24840 2970 ) N ;
    - change_g147 INVx1_ASAP7_75t_R + PLACED ( 25380 2970 ) N ;
    - change_g148 INVx1_ASAP7_75t_R + PLACED ( 25920 2970 ) N ;
    - change_g149 INVx1_ASAP7_75t_R + PLACED ( 26460 2970 ) N ;
    - change_g150 INVx1_ASAP7_75t_R + PLACED ( 27000 2970 ) N ;
    - change_g151 INVx1_ASAP7_75t_R + PLACED ( 27540 2970 ) N ;
    - change_g152 INVx1_ASAP7_75t_R + PLACED ( 28080 2970 ) N ;
    - change_g153 INVx1_ASAP7_75t_R + PLACED ( 28620 2970 ) N ;
    - change_g154 INVx1_ASAP7_75t_R + PLACED ( 29160 2970 ) N ;
    - change_g155 INVx1_ASAP7_75t_R + PLACED ( 29700 2970 ) N ;
    - change_g156 INVx1_ASAP7_75t_R + PLACED ( 30240 2970 ) N ;
    - change_g157 INVx1_ASAP7_75t_R + PLACED ( 30780 2970 ) N ;
    - change_g158 INVx1_ASAP7_75t_R + PLACED ( 31320 2970 ) N ;
    - change_g159 INVx1_ASAP7_75t_R + PLACED ( 31860 2970 ) N ;
    - change_g160 INVx1_ASAP7_75t_R + PLACED ( 32400 2970 ) N ;
    - change_g161 INVx1_ASAP7_75t_R + PLACED ( 32940 2970 ) N ;
    - change_g162 INVx1_ASAP7_75t_R + PLACED ( 33480 2970 ) N ;
    - change_g163 INVx1_ASAP7_75t_R + PLACED ( 34020 2970 ) N ;
    - change_g164 INVx1_ASAP7_75t_R + PLACED ( 34560 2970 ) N ;
    - change_g165 INVx1_ASAP7_75t_R + PLACED ( 35100 2970 ) N ;
    - change_g166 INVx1_ASAP7_75t_R + PLACED ( 35640 2970 ) N ;
    - change_g167 INVx1_ASAP7_75t_R + PLACED ( 36180 2970 ) N ;
    - change_g168 INVx1_ASAP7_75t_R + PLACED ( 36720 2970 ) N ;
    - change_g169 INVx1_ASAP7_75t_R + PLACED ( 37260 2970 ) N ;
    - change_g170 INVx1_ASAP7_75t_R + PLACED ( 37800 2970 ) N ;
    - change_g171 INVx1_ASAP7_75t_R + PLACED ( 38340 2970 ) N ;
    - change_g172 INVx1_ASAP7_75t_R + PLACED ( 38880 2970 ) N ;
    - change_g173 INVx1_ASAP7_75t_R + PLACED ( 39420 2970 ) N ;
    - change_g174 INVx1_ASAP7_75t_R + PLACED ( 39960 2970 ) N ;
    - change_g175 INVx1_ASAP7_75t_R + PLACED ( 40500 2970 ) N ;
    - change_g176 INVx1_ASAP7_75t_R + PLACED ( 41040 2970 ) N ;
    - change_g177 INVx1_ASAP7_75t_R + PLACED ( 41580 2970 ) N ;
    - change_g178 INVx1_ASAP7_75t_R + PLACED ( 42120 2970 ) N ;
    - change_g179 INVx1_ASAP7_75t_R + PLACED ( 42660 2970 ) N ;
    - change_g180 INVx1_ASAP7_75t_R + PLACED ( 43200 2970 ) N ;
    - change_g181 INVx1_ASAP7_75t_R + PLACED ( 43740 2970 ) N ;
    - change_g182 INVx1_ASAP7_75t_R + PLACED ( 44280 2970 ) N ;
    - change_g183 INVx1_ASAP7_75t_R + PLACED ( 44820 2970 ) N ;
    - change_g184 INVx1_ASAP7_75t_R + PLACED ( 45360 2970 ) N ;
    - change_g185 INVx1_ASAP7_75t_R + PLACED ( 45900 2970 ) N ;
    - change_g186 INVx1_ASAP7_75t_R + PLACED ( 46440 2970 ) N ;
    - change_g187 INVx1_ASAP7_75t_R + PLACED ( 46980 2970 ) N ;
    - change_g188 INVx1_ASAP7_75t_R + PLACED ( 47520 2970 ) N ;
    - change_g189 INVx1_ASAP7_75t_R + PLACED ( 48060 2970 ) N ;
    - change_g190 INVx1_ASAP7_75t_R + PLACED ( 48600 2970 ) N ;
    - change_g191 INVx1_ASAP7_75t_R + PLACED ( 49140 2970 ) N ;
    - change_g192 INVx1_ASAP7_75t_R + PLACED ( 49680 2970 ) N ;
    - change_g193 INVx1_ASAP7_75t_R + PLACED ( 50220 2970 ) N ;
    - change_g194 INVx1_ASAP7_75t_R + PLACED ( 50760 2970 ) N ;
    - change_g195 INVx1_ASAP7_75t_R + PLACED ( 51300 2970 ) N ;
    - change_g196 INVx1_ASAP7_75t_R + PLACED ( 51840 2970 ) N ;
    - change_g197 INVx1_ASAP7_75t_R + PLACED ( 52380 2970 ) N ;
    - change_g198 INVx1_ASAP7_75t_R + PLACED ( 52920 2970 ) N ;
    - change_g199 INVx1_ASAP7_75t_R + PLACED ( 53460 2970 ) N ;
    - change_g200 INVx1_ASAP7_75t_R + PLACED ( 0 3240 ) N ;
    - change_g201 INVx1_ASAP7_75t_R + PLACED ( 540 3240 ) N ;
    - change_g202 INVx1_ASAP7_75t_R + PLACED ( 1080 3240 ) N ;
    - change_g203 INVx1_ASAP7_75t_R + PLACED ( 1620 3240 ) N ;
    - change_g204 INVx1_ASAP7_75t_R + PLACED ( 2160 3240 ) N ;
    - change_g205 INVx1_ASAP7_75t_R + PLACED ( 2700 3240 ) N ;
    - change_g206 INVx1_ASAP7_75t_R + PLACED ( 3240 3240 ) N ;
    - change_g207 INVx1_ASAP7_75t_R + PLACED ( 3780 3240 ) N ;
    - change_g208 INVx1_ASAP7_75t_R + PLACED ( 4320 3240 ) N ;
    - change_g209 INVx1_ASAP7_75t_R + PLACED ( 4860 3240 ) N ;
    - change_g210 INVx1_ASAP7_75t_R + PLACED ( 5400 3240 ) N ;
    - change_g211 INVx1_ASAP7_75t_R + PLACED ( 5940 3240 ) N ;
    - change_g212 INVx1_ASAP7_75t_R + PLACED ( 6480 3240 ) N ;
    - change_g213 INVx1_ASAP7_75t_R + PLACED ( 7020 3240 ) N ;
    - change_g214 INVx1_ASAP7_75t_R + PLACED ( 7560 3240 ) N ;
    - change_g215 INVx1_ASAP7_75t_R + PLACED ( 8100 3240 ) N ;
    - change_g216 INVx1_ASAP7_75t_R + PLACED ( 8640 3240 ) N ;
    - change_g217 INVx1_ASAP7_75t_R + PLACED ( 9180 3240 ) N ;
    - change_g218 INVx1_ASAP7_75t_R + PLACED ( 9720 3240 ) N ;
    - change_g219 INVx1_ASAP7_75t_R + PLACED ( 10260 3240 ) N ;
    - change_g220 INVx1_ASAP7_75t_R + PLACED ( 10800 3240 ) N ;
    - change_g221 INVx1_ASAP7_75t_R + PLACED ( 11340 3240 ) N ;
    - change_g222 INVx1_ASAP7_75t_R + PLACED ( 11880 3240 ) N ;
    - change_g223 INVx1_ASAP7_75t_R + PLACED ( 12420 3240 ) N ;
    - change_g224 INVx1_ASAP7_75t_R + PLACED ( 12960 3240 ) N ;
    - change_g225 INVx1_ASAP7_75t_R + PLACED ( 13500 3240 ) N ;
    - change_g226 INVx1_ASAP7_75t_R + PLACED ( 14040 3240 ) N ;
    - change_g227 INVx1_ASAP7_75t_R + PLACED ( 14580 3240 ) N ;
    - change_g228 INVx1_ASAP7_75t_R + PLACED ( 15120 3240 ) N ;
    - change_g229 INVx1_ASAP7_75t_R + PLACED ( 15660 3240 ) N ;
    - change_g230 INVx1_ASAP7_75t_R + PLACED ( 16200 3240 ) N ;
    - change_g231 INVx1_ASAP7_75t_R + PLACED ( 16740 3240 ) N ;
    - change_g232 INVx1_ASAP7_75t_R + PLACED ( 17280 3240 ) N ;
    - change_g233 INVx1_ASAP7_75t_R + PLACED ( 17820 3240 ) N ;
    - change_g234 INVx1_ASAP7_75t_R + PLACED ( 18360 3240 ) N ;
    - change_g235 INVx1_ASAP7_75t_R + PLACED ( 18900 3240 ) N ;
    - change_g236 INVx1_ASAP7_75t_R + PLACED ( 19440 3240 ) N ;
    - change_g237 INVx1_ASAP7_75t_R + PLACED ( 19980 3240 ) N ;
    - change_g238 INVx1_ASAP7_75t_R + PLACED ( 20520 3240 ) N ;
    - change_g239 INVx1_ASAP7_75t_R + PLACED ( 21060 3240 ) N ;
    - change_g240 INVx1_ASAP7_75t_R + PLACED ( 21600 3240 ) N ;
    - change_g241 INVx1_ASAP7_75t_R + PLACED ( 22140 3240 ) N ;
    - change_g242 INVx1_ASAP7_75t_R + PLACED ( 22680 3240 ) N ;
    - change_g243 INVx1_ASAP7_75t_R + PLACED ( 23220 3240 ) N ;
    - change_g244 INVx1_ASAP7_75t_R + PLACED ( 23760 3240 ) N ;
    - change_g245 INVx1_ASAP7_75t_R + PLACED ( 24300 3240 ) N ;
    - change_g246 INVx1_ASAP7_75t_R + PLACED ( 24840 3240 ) N ;
    - change_g247 INVx1_ASAP7_75t_R + PLACED ( 25380 3240 ) N ;
    - change_g248 INVx1_ASAP7_75t_R + PLACED ( 25920 3240 ) N ;
    - change_g249 INVx1_ASAP7_75t_R + PLACED ( 26460 3240 ) N ;
    - change_g250 INVx1_ASAP7_75t_R + PLACED ( 27000 3240 ) N ;
    - change_g251 INVx1_ASAP7_75t_R + PLACED ( 27540 3240 ) N ;
    - change_g252 INVx1_ASAP7_75t_R + PLACED ( 28080 3240 ) N ;
    - change_g253 INVx1_ASAP7_75t_R + PLACED ( 28620 3240 ) N ;
    - change_g254 INVx1_ASAP7_75t_R + PLACED ( 29160 3240 ) N ;
    - change_g255 INVx1_ASAP7_75t_R + PLACED ( 29700 3240 ) N ;
    - change_g256 INVx1_ASAP7_75t_R + PLACED ( 30240 3240 ) N ;
    - change_g257 INVx1_ASAP7_75t_R + PLACED ( 30780 3240 ) N ;
    - change_g258 INVx1_ASAP7_75t_R + PLACED ( 31320 3240 ) N ;
    - change_g259 INVx1_ASAP7_75t_R + PLACED ( 31860 3240 ) N ;
    - change_g260 INVx1_ASAP7_75t_R + PLACED ( 32400 3240 ) N ;
    - change_g261 INVx1_ASAP7_75t_R + PLACED ( 32940 3240 ) N ;
    - change_g262 INVx1_ASAP7_75t_R + PLACED ( 33480 3240 ) N ;
    - change_g263 INVx1_ASAP7_75t_R + PLACED ( 34020 3240 ) N ;
    - change_g264 INVx1_ASAP7_75t_R + PLACED ( 34560 3240 ) N ;
    - change_g265 INVx1_ASAP7_75t_R + PLACED ( 35100 3240 ) N ;
    - change_g266 INVx1_ASAP7_75t_R + PLACED ( 35640 3240 ) N ;
    - change_g267 INVx1_ASAP7_75t_R + PLACED ( 36180 3240 ) N ;
    - change_g268 INVx1_ASAP7_75t_R + PLACED ( 36720 3240 ) N ;
    - change_g269 INVx1_ASAP7_75t_R + PLACED ( 37260 3240 ) N ;
    - change_g270 INVx1_ASAP7_75t_R + PLACED ( 37800 3240 ) N ;
    - change_g271 INVx1_ASAP7_75t_R + PLACED ( 38340 3240 ) N ;
    - change_g272 INVx1_ASAP7_75t_R + PLACED ( 38880 3240 ) N ;
    - change_g273 INVx1_ASAP7_75t_R + PLACED ( 39420 3240 ) N ;
    - change_g274 INVx1_ASAP7_75t_R + PLACED ( 39960 3240 ) N ;
    - change_g275 INVx1_ASAP7_75t_R + PLACED ( 40500 3240 ) N ;
    - change_g276 INVx1_ASAP7_75t_R + PLACED ( 41040 3240 ) N ;
    - change_g277 INVx1_ASAP7_75t_R + PLACED ( 41580 3240 ) N ;
    - change_g278 INVx1_ASAP7_75t_R + PLACED ( 42120 3240 ) N ;
    - change_g279 INVx1_ASAP7_75t_R + PLACED ( 42660 3240 ) N ;
    - change_g280 INVx1_ASAP7_75t_R + PLACED ( 43200 3240 ) N ;
    - change_g281 INVx1_ASAP7_75t_R + PLACED ( 43740 3240 ) N ;
    - change_g282 INVx1_ASAP7_75t_R + PLACED ( 44280 3240 ) N ;
    - change_g283 INVx1_ASAP7_75t_R + PLACED ( 44820 3240 ) N ;
    - change_g284 INVx1_ASAP7_75t_R + PLACED ( 45360 3240 ) N ;
    - change_g285 INVx1_ASAP7_75t_R + PLACED ( 45900 3240 ) N ;
    - change_g286 INVx1_ASAP7_75t_R + PLACED ( 46440 3240 ) N ;
    - change_g287 INVx1_ASAP7_75t_R + PLACED ( 46980 3240 ) N ;
    - change_g288 INVx1_ASAP7_75t_R + PLACED ( 47520 3240 ) N ;
    - change_g289 INVx1_ASAP7_75t_R + PLACED ( 48060 3240 ) N ;
    - change_g290 INVx1_ASAP7_75t_R + PLACED ( 48600 3240 ) N ;
    - change_g291 INVx1_ASAP7_75t_R + PLACED ( 49140 3240 ) N ;
    - change_g292 INVx1_ASAP7_75t_R + PLACED ( 49680 3240 ) N ;
    - change_g293 INVx1_ASAP7_75t_R + PLACED ( 50220 3240 ) N ;
    - change_g294 INVx1_ASAP7_75t_R + PLACED ( 50760 3240 ) N ;
    - change_g295 INVx1_ASAP7_75t_R + PLACED ( 51300 3240 ) N ;
    - change_g296 INVx1_ASAP7_75t_R + PLACED ( 51840 3240 ) N ;
    - change_g297 INVx1_ASAP7_75t_R + PLACED ( 52380 3240 ) N ;
    - change_g298 INVx1_ASAP7_75t_R + PLACED ( 52920 3240 ) N ;
    - change_g299 INVx1_ASAP7_75t_R + PLACED ( 53460 3240 ) N ;
    - change_g300 INVx1_ASAP7_75t_R + PLACED ( 0 3510 ) N ;
    - FILLER_new_0 DECAPx1_ASAP7_75t_R + PLACED ( 0 16200 ) N ;
    - FILLER_new_1 DECAPx1_ASAP7_75t_R + PLACED ( 540 16200 ) N ;
    - FILLER_new_2 DECAPx1_ASAP7_75t_R + PLACED ( 1080 16200 ) N ;
    - FILLER_new_3 DECAPx1_ASAP7_75t_R + PLACED ( 1620 16200 ) N ;
    - FILLER_new_4 DECAPx1_ASAP7_75t_R + PLACED ( 2160 16200 ) N ;
    - FILLER_new_5 DECAPx1_ASAP7_75t_R + PLACED ( 2700 16200 ) N ;
    - FILLER_new_6 DECAPx1_ASAP7_75t_R + PLACED ( 3240 16200 ) N ;
    - FILLER_new_7 DECAPx1_ASAP7_75t_R + PLACED ( 3780 16200 ) N ;
    - FILLER_new_8 DECAPx1_ASAP7_75t_R + PLACED ( 4320 16200 ) N ;
    - FILLER_new_9 DECAPx1_ASAP7_75t_R + PLACED ( 4860 16200 ) N ;
    - FILLER_new_10 DECAPx1_ASAP7_75t_R + PLACED ( 5400 16200 ) N ;
    - FILLER_new_11 DECAPx1_ASAP7_75t_R + PLACED ( 5940 16200 ) N ;
    - FILLER_new_12 DECAPx1_ASAP7_75t_R + PLACED ( 6480 16200 ) N ;
    - FILLER_new_13 DECAPx1_ASAP7_75t_R + PLACED ( 7020 16200 ) N ;
    - FILLER_new_14 DECAPx1_ASAP7_75t_R + PLACED ( 7560 16200 ) N ;
    - FILLER_new_15 DECAPx1_ASAP7_75t_R + PLACED ( 8100 16200 ) N ;
    - FILLER_new_16 DECAPx1_ASAP7_75t_R + PLACED ( 8640 16200 ) N ;
    - FILLER_new_17 DECAPx1_ASAP7_75t_R + PLACED ( 9180 16200 ) N ;
    - FILLER_new_18 DECAPx1_ASAP7_75t_R + PLACED ( 9720 16200 ) N ;
    - FILLER_new_19 DECAPx1_ASAP7_75t_R + PLACED ( 10260 16200 ) N ;
    - FILLER_new_20 DECAPx1_ASAP7_75t_R + PLACED ( 10800 16200 ) N ;
    - FILLER_new_21 DECAPx1_ASAP7_75t_R + PLACED ( 11340 16200 ) N ;
    - FILLER_new_22 DECAPx1_ASAP7_75t_R + PLACED ( 11880 16200 ) N ;
    - FILLER_new_23 DECAPx1_ASAP7_75t_R + PLACED ( 12420 16200 ) N ;
    - FILLER_new_24 DECAPx1_ASAP7_75t_R + PLACED ( 12960 16200 ) N ;
    - FILLER_new_25 DECAPx1_ASAP7_75t_R + PLACED ( 13500 16200 ) N ;
    - FILLER_new_26 DECAPx1_ASAP7_75t_R + PLACED ( 14040 16200 ) N ;
    - FILLER_new_27 DECAPx1_ASAP7_75t_R + PLACED ( 14580 16200 ) N ;
    - FILLER_new_28 DECAPx1_ASAP7_75t_R + PLACED ( 15120 16200 ) N ;
    - FILLER_new_29 DECAPx1_ASAP7_75t_R + PLACED ( 15660 16200 ) N ;
END COMPONENTS
END DESIGN
