# fails: floorplan/utilization
# settings: SCAN_CHAINS=2 SCAN_CHAIN_LENGTH=3
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trg ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4104 5400 ) ;
ROW ROW_0 asap7sc7p5t 1026 1080 N DO 38 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1026 1350 FS DO 38 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1026 1620 N DO 38 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1026 1890 FS DO 38 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1026 2160 N DO 38 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1026 2430 FS DO 38 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1026 2700 N DO 38 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1026 2970 FS DO 38 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1026 3240 N DO 38 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1026 3510 FS DO 38 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1026 3780 N DO 38 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1026 4050 FS DO 38 BY 1 STEP 54 0 ;
COMPONENTS 32 ;
    - clkbuf_0 BUFx4_ASAP7_75t_L + PLACED ( 1026 1080 ) N ;
    - clkbuf_1 BUFx4_ASAP7_75t_L + PLACED ( 1026 1350 ) N ;
    - clkbuf_2 BUFx4_ASAP7_75t_L + PLACED ( 1026 1620 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 1026 1890 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 1026 2160 ) N ;
    - flop_2 SDFHx1_ASAP7_75t_L + PLACED ( 1026 2430 ) N ;
    - flop_3 SDFHx1_ASAP7_75t_L + PLACED ( 1026 2700 ) N ;
    - flop_4 SDFHx1_ASAP7_75t_L + PLACED ( 1026 2970 ) N ;
    - flop_5 SDFHx1_ASAP7_75t_L + PLACED ( 1026 3240 ) N ;
    - flop_6 SDFHx1_ASAP7_75t_L + PLACED ( 1026 3510 ) N ;
    - flop_7 SDFHx1_ASAP7_75t_L + PLACED ( 1026 3780 ) N ;
    - inv_0 INVx1_ASAP7_75t_L + PLACED ( 2646 1080 ) N ;
    - inv_1 INVx1_ASAP7_75t_L + PLACED ( 2646 1350 ) N ;
    - inv_2 INVx1_ASAP7_75t_L + PLACED ( 2646 1620 ) N ;
    - inv_3 INVx1_ASAP7_75t_L + PLACED ( 2646 1890 ) N ;
    - inv_4 INVx1_ASAP7_75t_L + PLACED ( 2646 2160 ) N ;
    - inv_5 INVx1_ASAP7_75t_L + PLACED ( 2646 2430 ) N ;
    - inv_6 INVx1_ASAP7_75t_L + PLACED ( 2646 2700 ) N ;
    - inv_7 INVx1_ASAP7_75t_L + PLACED ( 2646 2970 ) N ;
    - nand_0 NAND2xp5_ASAP7_75t_L + PLACED ( 2376 1080 ) N ;
    - nand_1 NAND2xp5_ASAP7_75t_L + PLACED ( 2376 1350 ) N ;
    - nand_2 NAND2xp5_ASAP7_75t_L + PLACED ( 2376 1620 ) N ;
    - nand_3 NAND2xp5_ASAP7_75t_L + PLACED ( 2376 1890 ) N ;
    - nand_4 NAND2xp5_ASAP7_75t_L + PLACED ( 2376 2160 ) N ;
    - nand_5 NAND2xp5_ASAP7_75t_L + PLACED ( 2376 2430 ) N ;
    - nand_6 NAND2xp5_ASAP7_75t_L + PLACED ( 2376 2700 ) N ;
    - nand_7 NAND2xp5_ASAP7_75t_L + PLACED ( 2376 2970 ) N ;
    - nand_8 NAND2xp5_ASAP7_75t_L + PLACED ( 2376 3240 ) N ;
    - nand_9 NAND2xp5_ASAP7_75t_L + PLACED ( 2376 3510 ) N ;
    - nand_10 NAND2xp5_ASAP7_75t_L + PLACED ( 2376 3780 ) N ;
    - nand_11 NAND2xp5_ASAP7_75t_L + PLACED ( 2376 4050 ) N ;
    - out_buf BUFx2_ASAP7_75t_L + PLACED ( 2808 4050 ) N ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 2000 0 ) N ;
END PINS
NETS 1 ;
    - core_clk ( PIN core_clk ) ( clkbuf_0 A ) ;
END NETS
END DESIGN
