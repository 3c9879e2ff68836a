VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 62100 13000 ) ;
ROW ROW_0 asap7sc7p5t 1026 1080 N DO 1100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1026 1350 FS DO 1100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1026 1620 N DO 1100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1026 1890 FS DO 1100 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1026 2160 N DO 1100 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1026 2430 FS DO 1100 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1026 2700 N DO 1100 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1026 2970 FS DO 1100 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1026 3240 N DO 1100 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1026 3510 FS DO 1100 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1026 3780 N DO 1100 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1026 4050 FS DO 1100 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1026 4320 N DO 1100 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1026 4590 FS DO 1100 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1026 4860 N DO 1100 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1026 5130 FS DO 1100 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1026 5400 N DO 1100 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1026 5670 FS DO 1100 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1026 5940 N DO 1100 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1026 6210 FS DO 1100 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1026 6480 N DO 1100 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1026 6750 FS DO 1100 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1026 7020 N DO 1100 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1026 7290 FS DO 1100 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1026 7560 N DO 1100 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1026 7830 FS DO 1100 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1026 8100 N DO 1100 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1026 8370 FS DO 1100 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1026 8640 N DO 1100 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1026 8910 FS DO 1100 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1026 9180 N DO 1100 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1026 9450 FS DO 1100 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1026 9720 N DO 1100 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1026 9990 FS DO 1100 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1026 10260 N DO 1100 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1026 10530 FS DO 1100 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1026 10800 N DO 1100 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1026 11070 FS DO 1100 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 1026 11340 N DO 1100 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 1026 11610 FS DO 1100 BY 1 STEP 54 0 ;
TRACKS X 116 DO 775 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 162 STEP 80 LAYER Pad ;
TRACKS X 116 DO 775 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 162 STEP 80 LAYER M9 ;
TRACKS X 116 DO 775 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 162 STEP 80 LAYER M8 ;
TRACKS X 16 DO 971 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 203 STEP 64 LAYER M7 ;
TRACKS X 12 DO 1294 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 203 STEP 64 LAYER M6 ;
TRACKS X 12 DO 1294 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 271 STEP 48 LAYER M5 ;
TRACKS X 9 DO 1725 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 271 STEP 48 LAYER M4 ;
TRACKS X 9 DO 1725 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 361 STEP 36 LAYER M3 ;
TRACKS X 9 DO 1725 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 48 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 48 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 48 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 48 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 48 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 48 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 48 STEP 270 LAYER M2 ;
TRACKS X 9 DO 1725 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 361 STEP 36 LAYER M1 ;
COMPONENTS 529 ;
    - spare_g01_tie TIELOx1_ASAP7_75t_L + PLACED ( 7992 3780 ) N ;
    - spare_g01_nand2_1 NAND2xp5_ASAP7_75t_L + PLACED ( 8964 3780 ) N ;
    - spare_g01_flop_core SDFHx1_ASAP7_75t_L + PLACED ( 7992 4050 ) FS ;
    - spare_g01_flop_link SDFHx1_ASAP7_75t_L + PLACED ( 7992 3510 ) FS ;
    - spare_g02_tie TIELOx1_ASAP7_75t_L + PLACED ( 23976 3780 ) N ;
    - spare_g02_nand2_1 NAND2xp5_ASAP7_75t_L + PLACED ( 24948 3780 ) N ;
    - spare_g02_flop_core SDFHx1_ASAP7_75t_L + PLACED ( 23976 4050 ) FS ;
    - spare_g02_flop_link SDFHx1_ASAP7_75t_L + PLACED ( 23976 3510 ) FS ;
    - reg_core_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 4968 4860 ) N ;
    - reg_link_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 4968 2700 ) N ;
    - reg_core_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 10962 5130 ) FS ;
    - reg_link_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 10962 2430 ) FS ;
    - reg_core_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 16956 5400 ) N ;
    - reg_link_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 16956 2160 ) N ;
    - reg_core_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 22950 5670 ) FS ;
    - reg_link_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 22950 1890 ) FS ;
    - hold0 HB1xp67_ASAP7_75t_L + PLACED ( 9990 6480 ) N ;
    - hold1 HB1xp67_ASAP7_75t_L + PLACED ( 17982 6480 ) N ;
    - inv_0 INVx1_ASAP7_75t_L + PLACED ( 9990 7020 ) N ;
    - inv_1 INVx1_ASAP7_75t_L + PLACED ( 12960 7020 ) N ;
    - inv_2 INVx1_ASAP7_75t_L + PLACED ( 15984 7020 ) N ;
    - nand_0 NAND2xp5_ASAP7_75t_L + PLACED ( 1458 7560 ) N ;
    - nand_1 NAND2xp5_ASAP7_75t_L + PLACED ( 1458 7830 ) FS ;
    - nand_2 NAND2xp5_ASAP7_75t_L + PLACED ( 1458 8100 ) N ;
    - nand_3 NAND2xp5_ASAP7_75t_L + PLACED ( 1458 8370 ) FS ;
    - nand_4 NAND2xp5_ASAP7_75t_L + PLACED ( 1458 8640 ) N ;
    - nand_5 NAND2xp5_ASAP7_75t_L + PLACED ( 1458 8910 ) FS ;
    - nand_6 NAND2xp5_ASAP7_75t_L + PLACED ( 1458 9180 ) N ;
    - nand_7 NAND2xp5_ASAP7_75t_L + PLACED ( 1458 9450 ) FS ;
    - nand_8 NAND2xp5_ASAP7_75t_L + PLACED ( 1458 9720 ) N ;
    - nand_9 NAND2xp5_ASAP7_75t_L + PLACED ( 1458 9990 ) FS ;
    - nand_10 NAND2xp5_ASAP7_75t_L + PLACED ( 1458 10260 ) N ;
    - nand_11 NAND2xp5_ASAP7_75t_L + PLACED ( 1458 10530 ) FS ;
    - nand_12 NAND2xp5_ASAP7_75t_L + PLACED ( 1458 10800 ) N ;
    - nand_13 NAND2xp5_ASAP7_75t_L + PLACED ( 1458 11070 ) FS ;
    - nand_14 NAND2xp5_ASAP7_75t_L + PLACED ( 1458 11340 ) N ;
    - nand_15 NAND2xp5_ASAP7_75t_L + PLACED ( 1458 11610 ) FS ;
    - nand_16 NAND2xp5_ASAP7_75t_L + PLACED ( 2808 7560 ) N ;
    - nand_17 NAND2xp5_ASAP7_75t_L + PLACED ( 2808 7830 ) FS ;
    - nand_18 NAND2xp5_ASAP7_75t_L + PLACED ( 2808 8100 ) N ;
    - nand_19 NAND2xp5_ASAP7_75t_L + PLACED ( 2808 8370 ) FS ;
    - nand_20 NAND2xp5_ASAP7_75t_L + PLACED ( 2808 8640 ) N ;
    - nand_21 NAND2xp5_ASAP7_75t_L + PLACED ( 2808 8910 ) FS ;
    - nand_22 NAND2xp5_ASAP7_75t_L + PLACED ( 2808 9180 ) N ;
    - nand_23 NAND2xp5_ASAP7_75t_L + PLACED ( 2808 9450 ) FS ;
    - nand_24 NAND2xp5_ASAP7_75t_L + PLACED ( 2808 9720 ) N ;
    - nand_25 NAND2xp5_ASAP7_75t_L + PLACED ( 2808 9990 ) FS ;
    - nand_26 NAND2xp5_ASAP7_75t_L + PLACED ( 2808 10260 ) N ;
    - nand_27 NAND2xp5_ASAP7_75t_L + PLACED ( 2808 10530 ) FS ;
    - nand_28 NAND2xp5_ASAP7_75t_L + PLACED ( 2808 10800 ) N ;
    - nand_29 NAND2xp5_ASAP7_75t_L + PLACED ( 2808 11070 ) FS ;
    - nand_30 NAND2xp5_ASAP7_75t_L + PLACED ( 2808 11340 ) N ;
    - nand_31 NAND2xp5_ASAP7_75t_L + PLACED ( 2808 11610 ) FS ;
    - nand_32 NAND2xp5_ASAP7_75t_L + PLACED ( 4158 7560 ) N ;
    - nand_33 NAND2xp5_ASAP7_75t_L + PLACED ( 4158 7830 ) FS ;
    - nand_34 NAND2xp5_ASAP7_75t_L + PLACED ( 4158 8100 ) N ;
    - nand_35 NAND2xp5_ASAP7_75t_L + PLACED ( 4158 8370 ) FS ;
    - nand_36 NAND2xp5_ASAP7_75t_L + PLACED ( 4158 8640 ) N ;
    - nand_37 NAND2xp5_ASAP7_75t_L + PLACED ( 4158 8910 ) FS ;
    - nand_38 NAND2xp5_ASAP7_75t_L + PLACED ( 4158 9180 ) N ;
    - nand_39 NAND2xp5_ASAP7_75t_L + PLACED ( 4158 9450 ) FS ;
    - nand_40 NAND2xp5_ASAP7_75t_L + PLACED ( 4158 9720 ) N ;
    - nand_41 NAND2xp5_ASAP7_75t_L + PLACED ( 4158 9990 ) FS ;
    - nand_42 NAND2xp5_ASAP7_75t_L + PLACED ( 4158 10260 ) N ;
    - nand_43 NAND2xp5_ASAP7_75t_L + PLACED ( 4158 10530 ) FS ;
    - nand_44 NAND2xp5_ASAP7_75t_L + PLACED ( 4158 10800 ) N ;
    - nand_45 NAND2xp5_ASAP7_75t_L + PLACED ( 4158 11070 ) FS ;
    - nand_46 NAND2xp5_ASAP7_75t_L + PLACED ( 4158 11340 ) N ;
    - nand_47 NAND2xp5_ASAP7_75t_L + PLACED ( 4158 11610 ) FS ;
    - nand_48 NAND2xp5_ASAP7_75t_L + PLACED ( 5508 7560 ) N ;
    - nand_49 NAND2xp5_ASAP7_75t_L + PLACED ( 5508 7830 ) FS ;
    - nand_50 NAND2xp5_ASAP7_75t_L + PLACED ( 5508 8100 ) N ;
    - nand_51 NAND2xp5_ASAP7_75t_L + PLACED ( 5508 8370 ) FS ;
    - nand_52 NAND2xp5_ASAP7_75t_L + PLACED ( 5508 8640 ) N ;
    - nand_53 NAND2xp5_ASAP7_75t_L + PLACED ( 5508 8910 ) FS ;
    - nand_54 NAND2xp5_ASAP7_75t_L + PLACED ( 5508 9180 ) N ;
    - nand_55 NAND2xp5_ASAP7_75t_L + PLACED ( 5508 9450 ) FS ;
    - nand_56 NAND2xp5_ASAP7_75t_L + PLACED ( 5508 9720 ) N ;
    - nand_57 NAND2xp5_ASAP7_75t_L + PLACED ( 5508 9990 ) FS ;
    - nand_58 NAND2xp5_ASAP7_75t_L + PLACED ( 5508 10260 ) N ;
    - nand_59 NAND2xp5_ASAP7_75t_L + PLACED ( 5508 10530 ) FS ;
    - nand_60 NAND2xp5_ASAP7_75t_L + PLACED ( 5508 10800 ) N ;
    - nand_61 NAND2xp5_ASAP7_75t_L + PLACED ( 5508 11070 ) FS ;
    - nand_62 NAND2xp5_ASAP7_75t_L + PLACED ( 5508 11340 ) N ;
    - nand_63 NAND2xp5_ASAP7_75t_L + PLACED ( 5508 11610 ) FS ;
    - nand_64 NAND2xp5_ASAP7_75t_L + PLACED ( 6858 7560 ) N ;
    - nand_65 NAND2xp5_ASAP7_75t_L + PLACED ( 6858 7830 ) FS ;
    - nand_66 NAND2xp5_ASAP7_75t_L + PLACED ( 6858 8100 ) N ;
    - nand_67 NAND2xp5_ASAP7_75t_L + PLACED ( 6858 8370 ) FS ;
    - nand_68 NAND2xp5_ASAP7_75t_L + PLACED ( 6858 8640 ) N ;
    - nand_69 NAND2xp5_ASAP7_75t_L + PLACED ( 6858 8910 ) FS ;
    - nand_70 NAND2xp5_ASAP7_75t_L + PLACED ( 6858 9180 ) N ;
    - nand_71 NAND2xp5_ASAP7_75t_L + PLACED ( 6858 9450 ) FS ;
    - nand_72 NAND2xp5_ASAP7_75t_L + PLACED ( 6858 9720 ) N ;
    - nand_73 NAND2xp5_ASAP7_75t_L + PLACED ( 6858 9990 ) FS ;
    - nand_74 NAND2xp5_ASAP7_75t_L + PLACED ( 6858 10260 ) N ;
    - nand_75 NAND2xp5_ASAP7_75t_L + PLACED ( 6858 10530 ) FS ;
    - nand_76 NAND2xp5_ASAP7_75t_L + PLACED ( 6858 10800 ) N ;
    - nand_77 NAND2xp5_ASAP7_75t_L + PLACED ( 6858 11070 ) FS ;
    - nand_78 NAND2xp5_ASAP7_75t_L + PLACED ( 6858 11340 ) N ;
    - nand_79 NAND2xp5_ASAP7_75t_L + PLACED ( 6858 11610 ) FS ;
    - nand_80 NAND2xp5_ASAP7_75t_L + PLACED ( 8208 7560 ) N ;
    - nand_81 NAND2xp5_ASAP7_75t_L + PLACED ( 8208 7830 ) FS ;
    - nand_82 NAND2xp5_ASAP7_75t_L + PLACED ( 8208 8100 ) N ;
    - nand_83 NAND2xp5_ASAP7_75t_L + PLACED ( 8208 8370 ) FS ;
    - nand_84 NAND2xp5_ASAP7_75t_L + PLACED ( 8208 8640 ) N ;
    - nand_85 NAND2xp5_ASAP7_75t_L + PLACED ( 8208 8910 ) FS ;
    - nand_86 NAND2xp5_ASAP7_75t_L + PLACED ( 8208 9180 ) N ;
    - nand_87 NAND2xp5_ASAP7_75t_L + PLACED ( 8208 9450 ) FS ;
    - nand_88 NAND2xp5_ASAP7_75t_L + PLACED ( 8208 9720 ) N ;
    - nand_89 NAND2xp5_ASAP7_75t_L + PLACED ( 8208 9990 ) FS ;
    - nand_90 NAND2xp5_ASAP7_75t_L + PLACED ( 8208 10260 ) N ;
    - nand_91 NAND2xp5_ASAP7_75t_L + PLACED ( 8208 10530 ) FS ;
    - nand_92 NAND2xp5_ASAP7_75t_L + PLACED ( 8208 10800 ) N ;
    - nand_93 NAND2xp5_ASAP7_75t_L + PLACED ( 8208 11070 ) FS ;
    - nand_94 NAND2xp5_ASAP7_75t_L + PLACED ( 8208 11340 ) N ;
    - nand_95 NAND2xp5_ASAP7_75t_L + PLACED ( 8208 11610 ) FS ;
    - nand_96 NAND2xp5_ASAP7_75t_L + PLACED ( 9558 7560 ) N ;
    - nand_97 NAND2xp5_ASAP7_75t_L + PLACED ( 9558 7830 ) FS ;
    - nand_98 NAND2xp5_ASAP7_75t_L + PLACED ( 9558 8100 ) N ;
    - nand_99 NAND2xp5_ASAP7_75t_L + PLACED ( 9558 8370 ) FS ;
    - nand_100 NAND2xp5_ASAP7_75t_L + PLACED ( 9558 8640 ) N ;
    - nand_101 NAND2xp5_ASAP7_75t_L + PLACED ( 9558 8910 ) FS ;
    - nand_102 NAND2xp5_ASAP7_75t_L + PLACED ( 9558 9180 ) N ;
    - nand_103 NAND2xp5_ASAP7_75t_L + PLACED ( 9558 9450 ) FS ;
    - nand_104 NAND2xp5_ASAP7_75t_L + PLACED ( 9558 9720 ) N ;
    - nand_105 NAND2xp5_ASAP7_75t_L + PLACED ( 9558 9990 ) FS ;
    - nand_106 NAND2xp5_ASAP7_75t_L + PLACED ( 9558 10260 ) N ;
    - nand_107 NAND2xp5_ASAP7_75t_L + PLACED ( 9558 10530 ) FS ;
    - nand_108 NAND2xp5_ASAP7_75t_L + PLACED ( 9558 10800 ) N ;
    - nand_109 NAND2xp5_ASAP7_75t_L + PLACED ( 9558 11070 ) FS ;
    - nand_110 NAND2xp5_ASAP7_75t_L + PLACED ( 9558 11340 ) N ;
    - nand_111 NAND2xp5_ASAP7_75t_L + PLACED ( 9558 11610 ) FS ;
    - nand_112 NAND2xp5_ASAP7_75t_L + PLACED ( 10908 7560 ) N ;
    - nand_113 NAND2xp5_ASAP7_75t_L + PLACED ( 10908 7830 ) FS ;
    - nand_114 NAND2xp5_ASAP7_75t_L + PLACED ( 10908 8100 ) N ;
    - nand_115 NAND2xp5_ASAP7_75t_L + PLACED ( 10908 8370 ) FS ;
    - nand_116 NAND2xp5_ASAP7_75t_L + PLACED ( 10908 8640 ) N ;
    - nand_117 NAND2xp5_ASAP7_75t_L + PLACED ( 10908 8910 ) FS ;
    - nand_118 NAND2xp5_ASAP7_75t_L + PLACED ( 10908 9180 ) N ;
    - nand_119 NAND2xp5_ASAP7_75t_L + PLACED ( 10908 9450 ) FS ;
    - nand_120 NAND2xp5_ASAP7_75t_L + PLACED ( 10908 9720 ) N ;
    - nand_121 NAND2xp5_ASAP7_75t_L + PLACED ( 10908 9990 ) FS ;
    - nand_122 NAND2xp5_ASAP7_75t_L + PLACED ( 10908 10260 ) N ;
    - nand_123 NAND2xp5_ASAP7_75t_L + PLACED ( 10908 10530 ) FS ;
    - nand_124 NAND2xp5_ASAP7_75t_L + PLACED ( 10908 10800 ) N ;
    - nand_125 NAND2xp5_ASAP7_75t_L + PLACED ( 10908 11070 ) FS ;
    - nand_126 NAND2xp5_ASAP7_75t_L + PLACED ( 10908 11340 ) N ;
    - nand_127 NAND2xp5_ASAP7_75t_L + PLACED ( 10908 11610 ) FS ;
    - nand_128 NAND2xp5_ASAP7_75t_L + PLACED ( 12258 7560 ) N ;
    - nand_129 NAND2xp5_ASAP7_75t_L + PLACED ( 12258 7830 ) FS ;
    - nand_130 NAND2xp5_ASAP7_75t_L + PLACED ( 12258 8100 ) N ;
    - nand_131 NAND2xp5_ASAP7_75t_L + PLACED ( 12258 8370 ) FS ;
    - nand_132 NAND2xp5_ASAP7_75t_L + PLACED ( 12258 8640 ) N ;
    - nand_133 NAND2xp5_ASAP7_75t_L + PLACED ( 12258 8910 ) FS ;
    - nand_134 NAND2xp5_ASAP7_75t_L + PLACED ( 12258 9180 ) N ;
    - nand_135 NAND2xp5_ASAP7_75t_L + PLACED ( 12258 9450 ) FS ;
    - nand_136 NAND2xp5_ASAP7_75t_L + PLACED ( 12258 9720 ) N ;
    - nand_137 NAND2xp5_ASAP7_75t_L + PLACED ( 12258 9990 ) FS ;
    - nand_138 NAND2xp5_ASAP7_75t_L + PLACED ( 12258 10260 ) N ;
    - nand_139 NAND2xp5_ASAP7_75t_L + PLACED ( 12258 10530 ) FS ;
    - nand_140 NAND2xp5_ASAP7_75t_L + PLACED ( 12258 10800 ) N ;
    - nand_141 NAND2xp5_ASAP7_75t_L + PLACED ( 12258 11070 ) FS ;
    - nand_142 NAND2xp5_ASAP7_75t_L + PLACED ( 12258 11340 ) N ;
    - nand_143 NAND2xp5_ASAP7_75t_L + PLACED ( 12258 11610 ) FS ;
    - nand_144 NAND2xp5_ASAP7_75t_L + PLACED ( 13608 7560 ) N ;
    - nand_145 NAND2xp5_ASAP7_75t_L + PLACED ( 13608 7830 ) FS ;
    - nand_146 NAND2xp5_ASAP7_75t_L + PLACED ( 13608 8100 ) N ;
    - nand_147 NAND2xp5_ASAP7_75t_L + PLACED ( 13608 8370 ) FS ;
    - nand_148 NAND2xp5_ASAP7_75t_L + PLACED ( 13608 8640 ) N ;
    - nand_149 NAND2xp5_ASAP7_75t_L + PLACED ( 13608 8910 ) FS ;
    - nand_150 NAND2xp5_ASAP7_75t_L + PLACED ( 13608 9180 ) N ;
    - nand_151 NAND2xp5_ASAP7_75t_L + PLACED ( 13608 9450 ) FS ;
    - nand_152 NAND2xp5_ASAP7_75t_L + PLACED ( 13608 9720 ) N ;
    - nand_153 NAND2xp5_ASAP7_75t_L + PLACED ( 13608 9990 ) FS ;
    - nand_154 NAND2xp5_ASAP7_75t_L + PLACED ( 13608 10260 ) N ;
    - nand_155 NAND2xp5_ASAP7_75t_L + PLACED ( 13608 10530 ) FS ;
    - nand_156 NAND2xp5_ASAP7_75t_L + PLACED ( 13608 10800 ) N ;
    - nand_157 NAND2xp5_ASAP7_75t_L + PLACED ( 13608 11070 ) FS ;
    - nand_158 NAND2xp5_ASAP7_75t_L + PLACED ( 13608 11340 ) N ;
    - nand_159 NAND2xp5_ASAP7_75t_L + PLACED ( 13608 11610 ) FS ;
    - nand_160 NAND2xp5_ASAP7_75t_L + PLACED ( 14958 7560 ) N ;
    - nand_161 NAND2xp5_ASAP7_75t_L + PLACED ( 14958 7830 ) FS ;
    - nand_162 NAND2xp5_ASAP7_75t_L + PLACED ( 14958 8100 ) N ;
    - nand_163 NAND2xp5_ASAP7_75t_L + PLACED ( 14958 8370 ) FS ;
    - nand_164 NAND2xp5_ASAP7_75t_L + PLACED ( 14958 8640 ) N ;
    - nand_165 NAND2xp5_ASAP7_75t_L + PLACED ( 14958 8910 ) FS ;
    - nand_166 NAND2xp5_ASAP7_75t_L + PLACED ( 14958 9180 ) N ;
    - nand_167 NAND2xp5_ASAP7_75t_L + PLACED ( 14958 9450 ) FS ;
    - nand_168 NAND2xp5_ASAP7_75t_L + PLACED ( 14958 9720 ) N ;
    - nand_169 NAND2xp5_ASAP7_75t_L + PLACED ( 14958 9990 ) FS ;
    - nand_170 NAND2xp5_ASAP7_75t_L + PLACED ( 14958 10260 ) N ;
    - nand_171 NAND2xp5_ASAP7_75t_L + PLACED ( 14958 10530 ) FS ;
    - nand_172 NAND2xp5_ASAP7_75t_L + PLACED ( 14958 10800 ) N ;
    - nand_173 NAND2xp5_ASAP7_75t_L + PLACED ( 14958 11070 ) FS ;
    - nand_174 NAND2xp5_ASAP7_75t_L + PLACED ( 14958 11340 ) N ;
    - nand_175 NAND2xp5_ASAP7_75t_L + PLACED ( 14958 11610 ) FS ;
    - nand_176 NAND2xp5_ASAP7_75t_L + PLACED ( 16308 7560 ) N ;
    - nand_177 NAND2xp5_ASAP7_75t_L + PLACED ( 16308 7830 ) FS ;
    - nand_178 NAND2xp5_ASAP7_75t_L + PLACED ( 16308 8100 ) N ;
    - nand_179 NAND2xp5_ASAP7_75t_L + PLACED ( 16308 8370 ) FS ;
    - nand_180 NAND2xp5_ASAP7_75t_L + PLACED ( 16308 8640 ) N ;
    - nand_181 NAND2xp5_ASAP7_75t_L + PLACED ( 16308 8910 ) FS ;
    - nand_182 NAND2xp5_ASAP7_75t_L + PLACED ( 16308 9180 ) N ;
    - nand_183 NAND2xp5_ASAP7_75t_L + PLACED ( 16308 9450 ) FS ;
    - nand_184 NAND2xp5_ASAP7_75t_L + PLACED ( 16308 9720 ) N ;
    - nand_185 NAND2xp5_ASAP7_75t_L + PLACED ( 16308 9990 ) FS ;
    - nand_186 NAND2xp5_ASAP7_75t_L + PLACED ( 16308 10260 ) N ;
    - nand_187 NAND2xp5_ASAP7_75t_L + PLACED ( 16308 10530 ) FS ;
    - nand_188 NAND2xp5_ASAP7_75t_L + PLACED ( 16308 10800 ) N ;
    - nand_189 NAND2xp5_ASAP7_75t_L + PLACED ( 16308 11070 ) FS ;
    - nand_190 NAND2xp5_ASAP7_75t_L + PLACED ( 16308 11340 ) N ;
    - nand_191 NAND2xp5_ASAP7_75t_L + PLACED ( 16308 11610 ) FS ;
    - nand_192 NAND2xp5_ASAP7_75t_L + PLACED ( 17658 7560 ) N ;
    - nand_193 NAND2xp5_ASAP7_75t_L + PLACED ( 17658 7830 ) FS ;
    - nand_194 NAND2xp5_ASAP7_75t_L + PLACED ( 17658 8100 ) N ;
    - nand_195 NAND2xp5_ASAP7_75t_L + PLACED ( 17658 8370 ) FS ;
    - nand_196 NAND2xp5_ASAP7_75t_L + PLACED ( 17658 8640 ) N ;
    - nand_197 NAND2xp5_ASAP7_75t_L + PLACED ( 17658 8910 ) FS ;
    - nand_198 NAND2xp5_ASAP7_75t_L + PLACED ( 17658 9180 ) N ;
    - nand_199 NAND2xp5_ASAP7_75t_L + PLACED ( 17658 9450 ) FS ;
    - nand_200 NAND2xp5_ASAP7_75t_L + PLACED ( 17658 9720 ) N ;
    - nand_201 NAND2xp5_ASAP7_75t_L + PLACED ( 17658 9990 ) FS ;
    - nand_202 NAND2xp5_ASAP7_75t_L + PLACED ( 17658 10260 ) N ;
    - nand_203 NAND2xp5_ASAP7_75t_L + PLACED ( 17658 10530 ) FS ;
    - nand_204 NAND2xp5_ASAP7_75t_L + PLACED ( 17658 10800 ) N ;
    - nand_205 NAND2xp5_ASAP7_75t_L + PLACED ( 17658 11070 ) FS ;
    - nand_206 NAND2xp5_ASAP7_75t_L + PLACED ( 17658 11340 ) N ;
    - nand_207 NAND2xp5_ASAP7_75t_L + PLACED ( 17658 11610 ) FS ;
    - nand_208 NAND2xp5_ASAP7_75t_L + PLACED ( 19008 7560 ) N ;
    - nand_209 NAND2xp5_ASAP7_75t_L + PLACED ( 19008 7830 ) FS ;
    - nand_210 NAND2xp5_ASAP7_75t_L + PLACED ( 19008 8100 ) N ;
    - nand_211 NAND2xp5_ASAP7_75t_L + PLACED ( 19008 8370 ) FS ;
    - nand_212 NAND2xp5_ASAP7_75t_L + PLACED ( 19008 8640 ) N ;
    - nand_213 NAND2xp5_ASAP7_75t_L + PLACED ( 19008 8910 ) FS ;
    - nand_214 NAND2xp5_ASAP7_75t_L + PLACED ( 19008 9180 ) N ;
    - nand_215 NAND2xp5_ASAP7_75t_L + PLACED ( 19008 9450 ) FS ;
    - nand_216 NAND2xp5_ASAP7_75t_L + PLACED ( 19008 9720 ) N ;
    - nand_217 NAND2xp5_ASAP7_75t_L + PLACED ( 19008 9990 ) FS ;
    - nand_218 NAND2xp5_ASAP7_75t_L + PLACED ( 19008 10260 ) N ;
    - nand_219 NAND2xp5_ASAP7_75t_L + PLACED ( 19008 10530 ) FS ;
    - nand_220 NAND2xp5_ASAP7_75t_L + PLACED ( 19008 10800 ) N ;
    - nand_221 NAND2xp5_ASAP7_75t_L + PLACED ( 19008 11070 ) FS ;
    - nand_222 NAND2xp5_ASAP7_75t_L + PLACED ( 19008 11340 ) N ;
    - nand_223 NAND2xp5_ASAP7_75t_L + PLACED ( 19008 11610 ) FS ;
    - nand_224 NAND2xp5_ASAP7_75t_L + PLACED ( 20358 7560 ) N ;
    - nand_225 NAND2xp5_ASAP7_75t_L + PLACED ( 20358 7830 ) FS ;
    - nand_226 NAND2xp5_ASAP7_75t_L + PLACED ( 20358 8100 ) N ;
    - nand_227 NAND2xp5_ASAP7_75t_L + PLACED ( 20358 8370 ) FS ;
    - nand_228 NAND2xp5_ASAP7_75t_L + PLACED ( 20358 8640 ) N ;
    - nand_229 NAND2xp5_ASAP7_75t_L + PLACED ( 20358 8910 ) FS ;
    - nand_230 NAND2xp5_ASAP7_75t_L + PLACED ( 20358 9180 ) N ;
    - nand_231 NAND2xp5_ASAP7_75t_L + PLACED ( 20358 9450 ) FS ;
    - nand_232 NAND2xp5_ASAP7_75t_L + PLACED ( 20358 9720 ) N ;
    - nand_233 NAND2xp5_ASAP7_75t_L + PLACED ( 20358 9990 ) FS ;
    - nand_234 NAND2xp5_ASAP7_75t_L + PLACED ( 20358 10260 ) N ;
    - nand_235 NAND2xp5_ASAP7_75t_L + PLACED ( 20358 10530 ) FS ;
    - nand_236 NAND2xp5_ASAP7_75t_L + PLACED ( 20358 10800 ) N ;
    - nand_237 NAND2xp5_ASAP7_75t_L + PLACED ( 20358 11070 ) FS ;
    - nand_238 NAND2xp5_ASAP7_75t_L + PLACED ( 20358 11340 ) N ;
    - nand_239 NAND2xp5_ASAP7_75t_L + PLACED ( 20358 11610 ) FS ;
    - nand_240 NAND2xp5_ASAP7_75t_L + PLACED ( 21708 7560 ) N ;
    - nand_241 NAND2xp5_ASAP7_75t_L + PLACED ( 21708 7830 ) FS ;
    - nand_242 NAND2xp5_ASAP7_75t_L + PLACED ( 21708 8100 ) N ;
    - nand_243 NAND2xp5_ASAP7_75t_L + PLACED ( 21708 8370 ) FS ;
    - nand_244 NAND2xp5_ASAP7_75t_L + PLACED ( 21708 8640 ) N ;
    - nand_245 NAND2xp5_ASAP7_75t_L + PLACED ( 21708 8910 ) FS ;
    - nand_246 NAND2xp5_ASAP7_75t_L + PLACED ( 21708 9180 ) N ;
    - nand_247 NAND2xp5_ASAP7_75t_L + PLACED ( 21708 9450 ) FS ;
    - nand_248 NAND2xp5_ASAP7_75t_L + PLACED ( 21708 9720 ) N ;
    - nand_249 NAND2xp5_ASAP7_75t_L + PLACED ( 21708 9990 ) FS ;
    - nand_250 NAND2xp5_ASAP7_75t_L + PLACED ( 21708 10260 ) N ;
    - nand_251 NAND2xp5_ASAP7_75t_L + PLACED ( 21708 10530 ) FS ;
    - nand_252 NAND2xp5_ASAP7_75t_L + PLACED ( 21708 10800 ) N ;
    - nand_253 NAND2xp5_ASAP7_75t_L + PLACED ( 21708 11070 ) FS ;
    - nand_254 NAND2xp5_ASAP7_75t_L + PLACED ( 21708 11340 ) N ;
    - nand_255 NAND2xp5_ASAP7_75t_L + PLACED ( 21708 11610 ) FS ;
    - nand_256 NAND2xp5_ASAP7_75t_L + PLACED ( 23058 7560 ) N ;
    - nand_257 NAND2xp5_ASAP7_75t_L + PLACED ( 23058 7830 ) FS ;
    - nand_258 NAND2xp5_ASAP7_75t_L + PLACED ( 23058 8100 ) N ;
    - nand_259 NAND2xp5_ASAP7_75t_L + PLACED ( 23058 8370 ) FS ;
    - nand_260 NAND2xp5_ASAP7_75t_L + PLACED ( 23058 8640 ) N ;
    - nand_261 NAND2xp5_ASAP7_75t_L + PLACED ( 23058 8910 ) FS ;
    - nand_262 NAND2xp5_ASAP7_75t_L + PLACED ( 23058 9180 ) N ;
    - nand_263 NAND2xp5_ASAP7_75t_L + PLACED ( 23058 9450 ) FS ;
    - nand_264 NAND2xp5_ASAP7_75t_L + PLACED ( 23058 9720 ) N ;
    - nand_265 NAND2xp5_ASAP7_75t_L + PLACED ( 23058 9990 ) FS ;
    - nand_266 NAND2xp5_ASAP7_75t_L + PLACED ( 23058 10260 ) N ;
    - nand_267 NAND2xp5_ASAP7_75t_L + PLACED ( 23058 10530 ) FS ;
    - nand_268 NAND2xp5_ASAP7_75t_L + PLACED ( 23058 10800 ) N ;
    - nand_269 NAND2xp5_ASAP7_75t_L + PLACED ( 23058 11070 ) FS ;
    - nand_270 NAND2xp5_ASAP7_75t_L + PLACED ( 23058 11340 ) N ;
    - nand_271 NAND2xp5_ASAP7_75t_L + PLACED ( 23058 11610 ) FS ;
    - nand_272 NAND2xp5_ASAP7_75t_L + PLACED ( 24408 7560 ) N ;
    - nand_273 NAND2xp5_ASAP7_75t_L + PLACED ( 24408 7830 ) FS ;
    - nand_274 NAND2xp5_ASAP7_75t_L + PLACED ( 24408 8100 ) N ;
    - nand_275 NAND2xp5_ASAP7_75t_L + PLACED ( 24408 8370 ) FS ;
    - nand_276 NAND2xp5_ASAP7_75t_L + PLACED ( 24408 8640 ) N ;
    - nand_277 NAND2xp5_ASAP7_75t_L + PLACED ( 24408 8910 ) FS ;
    - nand_278 NAND2xp5_ASAP7_75t_L + PLACED ( 24408 9180 ) N ;
    - nand_279 NAND2xp5_ASAP7_75t_L + PLACED ( 24408 9450 ) FS ;
    - nand_280 NAND2xp5_ASAP7_75t_L + PLACED ( 24408 9720 ) N ;
    - nand_281 NAND2xp5_ASAP7_75t_L + PLACED ( 24408 9990 ) FS ;
    - nand_282 NAND2xp5_ASAP7_75t_L + PLACED ( 24408 10260 ) N ;
    - nand_283 NAND2xp5_ASAP7_75t_L + PLACED ( 24408 10530 ) FS ;
    - nand_284 NAND2xp5_ASAP7_75t_L + PLACED ( 24408 10800 ) N ;
    - nand_285 NAND2xp5_ASAP7_75t_L + PLACED ( 24408 11070 ) FS ;
    - nand_286 NAND2xp5_ASAP7_75t_L + PLACED ( 24408 11340 ) N ;
    - nand_287 NAND2xp5_ASAP7_75t_L + PLACED ( 24408 11610 ) FS ;
    - nand_288 NAND2xp5_ASAP7_75t_L + PLACED ( 25758 7560 ) N ;
    - nand_289 NAND2xp5_ASAP7_75t_L + PLACED ( 25758 7830 ) FS ;
    - nand_290 NAND2xp5_ASAP7_75t_L + PLACED ( 25758 8100 ) N ;
    - nand_291 NAND2xp5_ASAP7_75t_L + PLACED ( 25758 8370 ) FS ;
    - nand_292 NAND2xp5_ASAP7_75t_L + PLACED ( 25758 8640 ) N ;
    - nand_293 NAND2xp5_ASAP7_75t_L + PLACED ( 25758 8910 ) FS ;
    - nand_294 NAND2xp5_ASAP7_75t_L + PLACED ( 25758 9180 ) N ;
    - nand_295 NAND2xp5_ASAP7_75t_L + PLACED ( 25758 9450 ) FS ;
    - nand_296 NAND2xp5_ASAP7_75t_L + PLACED ( 25758 9720 ) N ;
    - nand_297 NAND2xp5_ASAP7_75t_L + PLACED ( 25758 9990 ) FS ;
    - nand_298 NAND2xp5_ASAP7_75t_L + PLACED ( 25758 10260 ) N ;
    - nand_299 NAND2xp5_ASAP7_75t_L + PLACED ( 25758 10530 ) FS ;
    - nand_300 NAND2xp5_ASAP7_75t_L + PLACED ( 25758 10800 ) N ;
    - nand_301 NAND2xp5_ASAP7_75t_L + PLACED ( 25758 11070 ) FS ;
    - nand_302 NAND2xp5_ASAP7_75t_L + PLACED ( 25758 11340 ) N ;
    - nand_303 NAND2xp5_ASAP7_75t_L + PLACED ( 25758 11610 ) FS ;
    - nand_304 NAND2xp5_ASAP7_75t_L + PLACED ( 27108 7560 ) N ;
    - nand_305 NAND2xp5_ASAP7_75t_L + PLACED ( 27108 7830 ) FS ;
    - nand_306 NAND2xp5_ASAP7_75t_L + PLACED ( 27108 8100 ) N ;
    - nand_307 NAND2xp5_ASAP7_75t_L + PLACED ( 27108 8370 ) FS ;
    - nand_308 NAND2xp5_ASAP7_75t_L + PLACED ( 27108 8640 ) N ;
    - nand_309 NAND2xp5_ASAP7_75t_L + PLACED ( 27108 8910 ) FS ;
    - nand_310 NAND2xp5_ASAP7_75t_L + PLACED ( 27108 9180 ) N ;
    - nand_311 NAND2xp5_ASAP7_75t_L + PLACED ( 27108 9450 ) FS ;
    - nand_312 NAND2xp5_ASAP7_75t_L + PLACED ( 27108 9720 ) N ;
    - nand_313 NAND2xp5_ASAP7_75t_L + PLACED ( 27108 9990 ) FS ;
    - nand_314 NAND2xp5_ASAP7_75t_L + PLACED ( 27108 10260 ) N ;
    - nand_315 NAND2xp5_ASAP7_75t_L + PLACED ( 27108 10530 ) FS ;
    - nand_316 NAND2xp5_ASAP7_75t_L + PLACED ( 27108 10800 ) N ;
    - nand_317 NAND2xp5_ASAP7_75t_L + PLACED ( 27108 11070 ) FS ;
    - nand_318 NAND2xp5_ASAP7_75t_L + PLACED ( 27108 11340 ) N ;
    - nand_319 NAND2xp5_ASAP7_75t_L + PLACED ( 27108 11610 ) FS ;
    - nand_320 NAND2xp5_ASAP7_75t_L + PLACED ( 28458 7560 ) N ;
    - nand_321 NAND2xp5_ASAP7_75t_L + PLACED ( 28458 7830 ) FS ;
    - nand_322 NAND2xp5_ASAP7_75t_L + PLACED ( 28458 8100 ) N ;
    - nand_323 NAND2xp5_ASAP7_75t_L + PLACED ( 28458 8370 ) FS ;
    - nand_324 NAND2xp5_ASAP7_75t_L + PLACED ( 28458 8640 ) N ;
    - nand_325 NAND2xp5_ASAP7_75t_L + PLACED ( 28458 8910 ) FS ;
    - nand_326 NAND2xp5_ASAP7_75t_L + PLACED ( 28458 9180 ) N ;
    - nand_327 NAND2xp5_ASAP7_75t_L + PLACED ( 28458 9450 ) FS ;
    - nand_328 NAND2xp5_ASAP7_75t_L + PLACED ( 28458 9720 ) N ;
    - nand_329 NAND2xp5_ASAP7_75t_L + PLACED ( 28458 9990 ) FS ;
    - nand_330 NAND2xp5_ASAP7_75t_L + PLACED ( 28458 10260 ) N ;
    - nand_331 NAND2xp5_ASAP7_75t_L + PLACED ( 28458 10530 ) FS ;
    - nand_332 NAND2xp5_ASAP7_75t_L + PLACED ( 28458 10800 ) N ;
    - nand_333 NAND2xp5_ASAP7_75t_L + PLACED ( 28458 11070 ) FS ;
    - nand_334 NAND2xp5_ASAP7_75t_L + PLACED ( 28458 11340 ) N ;
    - nand_335 NAND2xp5_ASAP7_75t_L + PLACED ( 28458 11610 ) FS ;
    - nand_336 NAND2xp5_ASAP7_75t_L + PLACED ( 29808 7560 ) N ;
    - nand_337 NAND2xp5_ASAP7_75t_L + PLACED ( 29808 7830 ) FS ;
    - nand_338 NAND2xp5_ASAP7_75t_L + PLACED ( 29808 8100 ) N ;
    - nand_339 NAND2xp5_ASAP7_75t_L + PLACED ( 29808 8370 ) FS ;
    - nand_340 NAND2xp5_ASAP7_75t_L + PLACED ( 29808 8640 ) N ;
    - nand_341 NAND2xp5_ASAP7_75t_L + PLACED ( 29808 8910 ) FS ;
    - nand_342 NAND2xp5_ASAP7_75t_L + PLACED ( 29808 9180 ) N ;
    - nand_343 NAND2xp5_ASAP7_75t_L + PLACED ( 29808 9450 ) FS ;
    - nand_344 NAND2xp5_ASAP7_75t_L + PLACED ( 29808 9720 ) N ;
    - nand_345 NAND2xp5_ASAP7_75t_L + PLACED ( 29808 9990 ) FS ;
    - nand_346 NAND2xp5_ASAP7_75t_L + PLACED ( 29808 10260 ) N ;
    - nand_347 NAND2xp5_ASAP7_75t_L + PLACED ( 29808 10530 ) FS ;
    - nand_348 NAND2xp5_ASAP7_75t_L + PLACED ( 29808 10800 ) N ;
    - nand_349 NAND2xp5_ASAP7_75t_L + PLACED ( 29808 11070 ) FS ;
    - nand_350 NAND2xp5_ASAP7_75t_L + PLACED ( 29808 11340 ) N ;
    - nand_351 NAND2xp5_ASAP7_75t_L + PLACED ( 29808 11610 ) FS ;
    - nand_352 NAND2xp5_ASAP7_75t_L + PLACED ( 31158 7560 ) N ;
    - nand_353 NAND2xp5_ASAP7_75t_L + PLACED ( 31158 7830 ) FS ;
    - nand_354 NAND2xp5_ASAP7_75t_L + PLACED ( 31158 8100 ) N ;
    - nand_355 NAND2xp5_ASAP7_75t_L + PLACED ( 31158 8370 ) FS ;
    - nand_356 NAND2xp5_ASAP7_75t_L + PLACED ( 31158 8640 ) N ;
    - nand_357 NAND2xp5_ASAP7_75t_L + PLACED ( 31158 8910 ) FS ;
    - nand_358 NAND2xp5_ASAP7_75t_L + PLACED ( 31158 9180 ) N ;
    - nand_359 NAND2xp5_ASAP7_75t_L + PLACED ( 31158 9450 ) FS ;
    - nand_360 NAND2xp5_ASAP7_75t_L + PLACED ( 31158 9720 ) N ;
    - nand_361 NAND2xp5_ASAP7_75t_L + PLACED ( 31158 9990 ) FS ;
    - nand_362 NAND2xp5_ASAP7_75t_L + PLACED ( 31158 10260 ) N ;
    - nand_363 NAND2xp5_ASAP7_75t_L + PLACED ( 31158 10530 ) FS ;
    - nand_364 NAND2xp5_ASAP7_75t_L + PLACED ( 31158 10800 ) N ;
    - nand_365 NAND2xp5_ASAP7_75t_L + PLACED ( 31158 11070 ) FS ;
    - nand_366 NAND2xp5_ASAP7_75t_L + PLACED ( 31158 11340 ) N ;
    - nand_367 NAND2xp5_ASAP7_75t_L + PLACED ( 31158 11610 ) FS ;
    - nand_368 NAND2xp5_ASAP7_75t_L + PLACED ( 32508 7560 ) N ;
    - nand_369 NAND2xp5_ASAP7_75t_L + PLACED ( 32508 7830 ) FS ;
    - nand_370 NAND2xp5_ASAP7_75t_L + PLACED ( 32508 8100 ) N ;
    - nand_371 NAND2xp5_ASAP7_75t_L + PLACED ( 32508 8370 ) FS ;
    - nand_372 NAND2xp5_ASAP7_75t_L + PLACED ( 32508 8640 ) N ;
    - nand_373 NAND2xp5_ASAP7_75t_L + PLACED ( 32508 8910 ) FS ;
    - nand_374 NAND2xp5_ASAP7_75t_L + PLACED ( 32508 9180 ) N ;
    - nand_375 NAND2xp5_ASAP7_75t_L + PLACED ( 32508 9450 ) FS ;
    - nand_376 NAND2xp5_ASAP7_75t_L + PLACED ( 32508 9720 ) N ;
    - nand_377 NAND2xp5_ASAP7_75t_L + PLACED ( 32508 9990 ) FS ;
    - nand_378 NAND2xp5_ASAP7_75t_L + PLACED ( 32508 10260 ) N ;
    - nand_379 NAND2xp5_ASAP7_75t_L + PLACED ( 32508 10530 ) FS ;
    - nand_380 NAND2xp5_ASAP7_75t_L + PLACED ( 32508 10800 ) N ;
    - nand_381 NAND2xp5_ASAP7_75t_L + PLACED ( 32508 11070 ) FS ;
    - nand_382 NAND2xp5_ASAP7_75t_L + PLACED ( 32508 11340 ) N ;
    - nand_383 NAND2xp5_ASAP7_75t_L + PLACED ( 32508 11610 ) FS ;
    - nand_384 NAND2xp5_ASAP7_75t_L + PLACED ( 33858 7560 ) N ;
    - nand_385 NAND2xp5_ASAP7_75t_L + PLACED ( 33858 7830 ) FS ;
    - nand_386 NAND2xp5_ASAP7_75t_L + PLACED ( 33858 8100 ) N ;
    - nand_387 NAND2xp5_ASAP7_75t_L + PLACED ( 33858 8370 ) FS ;
    - nand_388 NAND2xp5_ASAP7_75t_L + PLACED ( 33858 8640 ) N ;
    - nand_389 NAND2xp5_ASAP7_75t_L + PLACED ( 33858 8910 ) FS ;
    - nand_390 NAND2xp5_ASAP7_75t_L + PLACED ( 33858 9180 ) N ;
    - nand_391 NAND2xp5_ASAP7_75t_L + PLACED ( 33858 9450 ) FS ;
    - nand_392 NAND2xp5_ASAP7_75t_L + PLACED ( 33858 9720 ) N ;
    - nand_393 NAND2xp5_ASAP7_75t_L + PLACED ( 33858 9990 ) FS ;
    - nand_394 NAND2xp5_ASAP7_75t_L + PLACED ( 33858 10260 ) N ;
    - nand_395 NAND2xp5_ASAP7_75t_L + PLACED ( 33858 10530 ) FS ;
    - nand_396 NAND2xp5_ASAP7_75t_L + PLACED ( 33858 10800 ) N ;
    - nand_397 NAND2xp5_ASAP7_75t_L + PLACED ( 33858 11070 ) FS ;
    - nand_398 NAND2xp5_ASAP7_75t_L + PLACED ( 33858 11340 ) N ;
    - nand_399 NAND2xp5_ASAP7_75t_L + PLACED ( 33858 11610 ) FS ;
    - nand_400 NAND2xp5_ASAP7_75t_L + PLACED ( 35208 7560 ) N ;
    - nand_401 NAND2xp5_ASAP7_75t_L + PLACED ( 35208 7830 ) FS ;
    - nand_402 NAND2xp5_ASAP7_75t_L + PLACED ( 35208 8100 ) N ;
    - nand_403 NAND2xp5_ASAP7_75t_L + PLACED ( 35208 8370 ) FS ;
    - nand_404 NAND2xp5_ASAP7_75t_L + PLACED ( 35208 8640 ) N ;
    - nand_405 NAND2xp5_ASAP7_75t_L + PLACED ( 35208 8910 ) FS ;
    - nand_406 NAND2xp5_ASAP7_75t_L + PLACED ( 35208 9180 ) N ;
    - nand_407 NAND2xp5_ASAP7_75t_L + PLACED ( 35208 9450 ) FS ;
    - nand_408 NAND2xp5_ASAP7_75t_L + PLACED ( 35208 9720 ) N ;
    - nand_409 NAND2xp5_ASAP7_75t_L + PLACED ( 35208 9990 ) FS ;
    - nand_410 NAND2xp5_ASAP7_75t_L + PLACED ( 35208 10260 ) N ;
    - nand_411 NAND2xp5_ASAP7_75t_L + PLACED ( 35208 10530 ) FS ;
    - nand_412 NAND2xp5_ASAP7_75t_L + PLACED ( 35208 10800 ) N ;
    - nand_413 NAND2xp5_ASAP7_75t_L + PLACED ( 35208 11070 ) FS ;
    - nand_414 NAND2xp5_ASAP7_75t_L + PLACED ( 35208 11340 ) N ;
    - nand_415 NAND2xp5_ASAP7_75t_L + PLACED ( 35208 11610 ) FS ;
    - nand_416 NAND2xp5_ASAP7_75t_L + PLACED ( 36558 7560 ) N ;
    - nand_417 NAND2xp5_ASAP7_75t_L + PLACED ( 36558 7830 ) FS ;
    - nand_418 NAND2xp5_ASAP7_75t_L + PLACED ( 36558 8100 ) N ;
    - nand_419 NAND2xp5_ASAP7_75t_L + PLACED ( 36558 8370 ) FS ;
    - nand_420 NAND2xp5_ASAP7_75t_L + PLACED ( 36558 8640 ) N ;
    - nand_421 NAND2xp5_ASAP7_75t_L + PLACED ( 36558 8910 ) FS ;
    - nand_422 NAND2xp5_ASAP7_75t_L + PLACED ( 36558 9180 ) N ;
    - nand_423 NAND2xp5_ASAP7_75t_L + PLACED ( 36558 9450 ) FS ;
    - nand_424 NAND2xp5_ASAP7_75t_L + PLACED ( 36558 9720 ) N ;
    - nand_425 NAND2xp5_ASAP7_75t_L + PLACED ( 36558 9990 ) FS ;
    - nand_426 NAND2xp5_ASAP7_75t_L + PLACED ( 36558 10260 ) N ;
    - nand_427 NAND2xp5_ASAP7_75t_L + PLACED ( 36558 10530 ) FS ;
    - nand_428 NAND2xp5_ASAP7_75t_L + PLACED ( 36558 10800 ) N ;
    - nand_429 NAND2xp5_ASAP7_75t_L + PLACED ( 36558 11070 ) FS ;
    - nand_430 NAND2xp5_ASAP7_75t_L + PLACED ( 36558 11340 ) N ;
    - nand_431 NAND2xp5_ASAP7_75t_L + PLACED ( 36558 11610 ) FS ;
    - nand_432 NAND2xp5_ASAP7_75t_L + PLACED ( 37908 7560 ) N ;
    - nand_433 NAND2xp5_ASAP7_75t_L + PLACED ( 37908 7830 ) FS ;
    - nand_434 NAND2xp5_ASAP7_75t_L + PLACED ( 37908 8100 ) N ;
    - nand_435 NAND2xp5_ASAP7_75t_L + PLACED ( 37908 8370 ) FS ;
    - nand_436 NAND2xp5_ASAP7_75t_L + PLACED ( 37908 8640 ) N ;
    - nand_437 NAND2xp5_ASAP7_75t_L + PLACED ( 37908 8910 ) FS ;
    - nand_438 NAND2xp5_ASAP7_75t_L + PLACED ( 37908 9180 ) N ;
    - nand_439 NAND2xp5_ASAP7_75t_L + PLACED ( 37908 9450 ) FS ;
    - nand_440 NAND2xp5_ASAP7_75t_L + PLACED ( 37908 9720 ) N ;
    - nand_441 NAND2xp5_ASAP7_75t_L + PLACED ( 37908 9990 ) FS ;
    - nand_442 NAND2xp5_ASAP7_75t_L + PLACED ( 37908 10260 ) N ;
    - nand_443 NAND2xp5_ASAP7_75t_L + PLACED ( 37908 10530 ) FS ;
    - nand_444 NAND2xp5_ASAP7_75t_L + PLACED ( 37908 10800 ) N ;
    - nand_445 NAND2xp5_ASAP7_75t_L + PLACED ( 37908 11070 ) FS ;
    - nand_446 NAND2xp5_ASAP7_75t_L + PLACED ( 37908 11340 ) N ;
    - nand_447 NAND2xp5_ASAP7_75t_L + PLACED ( 37908 11610 ) FS ;
    - nand_448 NAND2xp5_ASAP7_75t_L + PLACED ( 39258 7560 ) N ;
    - nand_449 NAND2xp5_ASAP7_75t_L + PLACED ( 39258 7830 ) FS ;
    - nand_450 NAND2xp5_ASAP7_75t_L + PLACED ( 39258 8100 ) N ;
    - nand_451 NAND2xp5_ASAP7_75t_L + PLACED ( 39258 8370 ) FS ;
    - nand_452 NAND2xp5_ASAP7_75t_L + PLACED ( 39258 8640 ) N ;
    - nand_453 NAND2xp5_ASAP7_75t_L + PLACED ( 39258 8910 ) FS ;
    - nand_454 NAND2xp5_ASAP7_75t_L + PLACED ( 39258 9180 ) N ;
    - nand_455 NAND2xp5_ASAP7_75t_L + PLACED ( 39258 9450 ) FS ;
    - nand_456 NAND2xp5_ASAP7_75t_L + PLACED ( 39258 9720 ) N ;
    - nand_457 NAND2xp5_ASAP7_75t_L + PLACED ( 39258 9990 ) FS ;
    - nand_458 NAND2xp5_ASAP7_75t_L + PLACED ( 39258 10260 ) N ;
    - nand_459 NAND2xp5_ASAP7_75t_L + PLACED ( 39258 10530 ) FS ;
    - nand_460 NAND2xp5_ASAP7_75t_L + PLACED ( 39258 10800 ) N ;
    - nand_461 NAND2xp5_ASAP7_75t_L + PLACED ( 39258 11070 ) FS ;
    - nand_462 NAND2xp5_ASAP7_75t_L + PLACED ( 39258 11340 ) N ;
    - nand_463 NAND2xp5_ASAP7_75t_L + PLACED ( 39258 11610 ) FS ;
    - nand_464 NAND2xp5_ASAP7_75t_L + PLACED ( 40608 7560 ) N ;
    - nand_465 NAND2xp5_ASAP7_75t_L + PLACED ( 40608 7830 ) FS ;
    - nand_466 NAND2xp5_ASAP7_75t_L + PLACED ( 40608 8100 ) N ;
    - nand_467 NAND2xp5_ASAP7_75t_L + PLACED ( 40608 8370 ) FS ;
    - nand_468 NAND2xp5_ASAP7_75t_L + PLACED ( 40608 8640 ) N ;
    - nand_469 NAND2xp5_ASAP7_75t_L + PLACED ( 40608 8910 ) FS ;
    - nand_470 NAND2xp5_ASAP7_75t_L + PLACED ( 40608 9180 ) N ;
    - nand_471 NAND2xp5_ASAP7_75t_L + PLACED ( 40608 9450 ) FS ;
    - nand_472 NAND2xp5_ASAP7_75t_L + PLACED ( 40608 9720 ) N ;
    - nand_473 NAND2xp5_ASAP7_75t_L + PLACED ( 40608 9990 ) FS ;
    - nand_474 NAND2xp5_ASAP7_75t_L + PLACED ( 40608 10260 ) N ;
    - nand_475 NAND2xp5_ASAP7_75t_L + PLACED ( 40608 10530 ) FS ;
    - nand_476 NAND2xp5_ASAP7_75t_L + PLACED ( 40608 10800 ) N ;
    - nand_477 NAND2xp5_ASAP7_75t_L + PLACED ( 40608 11070 ) FS ;
    - nand_478 NAND2xp5_ASAP7_75t_L + PLACED ( 40608 11340 ) N ;
    - nand_479 NAND2xp5_ASAP7_75t_L + PLACED ( 40608 11610 ) FS ;
    - scan_en_buffer BUFx4_ASAP7_75t_L + PLACED ( 29970 4590 ) FS ;
    - scan_enable_delay_0 HB4xp67_ASAP7_75t_L + PLACED ( 1998 4860 ) N ;
    - scan_enable_delay_1 HB4xp67_ASAP7_75t_L + PLACED ( 2376 4860 ) N ;
    - scan_enable_delay_2 HB4xp67_ASAP7_75t_L + PLACED ( 2754 4860 ) N ;
    - scan_enable_delay_3 HB4xp67_ASAP7_75t_L + PLACED ( 3186 4860 ) N ;
    - scan_enable_delay_4 HB4xp67_ASAP7_75t_L + PLACED ( 3564 4860 ) N ;
    - scan_enable_delay_5 HB4xp67_ASAP7_75t_L + PLACED ( 3996 4860 ) N ;
    - scan_enable_delay_6 HB4xp67_ASAP7_75t_L + PLACED ( 4374 4860 ) N ;
    - scan_enable_delay_7 HB4xp67_ASAP7_75t_L + PLACED ( 6048 4860 ) N ;
    - scan_enable_delay_8 HB4xp67_ASAP7_75t_L + PLACED ( 6426 4860 ) N ;
    - scan_enable_delay_9 HB4xp67_ASAP7_75t_L + PLACED ( 6804 4860 ) N ;
    - scan_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 29970 5130 ) FS ;
    - scan_flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 31968 5130 ) FS ;
    - scan_flop_2 SDFHx1_ASAP7_75t_L + PLACED ( 33966 5130 ) FS ;
    - scan_flop_3 SDFHx1_ASAP7_75t_L + PLACED ( 35964 5130 ) FS ;
    - clockgate_0 ICGx1_ASAP7_75t_L + PLACED ( 29970 5400 ) N ;
    - occ_select AND2x2_ASAP7_75t_L + PLACED ( 29970 5670 ) FS ;
    - test_mode_inverter INVx1_ASAP7_75t_L + PLACED ( 31968 5670 ) FS ;
    - occ_start NOR2xp33_ASAP7_75t_L + PLACED ( 33966 5670 ) FS ;
    - u_test_ctl.u_occ_core.u_start_sync.meta DFFHQNx1_ASAP7_75t_L + PLACED ( 29970 6210 ) FS ;
    - u_test_ctl.u_occ_core.u_mux.u_select_inv INVx1_ASAP7_75t_L + PLACED ( 35964 6210 ) FS ;
    - u_test_ctl.u_occ_core.u_mux.u_leg0 NAND2xp5_ASAP7_75t_L + PLACED ( 36990 6210 ) FS ;
    - u_test_ctl.u_occ_core.u_mux.u_leg1 NAND2xp5_ASAP7_75t_L + PLACED ( 37962 6210 ) FS ;
    - u_test_ctl.u_occ_core.u_mux.u_out NAND2xp5_ASAP7_75t_L + PLACED ( 38988 6210 ) FS ;
    - u_test_ctl.u_occ_link.u_mux.u_select_inv INVx1_ASAP7_75t_L + PLACED ( 41958 6210 ) FS ;
    - u_test_ctl.u_occ_link.u_mux.u_leg0 NAND2xp5_ASAP7_75t_L + PLACED ( 42984 6210 ) FS ;
    - u_test_ctl.u_occ_link.u_mux.u_leg1 NAND2xp5_ASAP7_75t_L + PLACED ( 43956 6210 ) FS ;
    - u_test_ctl.u_occ_link.u_mux.u_out NAND2xp5_ASAP7_75t_L + PLACED ( 44982 6210 ) FS ;
