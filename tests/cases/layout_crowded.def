# Crowded placed layout: one SRAM lost, cells at 82% of the core, a third of them SLVT
VERSION 5.8 ;
DESIGN pipit_ssm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 22000 22000 ) ;
ROW ROW_0 unit_site 1000 1000 N DO 20 BY 1 STEP 1000 0 ;
ROW ROW_1 unit_site 1000 2000 N DO 20 BY 1 STEP 1000 0 ;
ROW ROW_2 unit_site 1000 3000 N DO 20 BY 1 STEP 1000 0 ;
ROW ROW_3 unit_site 1000 4000 N DO 20 BY 1 STEP 1000 0 ;
ROW ROW_4 unit_site 1000 5000 N DO 20 BY 1 STEP 1000 0 ;
ROW ROW_5 unit_site 1000 6000 N DO 20 BY 1 STEP 1000 0 ;
ROW ROW_6 unit_site 1000 7000 N DO 20 BY 1 STEP 1000 0 ;
ROW ROW_7 unit_site 1000 8000 N DO 20 BY 1 STEP 1000 0 ;
ROW ROW_8 unit_site 1000 9000 N DO 20 BY 1 STEP 1000 0 ;
ROW ROW_9 unit_site 1000 10000 N DO 20 BY 1 STEP 1000 0 ;
ROW ROW_10 unit_site 1000 11000 N DO 20 BY 1 STEP 1000 0 ;
ROW ROW_11 unit_site 1000 12000 N DO 20 BY 1 STEP 1000 0 ;
ROW ROW_12 unit_site 1000 13000 N DO 20 BY 1 STEP 1000 0 ;
ROW ROW_13 unit_site 1000 14000 N DO 20 BY 1 STEP 1000 0 ;
ROW ROW_14 unit_site 1000 15000 N DO 20 BY 1 STEP 1000 0 ;
ROW ROW_15 unit_site 1000 16000 N DO 20 BY 1 STEP 1000 0 ;
ROW ROW_16 unit_site 1000 17000 N DO 20 BY 1 STEP 1000 0 ;
ROW ROW_17 unit_site 1000 18000 N DO 20 BY 1 STEP 1000 0 ;
ROW ROW_18 unit_site 1000 19000 N DO 20 BY 1 STEP 1000 0 ;
ROW ROW_19 unit_site 1000 20000 N DO 20 BY 1 STEP 1000 0 ;
COMPONENTS 261 ;
    - u_sram0 fakeram_256x128 + PLACED ( 1000 1000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 2000 1000 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 3000 1000 ) N ;
    - TAP_2 TAPCELL_ASAP7_75t_R + PLACED ( 4000 1000 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_R + PLACED ( 5000 1000 ) N ;
    - TAP_4 TAPCELL_ASAP7_75t_R + PLACED ( 6000 1000 ) N ;
    - TAP_5 TAPCELL_ASAP7_75t_R + PLACED ( 7000 1000 ) N ;
    - TAP_6 TAPCELL_ASAP7_75t_R + PLACED ( 8000 1000 ) N ;
    - TAP_7 TAPCELL_ASAP7_75t_R + PLACED ( 9000 1000 ) N ;
    - TAP_8 TAPCELL_ASAP7_75t_R + PLACED ( 10000 1000 ) N ;
    - TAP_9 TAPCELL_ASAP7_75t_R + PLACED ( 11000 1000 ) N ;
    - inv_0 INVx1_ASAP7_75t_L + PLACED ( 12000 1000 ) N ;
    - inv_1 INVx1_ASAP7_75t_L + PLACED ( 13000 1000 ) N ;
    - inv_2 INVx1_ASAP7_75t_L + PLACED ( 14000 1000 ) N ;
    - inv_3 INVx1_ASAP7_75t_L + PLACED ( 15000 1000 ) N ;
    - inv_4 INVx1_ASAP7_75t_L + PLACED ( 16000 1000 ) N ;
    - inv_5 INVx1_ASAP7_75t_L + PLACED ( 17000 1000 ) N ;
    - inv_6 INVx1_ASAP7_75t_L + PLACED ( 18000 1000 ) N ;
    - inv_7 INVx1_ASAP7_75t_L + PLACED ( 19000 1000 ) N ;
    - inv_8 INVx1_ASAP7_75t_L + PLACED ( 20000 1000 ) N ;
    - inv_9 INVx1_ASAP7_75t_L + PLACED ( 1000 2000 ) N ;
    - inv_10 INVx1_ASAP7_75t_L + PLACED ( 2000 2000 ) N ;
    - inv_11 INVx1_ASAP7_75t_L + PLACED ( 3000 2000 ) N ;
    - inv_12 INVx1_ASAP7_75t_L + PLACED ( 4000 2000 ) N ;
    - inv_13 INVx1_ASAP7_75t_L + PLACED ( 5000 2000 ) N ;
    - inv_14 INVx1_ASAP7_75t_L + PLACED ( 6000 2000 ) N ;
    - inv_15 INVx1_ASAP7_75t_L + PLACED ( 7000 2000 ) N ;
    - inv_16 INVx1_ASAP7_75t_L + PLACED ( 8000 2000 ) N ;
    - inv_17 INVx1_ASAP7_75t_L + PLACED ( 9000 2000 ) N ;
    - inv_18 INVx1_ASAP7_75t_L + PLACED ( 10000 2000 ) N ;
    - inv_19 INVx1_ASAP7_75t_L + PLACED ( 11000 2000 ) N ;
    - inv_20 INVx1_ASAP7_75t_L + PLACED ( 12000 2000 ) N ;
    - inv_21 INVx1_ASAP7_75t_L + PLACED ( 13000 2000 ) N ;
    - inv_22 INVx1_ASAP7_75t_L + PLACED ( 14000 2000 ) N ;
    - inv_23 INVx1_ASAP7_75t_L + PLACED ( 15000 2000 ) N ;
    - inv_24 INVx1_ASAP7_75t_L + PLACED ( 16000 2000 ) N ;
    - inv_25 INVx1_ASAP7_75t_L + PLACED ( 17000 2000 ) N ;
    - inv_26 INVx1_ASAP7_75t_L + PLACED ( 18000 2000 ) N ;
    - inv_27 INVx1_ASAP7_75t_L + PLACED ( 19000 2000 ) N ;
    - inv_28 INVx1_ASAP7_75t_L + PLACED ( 20000 2000 ) N ;
    - inv_29 INVx1_ASAP7_75t_L + PLACED ( 1000 3000 ) N ;
    - inv_30 INVx1_ASAP7_75t_L + PLACED ( 2000 3000 ) N ;
    - inv_31 INVx1_ASAP7_75t_L + PLACED ( 3000 3000 ) N ;
    - inv_32 INVx1_ASAP7_75t_L + PLACED ( 4000 3000 ) N ;
    - inv_33 INVx1_ASAP7_75t_L + PLACED ( 5000 3000 ) N ;
    - inv_34 INVx1_ASAP7_75t_L + PLACED ( 6000 3000 ) N ;
    - inv_35 INVx1_ASAP7_75t_L + PLACED ( 7000 3000 ) N ;
    - inv_36 INVx1_ASAP7_75t_L + PLACED ( 8000 3000 ) N ;
    - inv_37 INVx1_ASAP7_75t_L + PLACED ( 9000 3000 ) N ;
    - inv_38 INVx1_ASAP7_75t_L + PLACED ( 10000 3000 ) N ;
    - inv_39 INVx1_ASAP7_75t_L + PLACED ( 11000 3000 ) N ;
    - inv_40 INVx1_ASAP7_75t_L + PLACED ( 12000 3000 ) N ;
    - inv_41 INVx1_ASAP7_75t_L + PLACED ( 13000 3000 ) N ;
    - inv_42 INVx1_ASAP7_75t_L + PLACED ( 14000 3000 ) N ;
    - inv_43 INVx1_ASAP7_75t_L + PLACED ( 15000 3000 ) N ;
    - inv_44 INVx1_ASAP7_75t_L + PLACED ( 16000 3000 ) N ;
    - inv_45 INVx1_ASAP7_75t_L + PLACED ( 17000 3000 ) N ;
    - inv_46 INVx1_ASAP7_75t_L + PLACED ( 18000 3000 ) N ;
    - inv_47 INVx1_ASAP7_75t_L + PLACED ( 19000 3000 ) N ;
    - inv_48 INVx1_ASAP7_75t_L + PLACED ( 20000 3000 ) N ;
    - inv_49 INVx1_ASAP7_75t_L + PLACED ( 1000 4000 ) N ;
    - inv_50 INVx1_ASAP7_75t_L + PLACED ( 2000 4000 ) N ;
    - inv_51 INVx1_ASAP7_75t_L + PLACED ( 3000 4000 ) N ;
    - inv_52 INVx1_ASAP7_75t_L + PLACED ( 4000 4000 ) N ;
    - inv_53 INVx1_ASAP7_75t_L + PLACED ( 5000 4000 ) N ;
    - inv_54 INVx1_ASAP7_75t_L + PLACED ( 6000 4000 ) N ;
    - inv_55 INVx1_ASAP7_75t_L + PLACED ( 7000 4000 ) N ;
    - inv_56 INVx1_ASAP7_75t_L + PLACED ( 8000 4000 ) N ;
    - inv_57 INVx1_ASAP7_75t_L + PLACED ( 9000 4000 ) N ;
    - inv_58 INVx1_ASAP7_75t_L + PLACED ( 10000 4000 ) N ;
    - inv_59 INVx1_ASAP7_75t_L + PLACED ( 11000 4000 ) N ;
    - inv_60 INVx1_ASAP7_75t_L + PLACED ( 12000 4000 ) N ;
    - inv_61 INVx1_ASAP7_75t_L + PLACED ( 13000 4000 ) N ;
    - inv_62 INVx1_ASAP7_75t_L + PLACED ( 14000 4000 ) N ;
    - inv_63 INVx1_ASAP7_75t_L + PLACED ( 15000 4000 ) N ;
    - inv_64 INVx1_ASAP7_75t_L + PLACED ( 16000 4000 ) N ;
    - inv_65 INVx1_ASAP7_75t_L + PLACED ( 17000 4000 ) N ;
    - inv_66 INVx1_ASAP7_75t_L + PLACED ( 18000 4000 ) N ;
    - inv_67 INVx1_ASAP7_75t_L + PLACED ( 19000 4000 ) N ;
    - inv_68 INVx1_ASAP7_75t_L + PLACED ( 20000 4000 ) N ;
    - inv_69 INVx1_ASAP7_75t_L + PLACED ( 1000 5000 ) N ;
    - inv_70 INVx1_ASAP7_75t_L + PLACED ( 2000 5000 ) N ;
    - inv_71 INVx1_ASAP7_75t_L + PLACED ( 3000 5000 ) N ;
    - inv_72 INVx1_ASAP7_75t_L + PLACED ( 4000 5000 ) N ;
    - inv_73 INVx1_ASAP7_75t_L + PLACED ( 5000 5000 ) N ;
    - inv_74 INVx1_ASAP7_75t_L + PLACED ( 6000 5000 ) N ;
    - inv_75 INVx1_ASAP7_75t_L + PLACED ( 7000 5000 ) N ;
    - inv_76 INVx1_ASAP7_75t_L + PLACED ( 8000 5000 ) N ;
    - inv_77 INVx1_ASAP7_75t_L + PLACED ( 9000 5000 ) N ;
    - inv_78 INVx1_ASAP7_75t_L + PLACED ( 10000 5000 ) N ;
    - inv_79 INVx1_ASAP7_75t_L + PLACED ( 11000 5000 ) N ;
    - inv_80 INVx1_ASAP7_75t_L + PLACED ( 12000 5000 ) N ;
    - inv_81 INVx1_ASAP7_75t_L + PLACED ( 13000 5000 ) N ;
    - inv_82 INVx1_ASAP7_75t_L + PLACED ( 14000 5000 ) N ;
    - inv_83 INVx1_ASAP7_75t_L + PLACED ( 15000 5000 ) N ;
    - inv_84 INVx1_ASAP7_75t_L + PLACED ( 16000 5000 ) N ;
    - inv_85 INVx1_ASAP7_75t_L + PLACED ( 17000 5000 ) N ;
    - inv_86 INVx1_ASAP7_75t_L + PLACED ( 18000 5000 ) N ;
    - inv_87 INVx1_ASAP7_75t_L + PLACED ( 19000 5000 ) N ;
    - inv_88 INVx1_ASAP7_75t_L + PLACED ( 20000 5000 ) N ;
    - inv_89 INVx1_ASAP7_75t_L + PLACED ( 1000 6000 ) N ;
    - inv_90 INVx1_ASAP7_75t_L + PLACED ( 2000 6000 ) N ;
    - inv_91 INVx1_ASAP7_75t_L + PLACED ( 3000 6000 ) N ;
    - inv_92 INVx1_ASAP7_75t_L + PLACED ( 4000 6000 ) N ;
    - inv_93 INVx1_ASAP7_75t_L + PLACED ( 5000 6000 ) N ;
    - inv_94 INVx1_ASAP7_75t_L + PLACED ( 6000 6000 ) N ;
    - inv_95 INVx1_ASAP7_75t_L + PLACED ( 7000 6000 ) N ;
    - inv_96 INVx1_ASAP7_75t_L + PLACED ( 8000 6000 ) N ;
    - inv_97 INVx1_ASAP7_75t_L + PLACED ( 9000 6000 ) N ;
    - inv_98 INVx1_ASAP7_75t_L + PLACED ( 10000 6000 ) N ;
    - inv_99 INVx1_ASAP7_75t_L + PLACED ( 11000 6000 ) N ;
    - inv_100 INVx1_ASAP7_75t_L + PLACED ( 12000 6000 ) N ;
    - inv_101 INVx1_ASAP7_75t_L + PLACED ( 13000 6000 ) N ;
    - inv_102 INVx1_ASAP7_75t_L + PLACED ( 14000 6000 ) N ;
    - inv_103 INVx1_ASAP7_75t_L + PLACED ( 15000 6000 ) N ;
    - inv_104 INVx1_ASAP7_75t_L + PLACED ( 16000 6000 ) N ;
    - inv_105 INVx1_ASAP7_75t_L + PLACED ( 17000 6000 ) N ;
    - inv_106 INVx1_ASAP7_75t_L + PLACED ( 18000 6000 ) N ;
    - inv_107 INVx1_ASAP7_75t_L + PLACED ( 19000 6000 ) N ;
    - inv_108 INVx1_ASAP7_75t_L + PLACED ( 20000 6000 ) N ;
    - inv_109 INVx1_ASAP7_75t_L + PLACED ( 1000 7000 ) N ;
    - inv_110 INVx1_ASAP7_75t_L + PLACED ( 2000 7000 ) N ;
    - inv_111 INVx1_ASAP7_75t_L + PLACED ( 3000 7000 ) N ;
    - inv_112 INVx1_ASAP7_75t_L + PLACED ( 4000 7000 ) N ;
    - inv_113 INVx1_ASAP7_75t_L + PLACED ( 5000 7000 ) N ;
    - inv_114 INVx1_ASAP7_75t_L + PLACED ( 6000 7000 ) N ;
    - inv_115 INVx1_ASAP7_75t_L + PLACED ( 7000 7000 ) N ;
    - inv_116 INVx1_ASAP7_75t_L + PLACED ( 8000 7000 ) N ;
    - inv_117 INVx1_ASAP7_75t_L + PLACED ( 9000 7000 ) N ;
    - inv_118 INVx1_ASAP7_75t_L + PLACED ( 10000 7000 ) N ;
    - inv_119 INVx1_ASAP7_75t_L + PLACED ( 11000 7000 ) N ;
    - inv_120 INVx1_ASAP7_75t_L + PLACED ( 12000 7000 ) N ;
    - inv_121 INVx1_ASAP7_75t_L + PLACED ( 13000 7000 ) N ;
    - inv_122 INVx1_ASAP7_75t_L + PLACED ( 14000 7000 ) N ;
    - inv_123 INVx1_ASAP7_75t_L + PLACED ( 15000 7000 ) N ;
    - inv_124 INVx1_ASAP7_75t_L + PLACED ( 16000 7000 ) N ;
    - inv_125 INVx1_ASAP7_75t_L + PLACED ( 17000 7000 ) N ;
    - inv_126 INVx1_ASAP7_75t_L + PLACED ( 18000 7000 ) N ;
    - inv_127 INVx1_ASAP7_75t_L + PLACED ( 19000 7000 ) N ;
    - inv_128 INVx1_ASAP7_75t_L + PLACED ( 20000 7000 ) N ;
    - inv_129 INVx1_ASAP7_75t_L + PLACED ( 1000 8000 ) N ;
    - inv_130 INVx1_ASAP7_75t_L + PLACED ( 2000 8000 ) N ;
    - inv_131 INVx1_ASAP7_75t_L + PLACED ( 3000 8000 ) N ;
    - inv_132 INVx1_ASAP7_75t_L + PLACED ( 4000 8000 ) N ;
    - inv_133 INVx1_ASAP7_75t_L + PLACED ( 5000 8000 ) N ;
    - inv_134 INVx1_ASAP7_75t_L + PLACED ( 6000 8000 ) N ;
    - inv_135 INVx1_ASAP7_75t_L + PLACED ( 7000 8000 ) N ;
    - inv_136 INVx1_ASAP7_75t_L + PLACED ( 8000 8000 ) N ;
    - inv_137 INVx1_ASAP7_75t_L + PLACED ( 9000 8000 ) N ;
    - inv_138 INVx1_ASAP7_75t_L + PLACED ( 10000 8000 ) N ;
    - inv_139 INVx1_ASAP7_75t_L + PLACED ( 11000 8000 ) N ;
    - inv_140 INVx1_ASAP7_75t_L + PLACED ( 12000 8000 ) N ;
    - inv_141 INVx1_ASAP7_75t_L + PLACED ( 13000 8000 ) N ;
    - inv_142 INVx1_ASAP7_75t_L + PLACED ( 14000 8000 ) N ;
    - inv_143 INVx1_ASAP7_75t_L + PLACED ( 15000 8000 ) N ;
    - inv_144 INVx1_ASAP7_75t_L + PLACED ( 16000 8000 ) N ;
    - inv_145 INVx1_ASAP7_75t_L + PLACED ( 17000 8000 ) N ;
    - inv_146 INVx1_ASAP7_75t_L + PLACED ( 18000 8000 ) N ;
    - inv_147 INVx1_ASAP7_75t_L + PLACED ( 19000 8000 ) N ;
    - inv_148 INVx1_ASAP7_75t_L + PLACED ( 20000 8000 ) N ;
    - inv_149 INVx1_ASAP7_75t_L + PLACED ( 1000 9000 ) N ;
    - nand_0 NAND2x1_ASAP7_75t_SL + PLACED ( 2000 9000 ) N ;
    - nand_1 NAND2x1_ASAP7_75t_SL + PLACED ( 3000 9000 ) N ;
    - nand_2 NAND2x1_ASAP7_75t_SL + PLACED ( 4000 9000 ) N ;
    - nand_3 NAND2x1_ASAP7_75t_SL + PLACED ( 5000 9000 ) N ;
    - nand_4 NAND2x1_ASAP7_75t_SL + PLACED ( 6000 9000 ) N ;
    - nand_5 NAND2x1_ASAP7_75t_SL + PLACED ( 7000 9000 ) N ;
    - nand_6 NAND2x1_ASAP7_75t_SL + PLACED ( 8000 9000 ) N ;
    - nand_7 NAND2x1_ASAP7_75t_SL + PLACED ( 9000 9000 ) N ;
    - nand_8 NAND2x1_ASAP7_75t_SL + PLACED ( 10000 9000 ) N ;
    - nand_9 NAND2x1_ASAP7_75t_SL + PLACED ( 11000 9000 ) N ;
    - nand_10 NAND2x1_ASAP7_75t_SL + PLACED ( 12000 9000 ) N ;
    - nand_11 NAND2x1_ASAP7_75t_SL + PLACED ( 13000 9000 ) N ;
    - nand_12 NAND2x1_ASAP7_75t_SL + PLACED ( 14000 9000 ) N ;
    - nand_13 NAND2x1_ASAP7_75t_SL + PLACED ( 15000 9000 ) N ;
    - nand_14 NAND2x1_ASAP7_75t_SL + PLACED ( 16000 9000 ) N ;
    - nand_15 NAND2x1_ASAP7_75t_SL + PLACED ( 17000 9000 ) N ;
    - nand_16 NAND2x1_ASAP7_75t_SL + PLACED ( 18000 9000 ) N ;
    - nand_17 NAND2x1_ASAP7_75t_SL + PLACED ( 19000 9000 ) N ;
    - nand_18 NAND2x1_ASAP7_75t_SL + PLACED ( 20000 9000 ) N ;
    - nand_19 NAND2x1_ASAP7_75t_SL + PLACED ( 1000 10000 ) N ;
    - nand_20 NAND2x1_ASAP7_75t_SL + PLACED ( 2000 10000 ) N ;
    - nand_21 NAND2x1_ASAP7_75t_SL + PLACED ( 3000 10000 ) N ;
    - nand_22 NAND2x1_ASAP7_75t_SL + PLACED ( 4000 10000 ) N ;
    - nand_23 NAND2x1_ASAP7_75t_SL + PLACED ( 5000 10000 ) N ;
    - nand_24 NAND2x1_ASAP7_75t_SL + PLACED ( 6000 10000 ) N ;
    - nand_25 NAND2x1_ASAP7_75t_SL + PLACED ( 7000 10000 ) N ;
    - nand_26 NAND2x1_ASAP7_75t_SL + PLACED ( 8000 10000 ) N ;
    - nand_27 NAND2x1_ASAP7_75t_SL + PLACED ( 9000 10000 ) N ;
    - nand_28 NAND2x1_ASAP7_75t_SL + PLACED ( 10000 10000 ) N ;
    - nand_29 NAND2x1_ASAP7_75t_SL + PLACED ( 11000 10000 ) N ;
    - nand_30 NAND2x1_ASAP7_75t_SL + PLACED ( 12000 10000 ) N ;
    - nand_31 NAND2x1_ASAP7_75t_SL + PLACED ( 13000 10000 ) N ;
    - nand_32 NAND2x1_ASAP7_75t_SL + PLACED ( 14000 10000 ) N ;
    - nand_33 NAND2x1_ASAP7_75t_SL + PLACED ( 15000 10000 ) N ;
    - nand_34 NAND2x1_ASAP7_75t_SL + PLACED ( 16000 10000 ) N ;
    - nand_35 NAND2x1_ASAP7_75t_SL + PLACED ( 17000 10000 ) N ;
    - nand_36 NAND2x1_ASAP7_75t_SL + PLACED ( 18000 10000 ) N ;
    - nand_37 NAND2x1_ASAP7_75t_SL + PLACED ( 19000 10000 ) N ;
    - nand_38 NAND2x1_ASAP7_75t_SL + PLACED ( 20000 10000 ) N ;
    - nand_39 NAND2x1_ASAP7_75t_SL + PLACED ( 1000 11000 ) N ;
    - nand_40 NAND2x1_ASAP7_75t_SL + PLACED ( 2000 11000 ) N ;
    - nand_41 NAND2x1_ASAP7_75t_SL + PLACED ( 3000 11000 ) N ;
    - nand_42 NAND2x1_ASAP7_75t_SL + PLACED ( 4000 11000 ) N ;
    - nand_43 NAND2x1_ASAP7_75t_SL + PLACED ( 5000 11000 ) N ;
    - nand_44 NAND2x1_ASAP7_75t_SL + PLACED ( 6000 11000 ) N ;
    - nand_45 NAND2x1_ASAP7_75t_SL + PLACED ( 7000 11000 ) N ;
    - nand_46 NAND2x1_ASAP7_75t_SL + PLACED ( 8000 11000 ) N ;
    - nand_47 NAND2x1_ASAP7_75t_SL + PLACED ( 9000 11000 ) N ;
    - nand_48 NAND2x1_ASAP7_75t_SL + PLACED ( 10000 11000 ) N ;
    - nand_49 NAND2x1_ASAP7_75t_SL + PLACED ( 11000 11000 ) N ;
    - nand_50 NAND2x1_ASAP7_75t_SL + PLACED ( 12000 11000 ) N ;
    - nand_51 NAND2x1_ASAP7_75t_SL + PLACED ( 13000 11000 ) N ;
    - nand_52 NAND2x1_ASAP7_75t_SL + PLACED ( 14000 11000 ) N ;
    - nand_53 NAND2x1_ASAP7_75t_SL + PLACED ( 15000 11000 ) N ;
    - nand_54 NAND2x1_ASAP7_75t_SL + PLACED ( 16000 11000 ) N ;
    - nand_55 NAND2x1_ASAP7_75t_SL + PLACED ( 17000 11000 ) N ;
    - nand_56 NAND2x1_ASAP7_75t_SL + PLACED ( 18000 11000 ) N ;
    - nand_57 NAND2x1_ASAP7_75t_SL + PLACED ( 19000 11000 ) N ;
    - nand_58 NAND2x1_ASAP7_75t_SL + PLACED ( 20000 11000 ) N ;
    - nand_59 NAND2x1_ASAP7_75t_SL + PLACED ( 1000 12000 ) N ;
    - nand_60 NAND2x1_ASAP7_75t_SL + PLACED ( 2000 12000 ) N ;
    - nand_61 NAND2x1_ASAP7_75t_SL + PLACED ( 3000 12000 ) N ;
    - nand_62 NAND2x1_ASAP7_75t_SL + PLACED ( 4000 12000 ) N ;
    - nand_63 NAND2x1_ASAP7_75t_SL + PLACED ( 5000 12000 ) N ;
    - nand_64 NAND2x1_ASAP7_75t_SL + PLACED ( 6000 12000 ) N ;
    - nand_65 NAND2x1_ASAP7_75t_SL + PLACED ( 7000 12000 ) N ;
    - nand_66 NAND2x1_ASAP7_75t_SL + PLACED ( 8000 12000 ) N ;
    - nand_67 NAND2x1_ASAP7_75t_SL + PLACED ( 9000 12000 ) N ;
    - nand_68 NAND2x1_ASAP7_75t_SL + PLACED ( 10000 12000 ) N ;
    - nand_69 NAND2x1_ASAP7_75t_SL + PLACED ( 11000 12000 ) N ;
    - nand_70 NAND2x1_ASAP7_75t_SL + PLACED ( 12000 12000 ) N ;
    - nand_71 NAND2x1_ASAP7_75t_SL + PLACED ( 13000 12000 ) N ;
    - nand_72 NAND2x1_ASAP7_75t_SL + PLACED ( 14000 12000 ) N ;
    - nand_73 NAND2x1_ASAP7_75t_SL + PLACED ( 15000 12000 ) N ;
    - nand_74 NAND2x1_ASAP7_75t_SL + PLACED ( 16000 12000 ) N ;
    - nand_75 NAND2x1_ASAP7_75t_SL + PLACED ( 17000 12000 ) N ;
    - nand_76 NAND2x1_ASAP7_75t_SL + PLACED ( 18000 12000 ) N ;
    - nand_77 NAND2x1_ASAP7_75t_SL + PLACED ( 19000 12000 ) N ;
    - nand_78 NAND2x1_ASAP7_75t_SL + PLACED ( 20000 12000 ) N ;
    - nand_79 NAND2x1_ASAP7_75t_SL + PLACED ( 1000 13000 ) N ;
    - flop_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 2000 13000 ) N ;
    - flop_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 3000 13000 ) N ;
    - flop_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 4000 13000 ) N ;
    - flop_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 5000 13000 ) N ;
    - flop_4 DFFHQNx1_ASAP7_75t_L + PLACED ( 6000 13000 ) N ;
    - flop_5 DFFHQNx1_ASAP7_75t_L + PLACED ( 7000 13000 ) N ;
    - flop_6 DFFHQNx1_ASAP7_75t_L + PLACED ( 8000 13000 ) N ;
    - flop_7 DFFHQNx1_ASAP7_75t_L + PLACED ( 9000 13000 ) N ;
    - flop_8 DFFHQNx1_ASAP7_75t_L + PLACED ( 10000 13000 ) N ;
    - flop_9 DFFHQNx1_ASAP7_75t_L + PLACED ( 11000 13000 ) N ;
    - flop_10 DFFHQNx1_ASAP7_75t_L + PLACED ( 12000 13000 ) N ;
    - flop_11 DFFHQNx1_ASAP7_75t_L + PLACED ( 13000 13000 ) N ;
    - flop_12 DFFHQNx1_ASAP7_75t_L + PLACED ( 14000 13000 ) N ;
    - flop_13 DFFHQNx1_ASAP7_75t_L + PLACED ( 15000 13000 ) N ;
    - flop_14 DFFHQNx1_ASAP7_75t_L + PLACED ( 16000 13000 ) N ;
    - flop_15 DFFHQNx1_ASAP7_75t_L + PLACED ( 17000 13000 ) N ;
    - flop_16 DFFHQNx1_ASAP7_75t_L + PLACED ( 18000 13000 ) N ;
    - flop_17 DFFHQNx1_ASAP7_75t_L + PLACED ( 19000 13000 ) N ;
    - flop_18 DFFHQNx1_ASAP7_75t_L + PLACED ( 20000 13000 ) N ;
    - flop_19 DFFHQNx1_ASAP7_75t_L + PLACED ( 1000 14000 ) N ;
END COMPONENTS
END DESIGN
