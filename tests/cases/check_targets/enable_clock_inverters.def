# passes:
# settings: SCAN_CHAINS=2 SCAN_CHAIN_LENGTH=3
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trg ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 37530 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - u_crossing.g_bank\[0\].u_bank.u_macro fakeregfile_64x64 + FIXED ( 2160 2160 ) FN + HALO 2000 2000 2000 2000 ;
    - clock_a_mux NAND2xp5_ASAP7_75t_SL + PLACED ( 20000 3000 ) N ;
    - clock_b_mux NAND2xp5_ASAP7_75t_SL + PLACED ( 40000 3000 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 20000 10000 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 20000 20000 ) N ;
    - flop_2 SDFHx1_ASAP7_75t_L + PLACED ( 40000 20000 ) N ;
    - flop_3 SDFHx1_ASAP7_75t_L + PLACED ( 45000 10000 ) N ;
    - flop_4 SDFHx1_ASAP7_75t_L + PLACED ( 45000 20000 ) N ;
    - scan_lockup_0_0 DLLx1_ASAP7_75t_L + PLACED ( 40000 21000 ) N ;
    - scan_out_gate_0 AND2x2_ASAP7_75t_L + PLACED ( 40000 5000 ) N ;
    - scan_out_gate_1 AND2x2_ASAP7_75t_L + PLACED ( 45000 5000 ) N ;
    - scan_en_inv_0 CKINVDCx20_ASAP7_75t_SL + PLACED ( 30000 5000 ) N ;
    - scan_en_inv_1 CKINVDCx16_ASAP7_75t_SL + PLACED ( 30000 8000 ) N ;
END COMPONENTS
PINS 9 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 20000 0 ) N ;
    - link_clk + NET link_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 60000 20000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 30000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 18000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 44000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 41000 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 46000 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER + PORT + LAYER M9 ( -800 -800 ) ( 800 800 ) + FIXED ( 10000 20000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND + PORT + LAYER M9 ( -800 -800 ) ( 800 800 ) + FIXED ( 30000 20000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + ROUTED M9 1600 + SHAPE STRIPE ( 10000 0 ) ( 10000 40000 ) NEW M8 1600 + SHAPE STRIPE ( 0 10000 ) ( 60000 10000 ) + USE POWER ;
    - VSS ( * VSS ) + ROUTED M9 1600 + SHAPE STRIPE ( 30000 0 ) ( 30000 40000 ) NEW M8 1600 + SHAPE STRIPE ( 0 30000 ) ( 60000 30000 ) + USE GROUND ;
END SPECIALNETS
NETS 18 ;
    - core_clk ( PIN core_clk ) ( clock_a_mux A ) ;
    - link_clk ( PIN link_clk ) ( clock_b_mux A ) ;
    - clock_a ( clock_a_mux Y ) ( flop_0 CLK ) ( flop_1 CLK ) ( scan_lockup_0_0 CLK ) ;
    - clock_b ( clock_b_mux Y ) ( flop_2 CLK ) ( flop_3 CLK ) ( flop_4 CLK ) ;
    - scan_en ( PIN scan_en ) ( scan_en_inv_0 A ) ( scan_out_gate_0 B ) ( scan_out_gate_1 B ) ;
    - scan_en_n ( scan_en_inv_0 Y ) ( scan_en_inv_1 A ) ;
    - scan_en_tree ( scan_en_inv_1 Y ) ( flop_0 SE ) ( flop_1 SE ) ( flop_2 SE ) ( flop_3 SE ) ( flop_4 SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_0 SI ) ;
    - q_0 ( flop_0 QN ) ( flop_1 SI ) ;
    - q_1 ( flop_1 QN ) ( scan_lockup_0_0 D ) ;
    - scan_lockup_0_0_q ( scan_lockup_0_0 Q ) ( flop_2 SI ) ;
    - q_2 ( flop_2 QN ) ( scan_out_gate_0 A ) ;
    - scan_out[0] ( scan_out_gate_0 Y ) ( PIN scan_out[0] ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop_3 SI ) ;
    - q_3 ( flop_3 QN ) ( flop_4 SI ) ;
    - q_4 ( flop_4 QN ) ( scan_out_gate_1 A ) ;
    - scan_out[1] ( scan_out_gate_1 Y ) ( PIN scan_out[1] ) ;
    - data ( flop_0 D ) ( flop_1 D ) ( flop_2 D ) ( flop_3 D ) ( flop_4 D ) ;
END NETS
END DESIGN