END COMPONENTS
PINS 5 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 5388 ) N ;
    - link_clk + NET link_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 3228 ) N ;
    - scan_clk + NET scan_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 7000 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 7500 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 8000 ) N ;
END PINS
NETS 29 ;
    - spare_g01_low ( spare_g01_tie L ) ( spare_g01_nand2_1 A ) ( spare_g01_nand2_1 B ) ( spare_g01_flop_core D ) ( spare_g01_flop_core SI ) ( spare_g01_flop_core SE ) ( spare_g01_flop_link D ) ( spare_g01_flop_link SI ) ( spare_g01_flop_link SE ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( spare_g01_flop_core CLK ) ( spare_g02_flop_core CLK ) ( reg_core_0 CLK ) ( reg_core_1 CLK ) ( reg_core_2 CLK ) ( reg_core_3 CLK ) + USE SIGNAL ;
    - link_clk ( PIN link_clk ) ( spare_g01_flop_link CLK ) ( spare_g02_flop_link CLK ) ( reg_link_0 CLK ) ( reg_link_1 CLK ) ( reg_link_2 CLK ) ( reg_link_3 CLK ) + USE SIGNAL ;
    - spare_g02_low ( spare_g02_tie L ) ( spare_g02_nand2_1 A ) ( spare_g02_nand2_1 B ) ( spare_g02_flop_core D ) ( spare_g02_flop_core SI ) ( spare_g02_flop_core SE ) ( spare_g02_flop_link D ) ( spare_g02_flop_link SI ) ( spare_g02_flop_link SE ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( scan_en_buffer A ) + USE SIGNAL ;
    - scan_en_tree ( scan_en_buffer Y ) ( scan_enable_delay_0 A ) ( occ_select A ) ( occ_start A ) + USE SIGNAL ;
    - scan_enable_delay_net_0 ( scan_enable_delay_0 Y ) ( scan_enable_delay_1 A ) + USE SIGNAL ;
    - scan_enable_delay_net_1 ( scan_enable_delay_1 Y ) ( scan_enable_delay_2 A ) + USE SIGNAL ;
    - scan_enable_delay_net_2 ( scan_enable_delay_2 Y ) ( scan_enable_delay_3 A ) + USE SIGNAL ;
    - scan_enable_delay_net_3 ( scan_enable_delay_3 Y ) ( scan_enable_delay_4 A ) + USE SIGNAL ;
    - scan_enable_delay_net_4 ( scan_enable_delay_4 Y ) ( scan_enable_delay_5 A ) + USE SIGNAL ;
    - scan_enable_delay_net_5 ( scan_enable_delay_5 Y ) ( scan_enable_delay_6 A ) + USE SIGNAL ;
    - scan_enable_delay_net_6 ( scan_enable_delay_6 Y ) ( scan_enable_delay_7 A ) + USE SIGNAL ;
    - scan_enable_delay_net_7 ( scan_enable_delay_7 Y ) ( scan_enable_delay_8 A ) + USE SIGNAL ;
    - scan_enable_delay_net_8 ( scan_enable_delay_8 Y ) ( scan_enable_delay_9 A ) + USE SIGNAL ;
    - scan_enable_delay_net_9 ( scan_enable_delay_9 Y ) ( scan_flop_0 SE ) ( scan_flop_1 SE ) ( scan_flop_2 SE ) ( scan_flop_3 SE ) ( clockgate_0 SE ) + USE SIGNAL ;
    - scan_clk ( PIN scan_clk ) ( scan_flop_0 CLK ) ( scan_flop_1 CLK ) ( scan_flop_2 CLK ) ( scan_flop_3 CLK ) ( clockgate_0 CLK ) ( u_test_ctl.u_occ_core.u_start_sync.meta CLK ) ( u_test_ctl.u_occ_core.u_mux.u_leg0 A ) ( u_test_ctl.u_occ_core.u_mux.u_leg1 A ) ( u_test_ctl.u_occ_link.u_mux.u_leg0 A ) ( u_test_ctl.u_occ_link.u_mux.u_leg1 A ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) ( occ_select B ) ( test_mode_inverter A ) + USE SIGNAL ;
    - occ_select_net ( occ_select Y ) ( u_test_ctl.u_occ_core.u_mux.u_select_inv A ) ( u_test_ctl.u_occ_core.u_mux.u_leg1 B ) ( u_test_ctl.u_occ_link.u_mux.u_select_inv A ) ( u_test_ctl.u_occ_link.u_mux.u_leg1 B ) + USE SIGNAL ;
    - test_mode_n ( test_mode_inverter Y ) ( occ_start B ) + USE SIGNAL ;
    - occ_start_net ( occ_start Y ) ( u_test_ctl.u_occ_core.u_start_sync.meta D ) + USE SIGNAL ;
    - core_select_n ( u_test_ctl.u_occ_core.u_mux.u_select_inv Y ) ( u_test_ctl.u_occ_core.u_mux.u_leg0 B ) + USE SIGNAL ;
    - core_leg0_n ( u_test_ctl.u_occ_core.u_mux.u_leg0 Y ) ( u_test_ctl.u_occ_core.u_mux.u_out A ) + USE SIGNAL ;
    - core_leg1_n ( u_test_ctl.u_occ_core.u_mux.u_leg1 Y ) ( u_test_ctl.u_occ_core.u_mux.u_out B ) + USE SIGNAL ;
    - core_clk_root ( u_test_ctl.u_occ_core.u_mux.u_out Y ) + USE SIGNAL ;
    - link_select_n ( u_test_ctl.u_occ_link.u_mux.u_select_inv Y ) ( u_test_ctl.u_occ_link.u_mux.u_leg0 B ) + USE SIGNAL ;
    - link_leg0_n ( u_test_ctl.u_occ_link.u_mux.u_leg0 Y ) ( u_test_ctl.u_occ_link.u_mux.u_out A ) + USE SIGNAL ;
    - link_leg1_n ( u_test_ctl.u_occ_link.u_mux.u_leg1 Y ) ( u_test_ctl.u_occ_link.u_mux.u_out B ) + USE SIGNAL ;
    - link_clk_root ( u_test_ctl.u_occ_link.u_mux.u_out Y ) + USE SIGNAL ;
END NETS
END DESIGN
