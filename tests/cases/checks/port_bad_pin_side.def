VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rbp_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20500 30500 ) ;
ROW ROW_0_1 asap7sc7p5t 11360 1000 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_1_1 asap7sc7p5t 11360 1270 FS DO 150 BY 1 STEP 54 0 ;
ROW ROW_2_1 asap7sc7p5t 11360 1540 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_3_1 asap7sc7p5t 11360 1810 FS DO 150 BY 1 STEP 54 0 ;
ROW ROW_4_1 asap7sc7p5t 11360 2080 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_5_1 asap7sc7p5t 11360 2350 FS DO 150 BY 1 STEP 54 0 ;
ROW ROW_6_1 asap7sc7p5t 11360 2620 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_7_1 asap7sc7p5t 11360 2890 FS DO 150 BY 1 STEP 54 0 ;
ROW ROW_8_1 asap7sc7p5t 11360 3160 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_9_1 asap7sc7p5t 11360 3430 FS DO 150 BY 1 STEP 54 0 ;
ROW ROW_10_1 asap7sc7p5t 11360 3700 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_11_1 asap7sc7p5t 11360 3970 FS DO 150 BY 1 STEP 54 0 ;
ROW ROW_12_1 asap7sc7p5t 11360 4240 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_13_1 asap7sc7p5t 11360 4510 FS DO 150 BY 1 STEP 54 0 ;
ROW ROW_14_1 asap7sc7p5t 11360 4780 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_15_1 asap7sc7p5t 11360 5050 FS DO 150 BY 1 STEP 54 0 ;
ROW ROW_16_1 asap7sc7p5t 11360 5320 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_17_1 asap7sc7p5t 11360 5590 FS DO 150 BY 1 STEP 54 0 ;
ROW ROW_18_1 asap7sc7p5t 11360 5860 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_19_1 asap7sc7p5t 11360 6130 FS DO 150 BY 1 STEP 54 0 ;
ROW ROW_20_1 asap7sc7p5t 11360 6400 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_21_1 asap7sc7p5t 11360 6670 FS DO 150 BY 1 STEP 54 0 ;
ROW ROW_22_1 asap7sc7p5t 11360 6940 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_23_1 asap7sc7p5t 11360 7210 FS DO 150 BY 1 STEP 54 0 ;
ROW ROW_24_1 asap7sc7p5t 11360 7480 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_25_1 asap7sc7p5t 11360 7750 FS DO 150 BY 1 STEP 54 0 ;
ROW ROW_26_1 asap7sc7p5t 11360 8020 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_27_1 asap7sc7p5t 11360 8290 FS DO 150 BY 1 STEP 54 0 ;
ROW ROW_28_1 asap7sc7p5t 11360 8560 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_29_1 asap7sc7p5t 11360 8830 FS DO 150 BY 1 STEP 54 0 ;
ROW ROW_30_1 asap7sc7p5t 11360 9100 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_31_1 asap7sc7p5t 11360 9370 FS DO 150 BY 1 STEP 54 0 ;
ROW ROW_32_1 asap7sc7p5t 11360 9640 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_33_1 asap7sc7p5t 11360 9910 FS DO 150 BY 1 STEP 54 0 ;
ROW ROW_34_1 asap7sc7p5t 11360 10180 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_35_1 asap7sc7p5t 11360 10450 FS DO 150 BY 1 STEP 54 0 ;
ROW ROW_36_1 asap7sc7p5t 11360 10720 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_37_1 asap7sc7p5t 11360 10990 FS DO 150 BY 1 STEP 54 0 ;
ROW ROW_38_1 asap7sc7p5t 11360 11260 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_39_1 asap7sc7p5t 11360 11530 FS DO 150 BY 1 STEP 54 0 ;
ROW ROW_40_1 asap7sc7p5t 11360 11800 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_41_1 asap7sc7p5t 11360 12070 FS DO 150 BY 1 STEP 54 0 ;
ROW ROW_42_1 asap7sc7p5t 11360 12340 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_43_1 asap7sc7p5t 11360 12610 FS DO 150 BY 1 STEP 54 0 ;
ROW ROW_44_1 asap7sc7p5t 11360 12880 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_45_1 asap7sc7p5t 11360 13150 FS DO 150 BY 1 STEP 54 0 ;
ROW ROW_46_1 asap7sc7p5t 11360 13420 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_47_1 asap7sc7p5t 11360 13690 FS DO 150 BY 1 STEP 54 0 ;
ROW ROW_48_1 asap7sc7p5t 11360 13960 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_49_1 asap7sc7p5t 11360 14230 FS DO 150 BY 1 STEP 54 0 ;
ROW ROW_50_1 asap7sc7p5t 11360 14500 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_51_1 asap7sc7p5t 11360 14770 FS DO 150 BY 1 STEP 54 0 ;
ROW ROW_52_1 asap7sc7p5t 11360 15040 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_53_1 asap7sc7p5t 11360 15310 FS DO 150 BY 1 STEP 54 0 ;
ROW ROW_54_1 asap7sc7p5t 11360 15580 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_55_1 asap7sc7p5t 11360 15850 FS DO 150 BY 1 STEP 54 0 ;
ROW ROW_56_1 asap7sc7p5t 11360 16120 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_57_1 asap7sc7p5t 11360 16390 FS DO 150 BY 1 STEP 54 0 ;
ROW ROW_58_1 asap7sc7p5t 11360 16660 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_59_1 asap7sc7p5t 11360 16930 FS DO 150 BY 1 STEP 54 0 ;
ROW ROW_60_1 asap7sc7p5t 11360 17200 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_61_1 asap7sc7p5t 11360 17470 FS DO 150 BY 1 STEP 54 0 ;
ROW ROW_62_1 asap7sc7p5t 11360 17740 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_63_1 asap7sc7p5t 11360 18010 FS DO 150 BY 1 STEP 54 0 ;
ROW ROW_64_1 asap7sc7p5t 11360 18280 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_65_1 asap7sc7p5t 11360 18550 FS DO 150 BY 1 STEP 54 0 ;
ROW ROW_66_1 asap7sc7p5t 11360 18820 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_67_1 asap7sc7p5t 11360 19090 FS DO 150 BY 1 STEP 54 0 ;
ROW ROW_68_1 asap7sc7p5t 11360 19360 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_69_1 asap7sc7p5t 11360 19630 FS DO 150 BY 1 STEP 54 0 ;
ROW ROW_70_1 asap7sc7p5t 11360 19900 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_71_1 asap7sc7p5t 11360 20170 FS DO 150 BY 1 STEP 54 0 ;
ROW ROW_72_1 asap7sc7p5t 11360 20440 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_73_1 asap7sc7p5t 11360 20710 FS DO 150 BY 1 STEP 54 0 ;
ROW ROW_74_1 asap7sc7p5t 11360 20980 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_75_1 asap7sc7p5t 11360 21250 FS DO 150 BY 1 STEP 54 0 ;
ROW ROW_76_1 asap7sc7p5t 11360 21520 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_77_1 asap7sc7p5t 11360 21790 FS DO 150 BY 1 STEP 54 0 ;
ROW ROW_78_1 asap7sc7p5t 11360 22060 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_79_1 asap7sc7p5t 11360 22330 FS DO 150 BY 1 STEP 54 0 ;
ROW ROW_80_1 asap7sc7p5t 11360 22600 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_81_1 asap7sc7p5t 11360 22870 FS DO 150 BY 1 STEP 54 0 ;
ROW ROW_82_1 asap7sc7p5t 11360 23140 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_83_1 asap7sc7p5t 11360 23410 FS DO 150 BY 1 STEP 54 0 ;
ROW ROW_84_1 asap7sc7p5t 11360 23680 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_85_1 asap7sc7p5t 11360 23950 FS DO 150 BY 1 STEP 54 0 ;
ROW ROW_86_1 asap7sc7p5t 11360 24220 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_87_1 asap7sc7p5t 11360 24490 FS DO 150 BY 1 STEP 54 0 ;
ROW ROW_88_1 asap7sc7p5t 11360 24760 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_89_1 asap7sc7p5t 11360 25030 FS DO 150 BY 1 STEP 54 0 ;
ROW ROW_90_1 asap7sc7p5t 11360 25300 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_91_1 asap7sc7p5t 11360 25570 FS DO 150 BY 1 STEP 54 0 ;
ROW ROW_92_1 asap7sc7p5t 11360 25840 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_93_1 asap7sc7p5t 11360 26110 FS DO 150 BY 1 STEP 54 0 ;
ROW ROW_94_1 asap7sc7p5t 11360 26380 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_95_1 asap7sc7p5t 11360 26650 FS DO 150 BY 1 STEP 54 0 ;
ROW ROW_96_1 asap7sc7p5t 11360 26920 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_97_1 asap7sc7p5t 11360 27190 FS DO 150 BY 1 STEP 54 0 ;
ROW ROW_98_1 asap7sc7p5t 11360 27460 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_99_1 asap7sc7p5t 11360 27730 FS DO 150 BY 1 STEP 54 0 ;
ROW ROW_100_1 asap7sc7p5t 11360 28000 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_101_1 asap7sc7p5t 11360 28270 FS DO 150 BY 1 STEP 54 0 ;
ROW ROW_102_1 asap7sc7p5t 11360 28540 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_103_1 asap7sc7p5t 11360 28810 FS DO 150 BY 1 STEP 54 0 ;
ROW ROW_104_1 asap7sc7p5t 11360 29080 N DO 150 BY 1 STEP 54 0 ;
COMPONENTS 110 ;
- u_buffer/u_macro fakeregfile_64x64 + PLACED ( 1000 1200 ) FN ;
- u_gate/u_cell ICGx1_ASAP7_75t_R + PLACED ( 13500 1270 ) N ;
- core_a SDFHx1_ASAP7_75t_R + PLACED ( 15000 1270 ) N ;
- core_b SDFHx1_ASAP7_75t_R + PLACED ( 16500 1270 ) N ;
- hold0 BUFx2_ASAP7_75t_R + PLACED ( 18000 1270 ) N ;
- rx_a SDFHx1_ASAP7_75t_R + PLACED ( 13500 1810 ) N ;
- rx_b SDFHx1_ASAP7_75t_R + PLACED ( 15000 1810 ) N ;
- ring_a SDFHx1_ASAP7_75t_R + PLACED ( 16500 1810 ) N ;
- lockup_0 DLLx1_ASAP7_75t_R + PLACED ( 18000 1810 ) N ;
- sync_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 13500 2350 ) N ;
- read_0 BUFx12f_ASAP7_75t_R + PLACED ( 15000 2350 ) N ;
- read_1 BUFx12f_ASAP7_75t_R + PLACED ( 16500 2350 ) N ;
- read_2 BUFx12f_ASAP7_75t_R + PLACED ( 18000 2350 ) N ;
- read_3 BUFx12f_ASAP7_75t_R + PLACED ( 13500 2890 ) N ;
- read_4 BUFx12f_ASAP7_75t_R + PLACED ( 15000 2890 ) N ;
- read_5 BUFx12f_ASAP7_75t_R + PLACED ( 16500 2890 ) N ;
- read_6 BUFx12f_ASAP7_75t_R + PLACED ( 18000 2890 ) N ;
- read_7 BUFx12f_ASAP7_75t_R + PLACED ( 13500 3430 ) N ;
- read_8 BUFx12f_ASAP7_75t_R + PLACED ( 15000 3430 ) N ;
- read_9 BUFx12f_ASAP7_75t_R + PLACED ( 16500 3430 ) N ;
- read_10 BUFx12f_ASAP7_75t_R + PLACED ( 18000 3430 ) N ;
- read_11 BUFx12f_ASAP7_75t_R + PLACED ( 13500 3970 ) N ;
- read_12 BUFx12f_ASAP7_75t_R + PLACED ( 15000 3970 ) N ;
- read_13 BUFx12f_ASAP7_75t_R + PLACED ( 16500 3970 ) N ;
- read_14 BUFx12f_ASAP7_75t_R + PLACED ( 18000 3970 ) N ;
- read_15 BUFx12f_ASAP7_75t_R + PLACED ( 13500 4510 ) N ;
- read_16 BUFx12f_ASAP7_75t_R + PLACED ( 15000 4510 ) N ;
- read_17 BUFx12f_ASAP7_75t_R + PLACED ( 16500 4510 ) N ;
- read_18 BUFx12f_ASAP7_75t_R + PLACED ( 18000 4510 ) N ;
- read_19 BUFx12f_ASAP7_75t_R + PLACED ( 13500 5050 ) N ;
- read_20 BUFx12f_ASAP7_75t_R + PLACED ( 15000 5050 ) N ;
- read_21 BUFx12f_ASAP7_75t_R + PLACED ( 16500 5050 ) N ;
- read_22 BUFx12f_ASAP7_75t_R + PLACED ( 18000 5050 ) N ;
- read_23 BUFx12f_ASAP7_75t_R + PLACED ( 13500 5590 ) N ;
- read_24 BUFx12f_ASAP7_75t_R + PLACED ( 15000 5590 ) N ;
- read_25 BUFx12f_ASAP7_75t_R + PLACED ( 16500 5590 ) N ;
- read_26 BUFx12f_ASAP7_75t_R + PLACED ( 18000 5590 ) N ;
- read_27 BUFx12f_ASAP7_75t_R + PLACED ( 13500 6130 ) N ;
- read_28 BUFx12f_ASAP7_75t_R + PLACED ( 15000 6130 ) N ;
- read_29 BUFx12f_ASAP7_75t_R + PLACED ( 16500 6130 ) N ;
- read_30 BUFx12f_ASAP7_75t_R + PLACED ( 18000 6130 ) N ;
- read_31 BUFx12f_ASAP7_75t_R + PLACED ( 13500 6670 ) N ;
- read_32 BUFx12f_ASAP7_75t_R + PLACED ( 15000 6670 ) N ;
- read_33 BUFx12f_ASAP7_75t_R + PLACED ( 16500 6670 ) N ;
- read_34 BUFx12f_ASAP7_75t_R + PLACED ( 18000 6670 ) N ;
- read_35 BUFx12f_ASAP7_75t_R + PLACED ( 13500 7210 ) N ;
- read_36 BUFx12f_ASAP7_75t_R + PLACED ( 15000 7210 ) N ;
- read_37 BUFx12f_ASAP7_75t_R + PLACED ( 16500 7210 ) N ;
- read_38 BUFx12f_ASAP7_75t_R + PLACED ( 18000 7210 ) N ;
- read_39 BUFx12f_ASAP7_75t_R + PLACED ( 13500 7750 ) N ;
- read_40 BUFx12f_ASAP7_75t_R + PLACED ( 15000 7750 ) N ;
- read_41 BUFx12f_ASAP7_75t_R + PLACED ( 16500 7750 ) N ;
- read_42 BUFx12f_ASAP7_75t_R + PLACED ( 18000 7750 ) N ;
- read_43 BUFx12f_ASAP7_75t_R + PLACED ( 13500 8290 ) N ;
- read_44 BUFx12f_ASAP7_75t_R + PLACED ( 15000 8290 ) N ;
- read_45 BUFx12f_ASAP7_75t_R + PLACED ( 16500 8290 ) N ;
- read_46 BUFx12f_ASAP7_75t_R + PLACED ( 18000 8290 ) N ;
- read_47 BUFx12f_ASAP7_75t_R + PLACED ( 13500 8830 ) N ;
- read_48 BUFx12f_ASAP7_75t_R + PLACED ( 15000 8830 ) N ;
- read_49 BUFx12f_ASAP7_75t_R + PLACED ( 16500 8830 ) N ;
- read_50 BUFx12f_ASAP7_75t_R + PLACED ( 18000 8830 ) N ;
- read_51 BUFx12f_ASAP7_75t_R + PLACED ( 13500 9370 ) N ;
- read_52 BUFx12f_ASAP7_75t_R + PLACED ( 15000 9370 ) N ;
- read_53 BUFx12f_ASAP7_75t_R + PLACED ( 16500 9370 ) N ;
- read_54 BUFx12f_ASAP7_75t_R + PLACED ( 18000 9370 ) N ;
- read_55 BUFx12f_ASAP7_75t_R + PLACED ( 13500 9910 ) N ;
- read_56 BUFx12f_ASAP7_75t_R + PLACED ( 15000 9910 ) N ;
- read_57 BUFx12f_ASAP7_75t_R + PLACED ( 16500 9910 ) N ;
- read_58 BUFx12f_ASAP7_75t_R + PLACED ( 18000 9910 ) N ;
- read_59 BUFx12f_ASAP7_75t_R + PLACED ( 13500 10450 ) N ;
- read_60 BUFx12f_ASAP7_75t_R + PLACED ( 15000 10450 ) N ;
- read_61 BUFx12f_ASAP7_75t_R + PLACED ( 16500 10450 ) N ;
- read_62 BUFx12f_ASAP7_75t_R + PLACED ( 18000 10450 ) N ;
- read_63 BUFx12f_ASAP7_75t_R + PLACED ( 13500 10990 ) N ;
- read_64 BUFx12f_ASAP7_75t_R + PLACED ( 15000 10990 ) N ;
- read_65 BUFx12f_ASAP7_75t_R + PLACED ( 16500 10990 ) N ;
- read_66 BUFx12f_ASAP7_75t_R + PLACED ( 18000 10990 ) N ;
- read_67 BUFx12f_ASAP7_75t_R + PLACED ( 13500 11530 ) N ;
- read_68 BUFx12f_ASAP7_75t_R + PLACED ( 15000 11530 ) N ;
- read_69 BUFx12f_ASAP7_75t_R + PLACED ( 16500 11530 ) N ;
- read_70 BUFx12f_ASAP7_75t_R + PLACED ( 18000 11530 ) N ;
- read_71 BUFx12f_ASAP7_75t_R + PLACED ( 13500 12070 ) N ;
- read_72 BUFx12f_ASAP7_75t_R + PLACED ( 15000 12070 ) N ;
- read_73 BUFx12f_ASAP7_75t_R + PLACED ( 16500 12070 ) N ;
- read_74 BUFx12f_ASAP7_75t_R + PLACED ( 18000 12070 ) N ;
- read_75 BUFx12f_ASAP7_75t_R + PLACED ( 13500 12610 ) N ;
- read_76 BUFx12f_ASAP7_75t_R + PLACED ( 15000 12610 ) N ;
- read_77 BUFx12f_ASAP7_75t_R + PLACED ( 16500 12610 ) N ;
- read_78 BUFx12f_ASAP7_75t_R + PLACED ( 18000 12610 ) N ;
- read_79 BUFx12f_ASAP7_75t_R + PLACED ( 13500 13150 ) N ;
- read_80 BUFx12f_ASAP7_75t_R + PLACED ( 15000 13150 ) N ;
- read_81 BUFx12f_ASAP7_75t_R + PLACED ( 16500 13150 ) N ;
- read_82 BUFx12f_ASAP7_75t_R + PLACED ( 18000 13150 ) N ;
- read_83 BUFx12f_ASAP7_75t_R + PLACED ( 13500 13690 ) N ;
- read_84 BUFx12f_ASAP7_75t_R + PLACED ( 15000 13690 ) N ;
- read_85 BUFx12f_ASAP7_75t_R + PLACED ( 16500 13690 ) N ;
- read_86 BUFx12f_ASAP7_75t_R + PLACED ( 18000 13690 ) N ;
- read_87 BUFx12f_ASAP7_75t_R + PLACED ( 13500 14230 ) N ;
- read_88 BUFx12f_ASAP7_75t_R + PLACED ( 15000 14230 ) N ;
- read_89 BUFx12f_ASAP7_75t_R + PLACED ( 16500 14230 ) N ;
- read_90 BUFx12f_ASAP7_75t_R + PLACED ( 18000 14230 ) N ;
- read_91 BUFx12f_ASAP7_75t_R + PLACED ( 13500 14770 ) N ;
- read_92 BUFx12f_ASAP7_75t_R + PLACED ( 15000 14770 ) N ;
- read_93 BUFx12f_ASAP7_75t_R + PLACED ( 16500 14770 ) N ;
- read_94 BUFx12f_ASAP7_75t_R + PLACED ( 18000 14770 ) N ;
- read_95 BUFx12f_ASAP7_75t_R + PLACED ( 13500 15310 ) N ;
- read_96 BUFx12f_ASAP7_75t_R + PLACED ( 15000 15310 ) N ;
- read_97 BUFx12f_ASAP7_75t_R + PLACED ( 16500 15310 ) N ;
- read_98 BUFx12f_ASAP7_75t_R + PLACED ( 18000 15310 ) N ;
- read_99 BUFx12f_ASAP7_75t_R + PLACED ( 13500 15850 ) N ;
END COMPONENTS
PINS 15 ;
- rx_clk + NET rx_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 5000 ) N ;
- rx_flit_valid + NET rx_flit_valid + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 20500 7000 ) N ;
- rx_credit + NET rx_credit + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 9000 ) N ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 20500 11000 ) N ;
- line_valid + NET line_valid + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 20500 13000 ) N ;
- alloc_req_valid + NET alloc_req_valid + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 20500 15000 ) N ;
- ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 15000 0 ) N ;
- ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 15500 0 ) N ;
- ring_out_valid + NET ring_out_valid + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 16000 30500 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 16500 0 ) N ;
- test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 17000 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 17500 0 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 18000 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 18500 30500 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 19000 30500 ) N ;
END PINS
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER + ROUTED M6 544 ( 1000 1000 ) ( 19500 * ) ;
- VSS ( * VSS ) + USE GROUND + ROUTED M6 544 ( 1000 1000 ) ( 19500 * ) ;
END SPECIALNETS
NETS 121 ;
- rx_clk ( PIN rx_clk ) ( rx_a CLK ) ( rx_b CLK ) ( lockup_0 CLK ) ;
- rx_flit_valid ( PIN rx_flit_valid ) ;
- rx_credit ( PIN rx_credit ) ;
- core_clk ( PIN core_clk ) ( u_gate/u_cell CLK ) ( core_b CLK ) ( sync_0 CLK ) ;
- line_valid ( PIN line_valid ) ;
- alloc_req_valid ( PIN alloc_req_valid ) ;
- ring_clk ( PIN ring_clk ) ( ring_a CLK ) ;
- ring_in_valid ( PIN ring_in_valid ) ;
- ring_out_valid ( PIN ring_out_valid ) ;
- scan_en ( PIN scan_en ) ( core_a SE ) ( core_b SE ) ( rx_a SE ) ( rx_b SE ) ( ring_a SE ) ;
- test_mode ( PIN test_mode ) ( u_gate/u_cell SE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( core_a SI ) ;
- scan_in[1] ( PIN scan_in[1] ) ( rx_a SI ) ;
- scan_out[0] ( PIN scan_out[0] ) ( core_b QN ) ;
- scan_out[1] ( PIN scan_out[1] ) ( ring_a QN ) ;
- gated_clk ( u_gate/u_cell GCLK ) ( core_a CLK ) ;
- core_a_qn ( core_a QN ) ( hold0 A ) ;
- core_a_si ( hold0 Y ) ( core_b SI ) ;
- rx_a_qn ( rx_a QN ) ( rx_b SI ) ;
- rx_b_qn ( rx_b QN ) ( lockup_0 D ) ( sync_0 D ) ;
- lockup_q ( lockup_0 Q ) ( ring_a SI ) ;
- read_data_0 ( u_buffer/u_macro rdata_out[0] ) ( read_0 A ) ;
- read_data_1 ( u_buffer/u_macro rdata_out[1] ) ( read_1 A ) ;
- read_data_2 ( u_buffer/u_macro rdata_out[2] ) ( read_2 A ) ;
- read_data_3 ( u_buffer/u_macro rdata_out[3] ) ( read_3 A ) ;
- read_data_4 ( u_buffer/u_macro rdata_out[4] ) ( read_4 A ) ;
- read_data_5 ( u_buffer/u_macro rdata_out[5] ) ( read_5 A ) ;
- read_data_6 ( u_buffer/u_macro rdata_out[6] ) ( read_6 A ) ;
- read_data_7 ( u_buffer/u_macro rdata_out[7] ) ( read_7 A ) ;
- read_data_8 ( u_buffer/u_macro rdata_out[8] ) ( read_8 A ) ;
- read_data_9 ( u_buffer/u_macro rdata_out[9] ) ( read_9 A ) ;
- read_data_10 ( u_buffer/u_macro rdata_out[10] ) ( read_10 A ) ;
- read_data_11 ( u_buffer/u_macro rdata_out[11] ) ( read_11 A ) ;
- read_data_12 ( u_buffer/u_macro rdata_out[12] ) ( read_12 A ) ;
- read_data_13 ( u_buffer/u_macro rdata_out[13] ) ( read_13 A ) ;
- read_data_14 ( u_buffer/u_macro rdata_out[14] ) ( read_14 A ) ;
- read_data_15 ( u_buffer/u_macro rdata_out[15] ) ( read_15 A ) ;
- read_data_16 ( u_buffer/u_macro rdata_out[16] ) ( read_16 A ) ;
- read_data_17 ( u_buffer/u_macro rdata_out[17] ) ( read_17 A ) ;
- read_data_18 ( u_buffer/u_macro rdata_out[18] ) ( read_18 A ) ;
- read_data_19 ( u_buffer/u_macro rdata_out[19] ) ( read_19 A ) ;
- read_data_20 ( u_buffer/u_macro rdata_out[20] ) ( read_20 A ) ;
- read_data_21 ( u_buffer/u_macro rdata_out[21] ) ( read_21 A ) ;
- read_data_22 ( u_buffer/u_macro rdata_out[22] ) ( read_22 A ) ;
- read_data_23 ( u_buffer/u_macro rdata_out[23] ) ( read_23 A ) ;
- read_data_24 ( u_buffer/u_macro rdata_out[24] ) ( read_24 A ) ;
- read_data_25 ( u_buffer/u_macro rdata_out[25] ) ( read_25 A ) ;
- read_data_26 ( u_buffer/u_macro rdata_out[26] ) ( read_26 A ) ;
- read_data_27 ( u_buffer/u_macro rdata_out[27] ) ( read_27 A ) ;
- read_data_28 ( u_buffer/u_macro rdata_out[28] ) ( read_28 A ) ;
- read_data_29 ( u_buffer/u_macro rdata_out[29] ) ( read_29 A ) ;
- read_data_30 ( u_buffer/u_macro rdata_out[30] ) ( read_30 A ) ;
- read_data_31 ( u_buffer/u_macro rdata_out[31] ) ( read_31 A ) ;
- read_data_32 ( u_buffer/u_macro rdata_out[32] ) ( read_32 A ) ;
- read_data_33 ( u_buffer/u_macro rdata_out[33] ) ( read_33 A ) ;
- read_data_34 ( u_buffer/u_macro rdata_out[34] ) ( read_34 A ) ;
- read_data_35 ( u_buffer/u_macro rdata_out[35] ) ( read_35 A ) ;
- read_data_36 ( u_buffer/u_macro rdata_out[36] ) ( read_36 A ) ;
- read_data_37 ( u_buffer/u_macro rdata_out[37] ) ( read_37 A ) ;
- read_data_38 ( u_buffer/u_macro rdata_out[38] ) ( read_38 A ) ;
- read_data_39 ( u_buffer/u_macro rdata_out[39] ) ( read_39 A ) ;
- read_data_40 ( u_buffer/u_macro rdata_out[40] ) ( read_40 A ) ;
- read_data_41 ( u_buffer/u_macro rdata_out[41] ) ( read_41 A ) ;
- read_data_42 ( u_buffer/u_macro rdata_out[42] ) ( read_42 A ) ;
- read_data_43 ( u_buffer/u_macro rdata_out[43] ) ( read_43 A ) ;
- read_data_44 ( u_buffer/u_macro rdata_out[44] ) ( read_44 A ) ;
- read_data_45 ( u_buffer/u_macro rdata_out[45] ) ( read_45 A ) ;
- read_data_46 ( u_buffer/u_macro rdata_out[46] ) ( read_46 A ) ;
- read_data_47 ( u_buffer/u_macro rdata_out[47] ) ( read_47 A ) ;
- read_data_48 ( u_buffer/u_macro rdata_out[48] ) ( read_48 A ) ;
- read_data_49 ( u_buffer/u_macro rdata_out[49] ) ( read_49 A ) ;
- read_data_50 ( u_buffer/u_macro rdata_out[50] ) ( read_50 A ) ;
- read_data_51 ( u_buffer/u_macro rdata_out[51] ) ( read_51 A ) ;
- read_data_52 ( u_buffer/u_macro rdata_out[52] ) ( read_52 A ) ;
- read_data_53 ( u_buffer/u_macro rdata_out[53] ) ( read_53 A ) ;
- read_data_54 ( u_buffer/u_macro rdata_out[54] ) ( read_54 A ) ;
- read_data_55 ( u_buffer/u_macro rdata_out[55] ) ( read_55 A ) ;
- read_data_56 ( u_buffer/u_macro rdata_out[56] ) ( read_56 A ) ;
- read_data_57 ( u_buffer/u_macro rdata_out[57] ) ( read_57 A ) ;
- read_data_58 ( u_buffer/u_macro rdata_out[58] ) ( read_58 A ) ;
- read_data_59 ( u_buffer/u_macro rdata_out[59] ) ( read_59 A ) ;
- read_data_60 ( u_buffer/u_macro rdata_out[60] ) ( read_60 A ) ;
- read_data_61 ( u_buffer/u_macro rdata_out[61] ) ( read_61 A ) ;
- read_data_62 ( u_buffer/u_macro rdata_out[62] ) ( read_62 A ) ;
- read_data_63 ( u_buffer/u_macro rdata_out[63] ) ( read_63 A ) ;
- read_data_64 ( u_buffer/u_macro rdata_out[0] ) ( read_64 A ) ;
- read_data_65 ( u_buffer/u_macro rdata_out[1] ) ( read_65 A ) ;
- read_data_66 ( u_buffer/u_macro rdata_out[2] ) ( read_66 A ) ;
- read_data_67 ( u_buffer/u_macro rdata_out[3] ) ( read_67 A ) ;
- read_data_68 ( u_buffer/u_macro rdata_out[4] ) ( read_68 A ) ;
- read_data_69 ( u_buffer/u_macro rdata_out[5] ) ( read_69 A ) ;
- read_data_70 ( u_buffer/u_macro rdata_out[6] ) ( read_70 A ) ;
- read_data_71 ( u_buffer/u_macro rdata_out[7] ) ( read_71 A ) ;
- read_data_72 ( u_buffer/u_macro rdata_out[8] ) ( read_72 A ) ;
- read_data_73 ( u_buffer/u_macro rdata_out[9] ) ( read_73 A ) ;
- read_data_74 ( u_buffer/u_macro rdata_out[10] ) ( read_74 A ) ;
- read_data_75 ( u_buffer/u_macro rdata_out[11] ) ( read_75 A ) ;
- read_data_76 ( u_buffer/u_macro rdata_out[12] ) ( read_76 A ) ;
- read_data_77 ( u_buffer/u_macro rdata_out[13] ) ( read_77 A ) ;
- read_data_78 ( u_buffer/u_macro rdata_out[14] ) ( read_78 A ) ;
- read_data_79 ( u_buffer/u_macro rdata_out[15] ) ( read_79 A ) ;
- read_data_80 ( u_buffer/u_macro rdata_out[16] ) ( read_80 A ) ;
- read_data_81 ( u_buffer/u_macro rdata_out[17] ) ( read_81 A ) ;
- read_data_82 ( u_buffer/u_macro rdata_out[18] ) ( read_82 A ) ;
- read_data_83 ( u_buffer/u_macro rdata_out[19] ) ( read_83 A ) ;
- read_data_84 ( u_buffer/u_macro rdata_out[20] ) ( read_84 A ) ;
- read_data_85 ( u_buffer/u_macro rdata_out[21] ) ( read_85 A ) ;
- read_data_86 ( u_buffer/u_macro rdata_out[22] ) ( read_86 A ) ;
- read_data_87 ( u_buffer/u_macro rdata_out[23] ) ( read_87 A ) ;
- read_data_88 ( u_buffer/u_macro rdata_out[24] ) ( read_88 A ) ;
- read_data_89 ( u_buffer/u_macro rdata_out[25] ) ( read_89 A ) ;
- read_data_90 ( u_buffer/u_macro rdata_out[26] ) ( read_90 A ) ;
- read_data_91 ( u_buffer/u_macro rdata_out[27] ) ( read_91 A ) ;
- read_data_92 ( u_buffer/u_macro rdata_out[28] ) ( read_92 A ) ;
- read_data_93 ( u_buffer/u_macro rdata_out[29] ) ( read_93 A ) ;
- read_data_94 ( u_buffer/u_macro rdata_out[30] ) ( read_94 A ) ;
- read_data_95 ( u_buffer/u_macro rdata_out[31] ) ( read_95 A ) ;
- read_data_96 ( u_buffer/u_macro rdata_out[32] ) ( read_96 A ) ;
- read_data_97 ( u_buffer/u_macro rdata_out[33] ) ( read_97 A ) ;
- read_data_98 ( u_buffer/u_macro rdata_out[34] ) ( read_98 A ) ;
- read_data_99 ( u_buffer/u_macro rdata_out[35] ) ( read_99 A ) ;
END NETS
END DESIGN
