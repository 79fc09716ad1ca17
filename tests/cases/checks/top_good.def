VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rbp_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 175000 ) ;
ROW ROW_0 asap7sc7p5t 1000 1000 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1000 1270 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1000 1540 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1000 1810 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1000 2080 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1000 2350 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1000 2620 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1000 2890 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1000 3160 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1000 3430 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1000 3700 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1000 3970 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1000 4240 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1000 4510 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1000 4780 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1000 5050 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1000 5320 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1000 5590 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1000 5860 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1000 6130 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1000 6400 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1000 6670 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1000 6940 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1000 7210 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1000 7480 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1000 7750 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1000 8020 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1000 8290 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1000 8560 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1000 8830 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1000 9100 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1000 9370 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1000 9640 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1000 9910 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1000 10180 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1000 10450 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1000 10720 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1000 10990 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 1000 11260 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 1000 11530 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 1000 11800 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 1000 12070 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 1000 12340 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 1000 12610 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 1000 12880 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 1000 13150 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 1000 13420 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 1000 13690 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 1000 13960 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 1000 14230 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 1000 14500 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 1000 14770 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 1000 15040 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 1000 15310 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 1000 15580 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 1000 15850 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 1000 16120 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 1000 16390 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 1000 16660 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 1000 16930 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 1000 17200 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 1000 17470 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 1000 17740 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 1000 18010 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 1000 18280 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 1000 18550 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 1000 18820 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 1000 19090 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 1000 19360 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 1000 19630 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 1000 19900 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 1000 20170 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 1000 20440 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 1000 20710 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 1000 20980 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 1000 21250 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 1000 21520 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 1000 21790 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 1000 22060 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 1000 22330 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 1000 22600 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 1000 22870 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 1000 23140 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 1000 23410 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 1000 23680 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 1000 23950 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 1000 24220 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 1000 24490 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 1000 24760 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 1000 25030 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 1000 25300 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 1000 25570 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 1000 25840 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 1000 26110 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 1000 26380 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 1000 26650 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 1000 26920 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 1000 27190 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 1000 27460 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 1000 27730 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 1000 28000 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 1000 28270 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 1000 28540 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 1000 28810 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 1000 29080 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 1000 29350 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 1000 29620 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 1000 29890 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 1000 30160 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 1000 30430 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 1000 30700 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 1000 30970 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 1000 31240 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 1000 31510 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 1000 31780 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 1000 32050 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 1000 32320 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 1000 32590 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 1000 32860 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 1000 33130 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 1000 33400 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 1000 33670 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 1000 33940 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 1000 34210 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 1000 34480 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 1000 34750 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 1000 35020 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 1000 35290 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 1000 35560 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 1000 35830 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 1000 36100 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 1000 36370 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 1000 36640 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 1000 36910 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 1000 37180 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 1000 37450 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 1000 37720 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 1000 37990 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 1000 38260 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 1000 38530 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 1000 38800 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 1000 39070 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 1000 39340 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t 1000 39610 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 1000 39880 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 1000 40150 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_146 asap7sc7p5t 1000 40420 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 1000 40690 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_148 asap7sc7p5t 1000 40960 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t 1000 41230 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_150 asap7sc7p5t 1000 41500 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_151 asap7sc7p5t 1000 41770 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_152 asap7sc7p5t 1000 42040 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_153 asap7sc7p5t 1000 42310 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_154 asap7sc7p5t 1000 42580 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_155 asap7sc7p5t 1000 42850 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_156 asap7sc7p5t 1000 43120 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_157 asap7sc7p5t 1000 43390 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_158 asap7sc7p5t 1000 43660 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_159 asap7sc7p5t 1000 43930 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_160 asap7sc7p5t 1000 44200 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_161 asap7sc7p5t 1000 44470 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_162 asap7sc7p5t 1000 44740 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_163 asap7sc7p5t 1000 45010 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_164 asap7sc7p5t 1000 45280 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_165 asap7sc7p5t 1000 45550 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_166 asap7sc7p5t 1000 45820 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_167 asap7sc7p5t 1000 46090 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_168 asap7sc7p5t 1000 46360 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_169 asap7sc7p5t 1000 46630 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_170 asap7sc7p5t 1000 46900 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_171 asap7sc7p5t 1000 47170 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_172 asap7sc7p5t 1000 47440 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_173 asap7sc7p5t 1000 47710 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_174 asap7sc7p5t 1000 47980 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_175 asap7sc7p5t 1000 48250 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_176 asap7sc7p5t 1000 48520 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_177 asap7sc7p5t 1000 48790 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_178 asap7sc7p5t 1000 49060 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_179 asap7sc7p5t 1000 49330 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_180 asap7sc7p5t 1000 49600 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_181 asap7sc7p5t 1000 49870 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_182 asap7sc7p5t 1000 50140 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_183 asap7sc7p5t 1000 50410 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_184 asap7sc7p5t 1000 50680 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_185 asap7sc7p5t 1000 50950 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_186 asap7sc7p5t 1000 51220 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_187 asap7sc7p5t 1000 51490 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_188 asap7sc7p5t 1000 51760 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_189 asap7sc7p5t 1000 52030 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_190 asap7sc7p5t 1000 52300 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_191 asap7sc7p5t 1000 52570 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_192 asap7sc7p5t 1000 52840 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_193 asap7sc7p5t 1000 53110 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_194 asap7sc7p5t 1000 53380 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_195 asap7sc7p5t 1000 53650 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_196 asap7sc7p5t 1000 53920 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_197 asap7sc7p5t 1000 54190 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_198 asap7sc7p5t 1000 54460 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_199 asap7sc7p5t 1000 54730 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_200 asap7sc7p5t 1000 55000 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_201 asap7sc7p5t 1000 55270 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_202 asap7sc7p5t 1000 55540 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_203 asap7sc7p5t 1000 55810 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_204 asap7sc7p5t 1000 56080 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_205 asap7sc7p5t 1000 56350 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_206 asap7sc7p5t 1000 56620 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_207 asap7sc7p5t 1000 56890 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_208 asap7sc7p5t 1000 57160 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_209 asap7sc7p5t 1000 57430 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_210 asap7sc7p5t 1000 57700 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_211 asap7sc7p5t 1000 57970 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_212 asap7sc7p5t 1000 58240 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_213 asap7sc7p5t 1000 58510 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_214 asap7sc7p5t 1000 58780 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_215 asap7sc7p5t 1000 59050 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_216 asap7sc7p5t 1000 59320 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_217 asap7sc7p5t 1000 59590 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_218 asap7sc7p5t 1000 59860 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_219 asap7sc7p5t 1000 60130 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_220 asap7sc7p5t 1000 60400 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_221 asap7sc7p5t 1000 60670 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_222 asap7sc7p5t 1000 60940 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_223 asap7sc7p5t 1000 61210 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_224 asap7sc7p5t 1000 61480 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_225 asap7sc7p5t 1000 61750 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_226 asap7sc7p5t 1000 62020 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_227 asap7sc7p5t 1000 62290 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_228 asap7sc7p5t 1000 62560 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_229 asap7sc7p5t 1000 62830 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_230 asap7sc7p5t 1000 63100 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_231 asap7sc7p5t 1000 63370 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_232 asap7sc7p5t 1000 63640 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_233 asap7sc7p5t 1000 63910 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_234 asap7sc7p5t 1000 64180 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_235 asap7sc7p5t 1000 64450 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_236 asap7sc7p5t 1000 64720 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_237 asap7sc7p5t 1000 64990 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_238 asap7sc7p5t 1000 65260 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_239 asap7sc7p5t 1000 65530 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_240 asap7sc7p5t 1000 65800 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_241 asap7sc7p5t 1000 66070 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_242 asap7sc7p5t 1000 66340 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_243 asap7sc7p5t 1000 66610 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_244 asap7sc7p5t 1000 66880 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_245 asap7sc7p5t 1000 67150 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_246 asap7sc7p5t 1000 67420 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_247 asap7sc7p5t 1000 67690 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_248 asap7sc7p5t 1000 67960 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_249 asap7sc7p5t 1000 68230 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_250 asap7sc7p5t 1000 68500 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_251 asap7sc7p5t 1000 68770 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_252 asap7sc7p5t 1000 69040 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_253 asap7sc7p5t 1000 69310 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_254 asap7sc7p5t 1000 69580 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_255 asap7sc7p5t 1000 69850 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_256 asap7sc7p5t 1000 70120 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_257 asap7sc7p5t 1000 70390 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_258 asap7sc7p5t 1000 70660 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_259 asap7sc7p5t 1000 70930 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_260 asap7sc7p5t 1000 71200 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_261 asap7sc7p5t 1000 71470 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_262 asap7sc7p5t 1000 71740 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_263 asap7sc7p5t 1000 72010 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_264 asap7sc7p5t 1000 72280 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_265 asap7sc7p5t 1000 72550 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_266 asap7sc7p5t 1000 72820 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_267 asap7sc7p5t 1000 73090 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_268 asap7sc7p5t 1000 73360 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_269 asap7sc7p5t 1000 73630 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_270 asap7sc7p5t 1000 73900 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_271 asap7sc7p5t 1000 74170 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_272 asap7sc7p5t 1000 74440 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_273 asap7sc7p5t 1000 74710 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_274 asap7sc7p5t 1000 74980 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_275 asap7sc7p5t 1000 75250 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_276 asap7sc7p5t 1000 75520 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_277 asap7sc7p5t 1000 75790 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_278 asap7sc7p5t 1000 76060 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_279 asap7sc7p5t 1000 76330 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_280 asap7sc7p5t 1000 76600 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_281 asap7sc7p5t 1000 76870 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_282 asap7sc7p5t 1000 77140 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_283 asap7sc7p5t 1000 77410 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_284 asap7sc7p5t 1000 77680 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_285 asap7sc7p5t 1000 77950 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_286 asap7sc7p5t 1000 78220 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_287 asap7sc7p5t 1000 78490 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_288 asap7sc7p5t 1000 78760 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_289 asap7sc7p5t 1000 79030 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_290 asap7sc7p5t 1000 79300 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_291 asap7sc7p5t 1000 79570 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_292 asap7sc7p5t 1000 79840 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_293 asap7sc7p5t 1000 80110 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_294 asap7sc7p5t 1000 80380 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_295 asap7sc7p5t 1000 80650 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_296 asap7sc7p5t 1000 80920 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_297 asap7sc7p5t 1000 81190 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_298 asap7sc7p5t 1000 81460 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_299 asap7sc7p5t 1000 81730 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_300 asap7sc7p5t 1000 82000 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_301 asap7sc7p5t 1000 82270 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_302 asap7sc7p5t 1000 82540 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_303 asap7sc7p5t 1000 82810 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_304 asap7sc7p5t 1000 83080 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_305 asap7sc7p5t 1000 83350 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_306 asap7sc7p5t 1000 83620 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_307 asap7sc7p5t 1000 83890 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_308 asap7sc7p5t 1000 84160 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_309 asap7sc7p5t 1000 84430 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_310 asap7sc7p5t 1000 84700 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_311 asap7sc7p5t 1000 84970 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_312 asap7sc7p5t 1000 85240 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_313 asap7sc7p5t 1000 85510 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_314 asap7sc7p5t 1000 85780 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_315 asap7sc7p5t 1000 86050 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_316 asap7sc7p5t 1000 86320 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_317 asap7sc7p5t 1000 86590 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_318 asap7sc7p5t 1000 86860 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_319 asap7sc7p5t 1000 87130 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_320 asap7sc7p5t 1000 87400 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_321 asap7sc7p5t 1000 87670 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_322 asap7sc7p5t 1000 87940 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_323 asap7sc7p5t 1000 88210 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_324 asap7sc7p5t 1000 88480 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_325 asap7sc7p5t 1000 88750 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_326 asap7sc7p5t 1000 89020 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_327 asap7sc7p5t 1000 89290 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_328 asap7sc7p5t 1000 89560 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_329 asap7sc7p5t 1000 89830 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_330 asap7sc7p5t 1000 90100 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_331 asap7sc7p5t 1000 90370 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_332 asap7sc7p5t 1000 90640 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_333 asap7sc7p5t 1000 90910 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_334 asap7sc7p5t 1000 91180 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_335 asap7sc7p5t 1000 91450 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_336 asap7sc7p5t 1000 91720 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_337 asap7sc7p5t 1000 91990 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_338 asap7sc7p5t 1000 92260 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_339 asap7sc7p5t 1000 92530 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_340 asap7sc7p5t 1000 92800 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_341 asap7sc7p5t 1000 93070 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_342 asap7sc7p5t 1000 93340 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_343 asap7sc7p5t 1000 93610 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_344 asap7sc7p5t 1000 93880 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_345 asap7sc7p5t 1000 94150 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_346 asap7sc7p5t 1000 94420 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_347 asap7sc7p5t 1000 94690 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_348 asap7sc7p5t 1000 94960 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_349 asap7sc7p5t 1000 95230 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_350 asap7sc7p5t 1000 95500 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_351 asap7sc7p5t 1000 95770 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_352 asap7sc7p5t 1000 96040 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_353 asap7sc7p5t 1000 96310 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_354 asap7sc7p5t 1000 96580 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_355 asap7sc7p5t 1000 96850 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_356 asap7sc7p5t 1000 97120 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_357 asap7sc7p5t 1000 97390 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_358 asap7sc7p5t 1000 97660 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_359 asap7sc7p5t 1000 97930 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_360 asap7sc7p5t 1000 98200 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_361 asap7sc7p5t 1000 98470 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_362 asap7sc7p5t 1000 98740 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_363 asap7sc7p5t 1000 99010 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_364 asap7sc7p5t 1000 99280 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_365 asap7sc7p5t 1000 99550 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_366 asap7sc7p5t 1000 99820 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_367 asap7sc7p5t 1000 100090 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_368 asap7sc7p5t 1000 100360 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_369 asap7sc7p5t 1000 100630 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_370 asap7sc7p5t 1000 100900 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_371 asap7sc7p5t 1000 101170 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_372 asap7sc7p5t 1000 101440 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_373 asap7sc7p5t 1000 101710 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_374 asap7sc7p5t 1000 101980 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_375 asap7sc7p5t 1000 102250 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_376 asap7sc7p5t 1000 102520 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_377 asap7sc7p5t 1000 102790 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_378 asap7sc7p5t 1000 103060 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_379 asap7sc7p5t 1000 103330 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_380 asap7sc7p5t 1000 103600 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_381 asap7sc7p5t 1000 103870 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_382 asap7sc7p5t 1000 104140 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_383 asap7sc7p5t 1000 104410 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_384 asap7sc7p5t 1000 104680 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_385 asap7sc7p5t 1000 104950 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_386 asap7sc7p5t 1000 105220 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_387 asap7sc7p5t 1000 105490 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_388 asap7sc7p5t 1000 105760 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_389 asap7sc7p5t 1000 106030 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_390 asap7sc7p5t 1000 106300 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_391 asap7sc7p5t 1000 106570 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_392 asap7sc7p5t 1000 106840 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_393 asap7sc7p5t 1000 107110 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_394 asap7sc7p5t 1000 107380 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_395 asap7sc7p5t 1000 107650 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_396 asap7sc7p5t 1000 107920 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_397 asap7sc7p5t 1000 108190 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_398 asap7sc7p5t 1000 108460 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_399 asap7sc7p5t 1000 108730 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_400 asap7sc7p5t 1000 109000 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_401 asap7sc7p5t 1000 109270 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_402 asap7sc7p5t 1000 109540 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_403 asap7sc7p5t 1000 109810 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_404 asap7sc7p5t 1000 110080 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_405 asap7sc7p5t 1000 110350 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_406 asap7sc7p5t 1000 110620 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_407 asap7sc7p5t 1000 110890 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_408 asap7sc7p5t 1000 111160 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_409 asap7sc7p5t 1000 111430 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_410 asap7sc7p5t 1000 111700 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_411 asap7sc7p5t 1000 111970 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_412 asap7sc7p5t 1000 112240 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_413 asap7sc7p5t 1000 112510 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_414 asap7sc7p5t 1000 112780 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_415 asap7sc7p5t 1000 113050 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_416 asap7sc7p5t 1000 113320 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_417 asap7sc7p5t 1000 113590 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_418 asap7sc7p5t 1000 113860 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_419 asap7sc7p5t 1000 114130 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_420 asap7sc7p5t 1000 114400 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_421 asap7sc7p5t 1000 114670 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_422 asap7sc7p5t 1000 114940 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_423 asap7sc7p5t 1000 115210 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_424 asap7sc7p5t 1000 115480 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_425 asap7sc7p5t 1000 115750 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_426 asap7sc7p5t 1000 116020 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_427 asap7sc7p5t 1000 116290 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_428 asap7sc7p5t 1000 116560 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_429 asap7sc7p5t 1000 116830 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_430 asap7sc7p5t 1000 117100 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_431 asap7sc7p5t 1000 117370 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_432 asap7sc7p5t 1000 117640 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_433 asap7sc7p5t 1000 117910 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_434 asap7sc7p5t 1000 118180 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_435 asap7sc7p5t 1000 118450 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_436 asap7sc7p5t 1000 118720 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_437 asap7sc7p5t 1000 118990 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_438 asap7sc7p5t 1000 119260 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_439 asap7sc7p5t 1000 119530 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_440 asap7sc7p5t 1000 119800 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_441 asap7sc7p5t 1000 120070 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_442 asap7sc7p5t 1000 120340 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_443 asap7sc7p5t 1000 120610 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_444 asap7sc7p5t 1000 120880 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_445 asap7sc7p5t 1000 121150 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_446 asap7sc7p5t 1000 121420 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_447 asap7sc7p5t 1000 121690 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_448 asap7sc7p5t 1000 121960 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_449 asap7sc7p5t 1000 122230 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_450 asap7sc7p5t 1000 122500 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_451 asap7sc7p5t 1000 122770 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_452 asap7sc7p5t 1000 123040 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_453 asap7sc7p5t 1000 123310 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_454 asap7sc7p5t 1000 123580 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_455 asap7sc7p5t 1000 123850 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_456 asap7sc7p5t 1000 124120 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_457 asap7sc7p5t 1000 124390 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_458 asap7sc7p5t 1000 124660 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_459 asap7sc7p5t 1000 124930 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_460 asap7sc7p5t 1000 125200 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_461 asap7sc7p5t 1000 125470 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_462 asap7sc7p5t 1000 125740 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_463 asap7sc7p5t 1000 126010 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_464 asap7sc7p5t 1000 126280 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_465 asap7sc7p5t 1000 126550 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_466 asap7sc7p5t 1000 126820 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_467 asap7sc7p5t 1000 127090 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_468 asap7sc7p5t 1000 127360 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_469 asap7sc7p5t 1000 127630 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_470 asap7sc7p5t 1000 127900 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_471 asap7sc7p5t 1000 128170 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_472 asap7sc7p5t 1000 128440 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_473 asap7sc7p5t 1000 128710 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_474 asap7sc7p5t 1000 128980 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_475 asap7sc7p5t 1000 129250 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_476 asap7sc7p5t 1000 129520 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_477 asap7sc7p5t 1000 129790 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_478 asap7sc7p5t 1000 130060 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_479 asap7sc7p5t 1000 130330 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_480 asap7sc7p5t 1000 130600 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_481 asap7sc7p5t 1000 130870 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_482 asap7sc7p5t 1000 131140 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_483 asap7sc7p5t 1000 131410 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_484 asap7sc7p5t 1000 131680 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_485 asap7sc7p5t 1000 131950 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_486 asap7sc7p5t 1000 132220 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_487 asap7sc7p5t 1000 132490 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_488 asap7sc7p5t 1000 132760 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_489 asap7sc7p5t 1000 133030 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_490 asap7sc7p5t 1000 133300 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_491 asap7sc7p5t 1000 133570 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_492 asap7sc7p5t 1000 133840 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_493 asap7sc7p5t 1000 134110 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_494 asap7sc7p5t 1000 134380 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_495 asap7sc7p5t 1000 134650 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_496 asap7sc7p5t 1000 134920 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_497 asap7sc7p5t 1000 135190 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_498 asap7sc7p5t 1000 135460 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_499 asap7sc7p5t 1000 135730 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_500 asap7sc7p5t 1000 136000 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_501 asap7sc7p5t 1000 136270 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_502 asap7sc7p5t 1000 136540 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_503 asap7sc7p5t 1000 136810 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_504 asap7sc7p5t 1000 137080 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_505 asap7sc7p5t 1000 137350 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_506 asap7sc7p5t 1000 137620 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_507 asap7sc7p5t 1000 137890 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_508 asap7sc7p5t 1000 138160 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_509 asap7sc7p5t 1000 138430 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_510 asap7sc7p5t 1000 138700 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_511 asap7sc7p5t 1000 138970 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_512 asap7sc7p5t 1000 139240 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_513 asap7sc7p5t 1000 139510 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_514 asap7sc7p5t 1000 139780 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_515 asap7sc7p5t 1000 140050 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_516 asap7sc7p5t 1000 140320 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_517 asap7sc7p5t 1000 140590 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_518 asap7sc7p5t 1000 140860 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_519 asap7sc7p5t 1000 141130 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_520 asap7sc7p5t 1000 141400 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_521 asap7sc7p5t 1000 141670 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_522 asap7sc7p5t 1000 141940 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_523 asap7sc7p5t 1000 142210 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_524 asap7sc7p5t 1000 142480 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_525 asap7sc7p5t 1000 142750 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_526 asap7sc7p5t 1000 143020 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_527 asap7sc7p5t 1000 143290 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_528 asap7sc7p5t 1000 143560 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_529 asap7sc7p5t 1000 143830 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_530 asap7sc7p5t 1000 144100 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_531 asap7sc7p5t 1000 144370 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_532 asap7sc7p5t 1000 144640 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_533 asap7sc7p5t 1000 144910 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_534 asap7sc7p5t 1000 145180 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_535 asap7sc7p5t 1000 145450 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_536 asap7sc7p5t 1000 145720 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_537 asap7sc7p5t 1000 145990 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_538 asap7sc7p5t 1000 146260 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_539 asap7sc7p5t 1000 146530 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_540 asap7sc7p5t 1000 146800 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_541 asap7sc7p5t 1000 147070 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_542 asap7sc7p5t 1000 147340 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_543 asap7sc7p5t 1000 147610 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_544 asap7sc7p5t 1000 147880 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_545 asap7sc7p5t 1000 148150 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_546 asap7sc7p5t 1000 148420 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_547 asap7sc7p5t 1000 148690 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_548 asap7sc7p5t 1000 148960 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_549 asap7sc7p5t 1000 149230 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_550 asap7sc7p5t 1000 149500 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_551 asap7sc7p5t 1000 149770 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_552 asap7sc7p5t 1000 150040 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_553 asap7sc7p5t 1000 150310 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_554 asap7sc7p5t 1000 150580 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_555 asap7sc7p5t 1000 150850 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_556 asap7sc7p5t 1000 151120 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_557 asap7sc7p5t 1000 151390 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_558 asap7sc7p5t 1000 151660 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_559 asap7sc7p5t 1000 151930 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_560 asap7sc7p5t 1000 152200 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_561 asap7sc7p5t 1000 152470 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_562 asap7sc7p5t 1000 152740 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_563 asap7sc7p5t 1000 153010 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_564 asap7sc7p5t 1000 153280 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_565 asap7sc7p5t 1000 153550 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_566 asap7sc7p5t 1000 153820 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_567 asap7sc7p5t 1000 154090 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_568 asap7sc7p5t 1000 154360 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_569 asap7sc7p5t 1000 154630 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_570 asap7sc7p5t 1000 154900 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_571 asap7sc7p5t 1000 155170 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_572 asap7sc7p5t 1000 155440 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_573 asap7sc7p5t 1000 155710 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_574 asap7sc7p5t 1000 155980 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_575 asap7sc7p5t 1000 156250 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_576 asap7sc7p5t 1000 156520 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_577 asap7sc7p5t 1000 156790 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_578 asap7sc7p5t 1000 157060 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_579 asap7sc7p5t 1000 157330 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_580 asap7sc7p5t 1000 157600 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_581 asap7sc7p5t 1000 157870 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_582 asap7sc7p5t 1000 158140 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_583 asap7sc7p5t 1000 158410 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_584 asap7sc7p5t 1000 158680 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_585 asap7sc7p5t 1000 158950 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_586 asap7sc7p5t 1000 159220 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_587 asap7sc7p5t 1000 159490 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_588 asap7sc7p5t 1000 159760 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_589 asap7sc7p5t 1000 160030 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_590 asap7sc7p5t 1000 160300 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_591 asap7sc7p5t 1000 160570 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_592 asap7sc7p5t 1000 160840 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_593 asap7sc7p5t 1000 161110 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_594 asap7sc7p5t 1000 161380 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_595 asap7sc7p5t 1000 161650 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_596 asap7sc7p5t 1000 161920 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_597 asap7sc7p5t 1000 162190 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_598 asap7sc7p5t 1000 162460 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_599 asap7sc7p5t 1000 162730 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_600 asap7sc7p5t 1000 163000 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_601 asap7sc7p5t 1000 163270 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_602 asap7sc7p5t 1000 163540 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_603 asap7sc7p5t 1000 163810 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_604 asap7sc7p5t 1000 164080 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_605 asap7sc7p5t 1000 164350 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_606 asap7sc7p5t 1000 164620 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_607 asap7sc7p5t 1000 164890 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_608 asap7sc7p5t 1000 165160 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_609 asap7sc7p5t 1000 165430 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_610 asap7sc7p5t 1000 165700 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_611 asap7sc7p5t 1000 165970 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_612 asap7sc7p5t 1000 166240 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_613 asap7sc7p5t 1000 166510 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_614 asap7sc7p5t 1000 166780 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_615 asap7sc7p5t 1000 167050 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_616 asap7sc7p5t 1000 167320 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_617 asap7sc7p5t 1000 167590 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_618 asap7sc7p5t 1000 167860 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_619 asap7sc7p5t 1000 168130 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_620 asap7sc7p5t 1000 168400 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_621 asap7sc7p5t 1000 168670 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_622 asap7sc7p5t 1000 168940 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_623 asap7sc7p5t 1000 169210 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_624 asap7sc7p5t 1000 169480 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_625 asap7sc7p5t 1000 169750 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_626 asap7sc7p5t 1000 170020 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_627 asap7sc7p5t 1000 170290 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_628 asap7sc7p5t 1000 170560 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_629 asap7sc7p5t 1000 170830 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_630 asap7sc7p5t 1000 171100 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_631 asap7sc7p5t 1000 171370 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_632 asap7sc7p5t 1000 171640 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_633 asap7sc7p5t 1000 171910 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_634 asap7sc7p5t 1000 172180 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_635 asap7sc7p5t 1000 172450 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_636 asap7sc7p5t 1000 172720 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_637 asap7sc7p5t 1000 172990 FS DO 2185 BY 1 STEP 54 0 ;
ROW ROW_638 asap7sc7p5t 1000 173260 N DO 2185 BY 1 STEP 54 0 ;
ROW ROW_639 asap7sc7p5t 1000 173530 FS DO 2185 BY 1 STEP 54 0 ;
COMPONENTS 17 ;
- u_port0 rbp_port + PLACED ( 1000 2000 ) N ;
- u_port1 rbp_port + PLACED ( 1000 42000 ) N ;
- u_port2 rbp_port + PLACED ( 1000 82000 ) N ;
- u_port3 rbp_port + PLACED ( 1000 122000 ) N ;
- top_8 SDFHx1_ASAP7_75t_R + PLACED ( 60000 14320 ) N ;
- top_9 SDFHx1_ASAP7_75t_R + PLACED ( 60000 14860 ) N ;
- top_10 SDFHx1_ASAP7_75t_R + PLACED ( 60000 15400 ) N ;
- top_11 SDFHx1_ASAP7_75t_R + PLACED ( 60000 15940 ) N ;
- u_staging/u_bank0/u_macro fakeram7_64x256 + PLACED ( 80000 20000 ) N ;
- merge_0 BUFx2_ASAP7_75t_R + PLACED ( 70000 20000 ) N ;
- merge_1 BUFx2_ASAP7_75t_R + PLACED ( 70000 20540 ) N ;
- merge_2 BUFx2_ASAP7_75t_R + PLACED ( 70000 21080 ) N ;
- merge_3 BUFx2_ASAP7_75t_R + PLACED ( 70000 21620 ) N ;
- merge_4 BUFx2_ASAP7_75t_R + PLACED ( 70000 22160 ) N ;
- merge_5 BUFx2_ASAP7_75t_R + PLACED ( 70000 22700 ) N ;
- merge_6 BUFx2_ASAP7_75t_R + PLACED ( 70000 23240 ) N ;
- merge_7 BUFx2_ASAP7_75t_R + PLACED ( 70000 23780 ) N ;
END COMPONENTS
PINS 37 ;
- rx_clk0 + NET rx_clk0 + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 7000 ) N ;
- rx0_flit_valid + NET rx0_flit_valid + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 8000 ) N ;
- rx_clk1 + NET rx_clk1 + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 47000 ) N ;
- rx1_flit_valid + NET rx1_flit_valid + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 48000 ) N ;
- rx_clk2 + NET rx_clk2 + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 87000 ) N ;
- rx2_flit_valid + NET rx2_flit_valid + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 88000 ) N ;
- rx_clk3 + NET rx_clk3 + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 127000 ) N ;
- rx3_flit_valid + NET rx3_flit_valid + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 128000 ) N ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 40000 0 ) N ;
- ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 42000 0 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 44000 0 ) N ;
- test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 46000 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 48000 0 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 50000 0 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 52000 0 ) N ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 54000 0 ) N ;
- scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 56000 0 ) N ;
- scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 58000 0 ) N ;
- scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 60000 0 ) N ;
- scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 62000 0 ) N ;
- scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 64000 0 ) N ;
- scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 66000 0 ) N ;
- scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 68000 0 ) N ;
- scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 70000 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 41000 0 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 43000 0 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 45000 0 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 47000 0 ) N ;
- scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 49000 0 ) N ;
- scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 51000 0 ) N ;
- scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 53000 0 ) N ;
- scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 55000 0 ) N ;
- scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 57000 0 ) N ;
- scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 59000 0 ) N ;
- scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 61000 0 ) N ;
- scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 63000 0 ) N ;
- mesh_wr_valid + NET mesh_wr_valid + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 120000 50000 ) N ;
END PINS
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER + ROUTED M7 544 ( 1000 1000 ) ( 119000 * ) ;
- VSS ( * VSS ) + USE GROUND + ROUTED M7 544 ( 1000 1000 ) ( 119000 * ) ;
END SPECIALNETS
NETS 45 ;
- rx_clk0 ( PIN rx_clk0 ) ;
- rx0_flit_valid ( PIN rx0_flit_valid ) ;
- scan_in[0] ( u_port0 scan_in[0] ) ( PIN scan_in[0] ) ;
- scan_out[0] ( u_port0 scan_out[0] ) ( PIN scan_out[0] ) ;
- scan_in[1] ( u_port0 scan_in[1] ) ( PIN scan_in[1] ) ;
- scan_out[1] ( u_port0 scan_out[1] ) ( PIN scan_out[1] ) ;
- rx_clk1 ( PIN rx_clk1 ) ;
- rx1_flit_valid ( PIN rx1_flit_valid ) ;
- scan_in[2] ( u_port1 scan_in[0] ) ( PIN scan_in[2] ) ;
- scan_out[2] ( u_port1 scan_out[0] ) ( PIN scan_out[2] ) ;
- scan_in[3] ( u_port1 scan_in[1] ) ( PIN scan_in[3] ) ;
- scan_out[3] ( u_port1 scan_out[1] ) ( PIN scan_out[3] ) ;
- rx_clk2 ( PIN rx_clk2 ) ;
- rx2_flit_valid ( PIN rx2_flit_valid ) ;
- scan_in[4] ( u_port2 scan_in[0] ) ( PIN scan_in[4] ) ;
- scan_out[4] ( u_port2 scan_out[0] ) ( PIN scan_out[4] ) ;
- scan_in[5] ( u_port2 scan_in[1] ) ( PIN scan_in[5] ) ;
- scan_out[5] ( u_port2 scan_out[1] ) ( PIN scan_out[5] ) ;
- rx_clk3 ( PIN rx_clk3 ) ;
- rx3_flit_valid ( PIN rx3_flit_valid ) ;
- scan_in[6] ( u_port3 scan_in[0] ) ( PIN scan_in[6] ) ;
- scan_out[6] ( u_port3 scan_out[0] ) ( PIN scan_out[6] ) ;
- scan_in[7] ( u_port3 scan_in[1] ) ( PIN scan_in[7] ) ;
- scan_out[7] ( u_port3 scan_out[1] ) ( PIN scan_out[7] ) ;
- core_clk ( PIN core_clk ) ( top_8 CLK ) ( top_9 CLK ) ( top_10 CLK ) ;
- ring_clk ( PIN ring_clk ) ( top_11 CLK ) ;
- scan_en ( PIN scan_en ) ;
- test_mode ( PIN test_mode ) ;
- scan_in[8] ( PIN scan_in[8] ) ( top_8 SI ) ;
- scan_in[9] ( PIN scan_in[9] ) ( top_9 SI ) ;
- scan_in[10] ( PIN scan_in[10] ) ( top_10 SI ) ;
- scan_in[11] ( PIN scan_in[11] ) ( top_11 SI ) ;
- scan_out[8] ( PIN scan_out[8] ) ( top_8 QN ) ;
- scan_out[9] ( PIN scan_out[9] ) ( top_9 QN ) ;
- scan_out[10] ( PIN scan_out[10] ) ( top_10 QN ) ;
- scan_out[11] ( PIN scan_out[11] ) ( top_11 QN ) ;
- mesh_wr_valid ( PIN mesh_wr_valid ) ;
- write_data_0 ( merge_0 Y ) ( u_staging/u_bank0/u_macro wd_in[0] ) ;
- write_data_1 ( merge_1 Y ) ( u_staging/u_bank0/u_macro wd_in[1] ) ;
- write_data_2 ( merge_2 Y ) ( u_staging/u_bank0/u_macro wd_in[2] ) ;
- write_data_3 ( merge_3 Y ) ( u_staging/u_bank0/u_macro wd_in[3] ) ;
- write_data_4 ( merge_4 Y ) ( u_staging/u_bank0/u_macro wd_in[4] ) ;
- write_data_5 ( merge_5 Y ) ( u_staging/u_bank0/u_macro wd_in[5] ) ;
- write_data_6 ( merge_6 Y ) ( u_staging/u_bank0/u_macro wd_in[6] ) ;
- write_data_7 ( merge_7 Y ) ( u_staging/u_bank0/u_macro wd_in[7] ) ;
END NETS
END DESIGN
