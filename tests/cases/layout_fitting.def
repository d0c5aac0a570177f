# Small placed layout: two SRAMs, cells at 55% of the core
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
COMPONENTS 132 ;
    - u_sram0 fakeram_256x128 + PLACED ( 1000 1000 ) N ;
    - u_sram1 fakeram_256x128 + PLACED ( 2000 1000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 3000 1000 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 4000 1000 ) N ;
    - TAP_2 TAPCELL_ASAP7_75t_R + PLACED ( 5000 1000 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_R + PLACED ( 6000 1000 ) N ;
    - TAP_4 TAPCELL_ASAP7_75t_R + PLACED ( 7000 1000 ) N ;
    - TAP_5 TAPCELL_ASAP7_75t_R + PLACED ( 8000 1000 ) N ;
    - TAP_6 TAPCELL_ASAP7_75t_R + PLACED ( 9000 1000 ) N ;
    - TAP_7 TAPCELL_ASAP7_75t_R + PLACED ( 10000 1000 ) N ;
    - TAP_8 TAPCELL_ASAP7_75t_R + PLACED ( 11000 1000 ) N ;
    - TAP_9 TAPCELL_ASAP7_75t_R + PLACED ( 12000 1000 ) N ;
    - inv_0 INVx1_ASAP7_75t_L + PLACED ( 13000 1000 ) N ;
    - inv_1 INVx1_ASAP7_75t_L + PLACED ( 14000 1000 ) N ;
    - inv_2 INVx1_ASAP7_75t_L + PLACED ( 15000 1000 ) N ;
    - inv_3 INVx1_ASAP7_75t_L + PLACED ( 16000 1000 ) N ;
    - inv_4 INVx1_ASAP7_75t_L + PLACED ( 17000 1000 ) N ;
    - inv_5 INVx1_ASAP7_75t_L + PLACED ( 18000 1000 ) N ;
    - inv_6 INVx1_ASAP7_75t_L + PLACED ( 19000 1000 ) N ;
    - inv_7 INVx1_ASAP7_75t_L + PLACED ( 20000 1000 ) N ;
    - inv_8 INVx1_ASAP7_75t_L + PLACED ( 1000 2000 ) N ;
    - inv_9 INVx1_ASAP7_75t_L + PLACED ( 2000 2000 ) N ;
    - inv_10 INVx1_ASAP7_75t_L + PLACED ( 3000 2000 ) N ;
    - inv_11 INVx1_ASAP7_75t_L + PLACED ( 4000 2000 ) N ;
    - inv_12 INVx1_ASAP7_75t_L + PLACED ( 5000 2000 ) N ;
    - inv_13 INVx1_ASAP7_75t_L + PLACED ( 6000 2000 ) N ;
    - inv_14 INVx1_ASAP7_75t_L + PLACED ( 7000 2000 ) N ;
    - inv_15 INVx1_ASAP7_75t_L + PLACED ( 8000 2000 ) N ;
    - inv_16 INVx1_ASAP7_75t_L + PLACED ( 9000 2000 ) N ;
    - inv_17 INVx1_ASAP7_75t_L + PLACED ( 10000 2000 ) N ;
    - inv_18 INVx1_ASAP7_75t_L + PLACED ( 11000 2000 ) N ;
    - inv_19 INVx1_ASAP7_75t_L + PLACED ( 12000 2000 ) N ;
    - inv_20 INVx1_ASAP7_75t_L + PLACED ( 13000 2000 ) N ;
    - inv_21 INVx1_ASAP7_75t_L + PLACED ( 14000 2000 ) N ;
    - inv_22 INVx1_ASAP7_75t_L + PLACED ( 15000 2000 ) N ;
    - inv_23 INVx1_ASAP7_75t_L + PLACED ( 16000 2000 ) N ;
    - inv_24 INVx1_ASAP7_75t_L + PLACED ( 17000 2000 ) N ;
    - inv_25 INVx1_ASAP7_75t_L + PLACED ( 18000 2000 ) N ;
    - inv_26 INVx1_ASAP7_75t_L + PLACED ( 19000 2000 ) N ;
    - inv_27 INVx1_ASAP7_75t_L + PLACED ( 20000 2000 ) N ;
    - inv_28 INVx1_ASAP7_75t_L + PLACED ( 1000 3000 ) N ;
    - inv_29 INVx1_ASAP7_75t_L + PLACED ( 2000 3000 ) N ;
    - inv_30 INVx1_ASAP7_75t_L + PLACED ( 3000 3000 ) N ;
    - inv_31 INVx1_ASAP7_75t_L + PLACED ( 4000 3000 ) N ;
    - inv_32 INVx1_ASAP7_75t_L + PLACED ( 5000 3000 ) N ;
    - inv_33 INVx1_ASAP7_75t_L + PLACED ( 6000 3000 ) N ;
    - inv_34 INVx1_ASAP7_75t_L + PLACED ( 7000 3000 ) N ;
    - inv_35 INVx1_ASAP7_75t_L + PLACED ( 8000 3000 ) N ;
    - inv_36 INVx1_ASAP7_75t_L + PLACED ( 9000 3000 ) N ;
    - inv_37 INVx1_ASAP7_75t_L + PLACED ( 10000 3000 ) N ;
    - inv_38 INVx1_ASAP7_75t_L + PLACED ( 11000 3000 ) N ;
    - inv_39 INVx1_ASAP7_75t_L + PLACED ( 12000 3000 ) N ;
    - inv_40 INVx1_ASAP7_75t_L + PLACED ( 13000 3000 ) N ;
    - inv_41 INVx1_ASAP7_75t_L + PLACED ( 14000 3000 ) N ;
    - inv_42 INVx1_ASAP7_75t_L + PLACED ( 15000 3000 ) N ;
    - inv_43 INVx1_ASAP7_75t_L + PLACED ( 16000 3000 ) N ;
    - inv_44 INVx1_ASAP7_75t_L + PLACED ( 17000 3000 ) N ;
    - inv_45 INVx1_ASAP7_75t_L + PLACED ( 18000 3000 ) N ;
    - inv_46 INVx1_ASAP7_75t_L + PLACED ( 19000 3000 ) N ;
    - inv_47 INVx1_ASAP7_75t_L + PLACED ( 20000 3000 ) N ;
    - inv_48 INVx1_ASAP7_75t_L + PLACED ( 1000 4000 ) N ;
    - inv_49 INVx1_ASAP7_75t_L + PLACED ( 2000 4000 ) N ;
    - inv_50 INVx1_ASAP7_75t_L + PLACED ( 3000 4000 ) N ;
    - inv_51 INVx1_ASAP7_75t_L + PLACED ( 4000 4000 ) N ;
    - inv_52 INVx1_ASAP7_75t_L + PLACED ( 5000 4000 ) N ;
    - inv_53 INVx1_ASAP7_75t_L + PLACED ( 6000 4000 ) N ;
    - inv_54 INVx1_ASAP7_75t_L + PLACED ( 7000 4000 ) N ;
    - inv_55 INVx1_ASAP7_75t_L + PLACED ( 8000 4000 ) N ;
    - inv_56 INVx1_ASAP7_75t_L + PLACED ( 9000 4000 ) N ;
    - inv_57 INVx1_ASAP7_75t_L + PLACED ( 10000 4000 ) N ;
    - inv_58 INVx1_ASAP7_75t_L + PLACED ( 11000 4000 ) N ;
    - inv_59 INVx1_ASAP7_75t_L + PLACED ( 12000 4000 ) N ;
    - nand_0 NAND2x1_ASAP7_75t_SL + PLACED ( 13000 4000 ) N ;
    - nand_1 NAND2x1_ASAP7_75t_SL + PLACED ( 14000 4000 ) N ;
    - nand_2 NAND2x1_ASAP7_75t_SL + PLACED ( 15000 4000 ) N ;
    - nand_3 NAND2x1_ASAP7_75t_SL + PLACED ( 16000 4000 ) N ;
    - nand_4 NAND2x1_ASAP7_75t_SL + PLACED ( 17000 4000 ) N ;
    - nand_5 NAND2x1_ASAP7_75t_SL + PLACED ( 18000 4000 ) N ;
    - nand_6 NAND2x1_ASAP7_75t_SL + PLACED ( 19000 4000 ) N ;
    - nand_7 NAND2x1_ASAP7_75t_SL + PLACED ( 20000 4000 ) N ;
    - nand_8 NAND2x1_ASAP7_75t_SL + PLACED ( 1000 5000 ) N ;
    - nand_9 NAND2x1_ASAP7_75t_SL + PLACED ( 2000 5000 ) N ;
    - flop_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 3000 5000 ) N ;
    - flop_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 4000 5000 ) N ;
    - flop_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 5000 5000 ) N ;
    - flop_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 6000 5000 ) N ;
    - flop_4 DFFHQNx1_ASAP7_75t_L + PLACED ( 7000 5000 ) N ;
    - flop_5 DFFHQNx1_ASAP7_75t_L + PLACED ( 8000 5000 ) N ;
    - flop_6 DFFHQNx1_ASAP7_75t_L + PLACED ( 9000 5000 ) N ;
    - flop_7 DFFHQNx1_ASAP7_75t_L + PLACED ( 10000 5000 ) N ;
    - flop_8 DFFHQNx1_ASAP7_75t_L + PLACED ( 11000 5000 ) N ;
    - flop_9 DFFHQNx1_ASAP7_75t_L + PLACED ( 12000 5000 ) N ;
    - flop_10 DFFHQNx1_ASAP7_75t_L + PLACED ( 13000 5000 ) N ;
    - flop_11 DFFHQNx1_ASAP7_75t_L + PLACED ( 14000 5000 ) N ;
    - flop_12 DFFHQNx1_ASAP7_75t_L + PLACED ( 15000 5000 ) N ;
    - flop_13 DFFHQNx1_ASAP7_75t_L + PLACED ( 16000 5000 ) N ;
    - flop_14 DFFHQNx1_ASAP7_75t_L + PLACED ( 17000 5000 ) N ;
    - flop_15 DFFHQNx1_ASAP7_75t_L + PLACED ( 18000 5000 ) N ;
    - flop_16 DFFHQNx1_ASAP7_75t_L + PLACED ( 19000 5000 ) N ;
    - flop_17 DFFHQNx1_ASAP7_75t_L + PLACED ( 20000 5000 ) N ;
    - flop_18 DFFHQNx1_ASAP7_75t_L + PLACED ( 1000 6000 ) N ;
    - flop_19 DFFHQNx1_ASAP7_75t_L + PLACED ( 2000 6000 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + PLACED ( 3000 6000 ) N ;
    - FILLER_1 FILLERxp5_ASAP7_75t_R + PLACED ( 4000 6000 ) N ;
    - FILLER_2 FILLERxp5_ASAP7_75t_R + PLACED ( 5000 6000 ) N ;
    - FILLER_3 FILLERxp5_ASAP7_75t_R + PLACED ( 6000 6000 ) N ;
    - FILLER_4 FILLERxp5_ASAP7_75t_R + PLACED ( 7000 6000 ) N ;
    - FILLER_5 FILLERxp5_ASAP7_75t_R + PLACED ( 8000 6000 ) N ;
    - FILLER_6 FILLERxp5_ASAP7_75t_R + PLACED ( 9000 6000 ) N ;
    - FILLER_7 FILLERxp5_ASAP7_75t_R + PLACED ( 10000 6000 ) N ;
    - FILLER_8 FILLERxp5_ASAP7_75t_R + PLACED ( 11000 6000 ) N ;
    - FILLER_9 FILLERxp5_ASAP7_75t_R + PLACED ( 12000 6000 ) N ;
    - FILLER_10 FILLERxp5_ASAP7_75t_R + PLACED ( 13000 6000 ) N ;
    - FILLER_11 FILLERxp5_ASAP7_75t_R + PLACED ( 14000 6000 ) N ;
    - FILLER_12 FILLERxp5_ASAP7_75t_R + PLACED ( 15000 6000 ) N ;
    - FILLER_13 FILLERxp5_ASAP7_75t_R + PLACED ( 16000 6000 ) N ;
    - FILLER_14 FILLERxp5_ASAP7_75t_R + PLACED ( 17000 6000 ) N ;
    - FILLER_15 FILLERxp5_ASAP7_75t_R + PLACED ( 18000 6000 ) N ;
    - FILLER_16 FILLERxp5_ASAP7_75t_R + PLACED ( 19000 6000 ) N ;
    - FILLER_17 FILLERxp5_ASAP7_75t_R + PLACED ( 20000 6000 ) N ;
    - FILLER_18 FILLERxp5_ASAP7_75t_R + PLACED ( 1000 7000 ) N ;
    - FILLER_19 FILLERxp5_ASAP7_75t_R + PLACED ( 2000 7000 ) N ;
    - FILLER_20 FILLERxp5_ASAP7_75t_R + PLACED ( 3000 7000 ) N ;
    - FILLER_21 FILLERxp5_ASAP7_75t_R + PLACED ( 4000 7000 ) N ;
    - FILLER_22 FILLERxp5_ASAP7_75t_R + PLACED ( 5000 7000 ) N ;
    - FILLER_23 FILLERxp5_ASAP7_75t_R + PLACED ( 6000 7000 ) N ;
    - FILLER_24 FILLERxp5_ASAP7_75t_R + PLACED ( 7000 7000 ) N ;
    - FILLER_25 FILLERxp5_ASAP7_75t_R + PLACED ( 8000 7000 ) N ;
    - FILLER_26 FILLERxp5_ASAP7_75t_R + PLACED ( 9000 7000 ) N ;
    - FILLER_27 FILLERxp5_ASAP7_75t_R + PLACED ( 10000 7000 ) N ;
    - FILLER_28 FILLERxp5_ASAP7_75t_R + PLACED ( 11000 7000 ) N ;
    - FILLER_29 FILLERxp5_ASAP7_75t_R + PLACED ( 12000 7000 ) N ;
END COMPONENTS
END DESIGN
