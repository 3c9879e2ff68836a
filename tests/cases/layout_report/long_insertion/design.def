VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6099 6099 ) ;
ROW ROW_0 asap7sc7p5t 1026 1080 N DO 75 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1026 1350 FS DO 75 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1026 1620 N DO 75 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1026 1890 FS DO 75 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1026 2160 N DO 75 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1026 2430 FS DO 75 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1026 2700 N DO 75 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1026 2970 FS DO 75 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1026 3240 N DO 75 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1026 3510 FS DO 75 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1026 3780 N DO 75 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1026 4050 FS DO 75 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1026 4320 N DO 75 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1026 4590 FS DO 75 BY 1 STEP 54 0 ;
TRACKS X 116 DO 75 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 75 STEP 80 LAYER Pad ;
TRACKS X 116 DO 75 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 75 STEP 80 LAYER M9 ;
TRACKS X 116 DO 75 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 75 STEP 80 LAYER M8 ;
TRACKS X 16 DO 95 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 95 STEP 64 LAYER M7 ;
TRACKS X 60 DO 126 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 95 STEP 64 LAYER M6 ;
TRACKS X 12 DO 127 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 127 STEP 48 LAYER M5 ;
TRACKS X 45 DO 168 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 127 STEP 48 LAYER M4 ;
TRACKS X 9 DO 169 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 169 STEP 36 LAYER M3 ;
TRACKS X 9 DO 169 STEP 36 LAYER M2 ;
TRACKS X 9 DO 169 STEP 36 LAYER M2 ;
TRACKS X 9 DO 169 STEP 36 LAYER M2 ;
TRACKS X 9 DO 169 STEP 36 LAYER M2 ;
TRACKS X 9 DO 169 STEP 36 LAYER M2 ;
TRACKS X 9 DO 169 STEP 36 LAYER M2 ;
TRACKS X 9 DO 169 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 23 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 23 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 23 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 22 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 22 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 22 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 22 STEP 270 LAYER M2 ;
TRACKS X 9 DO 169 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 169 STEP 36 LAYER M1 ;
COMPONENTS 61 ;
    - clkbuf_0_0 BUFx4_ASAP7_75t_L + PLACED ( 1026 1890 ) FS ;
    - clkbuf_0_1 BUFx4_ASAP7_75t_L + PLACED ( 1188 2160 ) N ;
    - clkbuf_0_10 BUFx4_ASAP7_75t_L + PLACED ( 1566 3780 ) N ;
    - clkbuf_0_11 BUFx4_ASAP7_75t_L + PLACED ( 1512 3510 ) FS ;
    - clkbuf_0_12 BUFx4_ASAP7_75t_L + PLACED ( 1890 3510 ) FS ;
    - clkbuf_0_13 BUFx4_ASAP7_75t_L + PLACED ( 2268 3510 ) FS ;
    - clkbuf_0_14 BUFx4_ASAP7_75t_L + PLACED ( 2052 3780 ) N ;
    - clkbuf_0_15 BUFx4_ASAP7_75t_L + PLACED ( 1944 4050 ) FS ;
    - clkbuf_0_16 BUFx4_ASAP7_75t_L + PLACED ( 2322 4050 ) FS ;
    - clkbuf_0_17 BUFx4_ASAP7_75t_L + PLACED ( 2592 4320 ) N ;
    - clkbuf_0_18 BUFx4_ASAP7_75t_L + PLACED ( 2700 4050 ) FS ;
    - clkbuf_0_19 BUFx4_ASAP7_75t_L + PLACED ( 2646 3780 ) N ;
    - clkbuf_0_2 BUFx4_ASAP7_75t_L + PLACED ( 1404 2430 ) FS ;
    - clkbuf_0_20 BUFx4_ASAP7_75t_L + PLACED ( 2646 3510 ) FS ;
    - clkbuf_0_21 BUFx4_ASAP7_75t_L + PLACED ( 2646 3240 ) N ;
    - clkbuf_0_22 BUFx4_ASAP7_75t_L + PLACED ( 2538 2970 ) FS ;
    - clkbuf_0_23 BUFx4_ASAP7_75t_L + PLACED ( 2214 3240 ) N ;
    - clkbuf_0_24 BUFx4_ASAP7_75t_L + PLACED ( 2052 2970 ) FS ;
    - clkbuf_0_25 BUFx4_ASAP7_75t_L + PLACED ( 1782 3240 ) N ;
    - clkbuf_0_26 BUFx4_ASAP7_75t_L + PLACED ( 1620 2970 ) FS ;
    - clkbuf_0_27 BUFx4_ASAP7_75t_L + PLACED ( 1674 2700 ) N ;
    - clkbuf_0_28 BUFx4_ASAP7_75t_L + PLACED ( 1782 2430 ) FS ;
    - clkbuf_0_29 BUFx4_ASAP7_75t_L + PLACED ( 1620 2160 ) N ;
    - clkbuf_0_3 BUFx4_ASAP7_75t_L + PLACED ( 1026 2430 ) FS ;
    - clkbuf_0_4 BUFx4_ASAP7_75t_L + PLACED ( 1080 2700 ) N ;
    - clkbuf_0_5 BUFx4_ASAP7_75t_L + PLACED ( 1134 2970 ) FS ;
    - clkbuf_0_6 BUFx4_ASAP7_75t_L + PLACED ( 1404 3240 ) N ;
    - clkbuf_0_7 BUFx4_ASAP7_75t_L + PLACED ( 1026 3240 ) N ;
    - clkbuf_0_8 BUFx4_ASAP7_75t_L + PLACED ( 1026 3510 ) FS ;
    - clkbuf_0_9 BUFx4_ASAP7_75t_L + PLACED ( 1188 3780 ) N ;
    - clkbuf_1_0 BUFx4_ASAP7_75t_L + PLACED ( 1782 1890 ) FS ;
    - clkbuf_1_1 BUFx4_ASAP7_75t_L + PLACED ( 1998 2160 ) N ;
    - flop_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 1296 1620 ) N ;
    - flop_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 2430 ) FS ;
    - flop_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 2484 1350 ) FS ;
    - flop_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 3510 2160 ) N ;
    - flop_4 DFFHQNx1_ASAP7_75t_L + PLACED ( 2376 1890 ) FS ;
    - flop_5 DFFHQNx1_ASAP7_75t_L + PLACED ( 2268 2700 ) N ;
    - flop_6 DFFHQNx1_ASAP7_75t_L + PLACED ( 2430 1080 ) N ;
    - flop_7 DFFHQNx1_ASAP7_75t_L + PLACED ( 3348 2700 ) N ;
    - inv_0 INVx1_ASAP7_75t_L + PLACED ( 2376 2160 ) N ;
    - inv_1 INVx1_ASAP7_75t_L + PLACED ( 2970 1620 ) N ;
    - inv_2 INVx1_ASAP7_75t_L + PLACED ( 3888 1890 ) FS ;
    - inv_3 INVx1_ASAP7_75t_L + PLACED ( 2970 2160 ) N ;
    - inv_4 INVx1_ASAP7_75t_L + PLACED ( 3348 2160 ) N ;
    - inv_5 INVx1_ASAP7_75t_L + PLACED ( 3132 2160 ) N ;
    - inv_6 INVx1_ASAP7_75t_L + PLACED ( 3402 1620 ) N ;
    - inv_7 INVx1_ASAP7_75t_L + PLACED ( 4320 2430 ) FS ;
    - nand_0 NAND2xp5_ASAP7_75t_L + PLACED ( 2160 1890 ) FS ;
    - nand_1 NAND2xp5_ASAP7_75t_L + PLACED ( 3456 2430 ) FS ;
    - nand_10 NAND2xp5_ASAP7_75t_L + PLACED ( 3564 1620 ) N ;
    - nand_11 NAND2xp5_ASAP7_75t_L + PLACED ( 3456 1890 ) FS ;
    - nand_2 NAND2xp5_ASAP7_75t_L + PLACED ( 3780 1620 ) N ;
    - nand_3 NAND2xp5_ASAP7_75t_L + PLACED ( 3672 1890 ) FS ;
    - nand_4 NAND2xp5_ASAP7_75t_L + PLACED ( 4104 1890 ) FS ;
    - nand_5 NAND2xp5_ASAP7_75t_L + PLACED ( 2754 2160 ) N ;
    - nand_6 NAND2xp5_ASAP7_75t_L + PLACED ( 3132 1620 ) N ;
    - nand_7 NAND2xp5_ASAP7_75t_L + PLACED ( 3996 2430 ) FS ;
    - nand_8 NAND2xp5_ASAP7_75t_L + PLACED ( 2538 2160 ) N ;
    - nand_9 NAND2xp5_ASAP7_75t_L + PLACED ( 3240 2430 ) FS ;
    - out_buf BUFx2_ASAP7_75t_L + PLACED ( 4752 2430 ) FS ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 2124 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 2028 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 6057 2412 ) N ;
END PINS
NETS 63 ;
    - clk ( PIN clk ) ( clkbuf_0_0 A ) + USE SIGNAL ;
    - clknet_0_0 ( clkbuf_0_1 A ) ( clkbuf_0_0 Y ) + USE SIGNAL ;
    - clknet_0_1 ( clkbuf_0_2 A ) ( clkbuf_0_1 Y ) + USE SIGNAL ;
    - clknet_0_10 ( clkbuf_0_11 A ) ( clkbuf_0_10 Y ) + USE SIGNAL ;
    - clknet_0_11 ( clkbuf_0_12 A ) ( clkbuf_0_11 Y ) + USE SIGNAL ;
    - clknet_0_12 ( clkbuf_0_13 A ) ( clkbuf_0_12 Y ) + USE SIGNAL ;
    - clknet_0_13 ( clkbuf_0_14 A ) ( clkbuf_0_13 Y ) + USE SIGNAL ;
    - clknet_0_14 ( clkbuf_0_15 A ) ( clkbuf_0_14 Y ) + USE SIGNAL ;
    - clknet_0_15 ( clkbuf_0_16 A ) ( clkbuf_0_15 Y ) + USE SIGNAL ;
    - clknet_0_16 ( clkbuf_0_17 A ) ( clkbuf_0_16 Y ) + USE SIGNAL ;
    - clknet_0_17 ( clkbuf_0_18 A ) ( clkbuf_0_17 Y ) + USE SIGNAL ;
    - clknet_0_18 ( clkbuf_0_19 A ) ( clkbuf_0_18 Y ) + USE SIGNAL ;
    - clknet_0_19 ( clkbuf_0_20 A ) ( clkbuf_0_19 Y ) + USE SIGNAL ;
    - clknet_0_2 ( clkbuf_0_3 A ) ( clkbuf_0_2 Y ) + USE SIGNAL ;
    - clknet_0_20 ( clkbuf_0_21 A ) ( clkbuf_0_20 Y ) + USE SIGNAL ;
    - clknet_0_21 ( clkbuf_0_22 A ) ( clkbuf_0_21 Y ) + USE SIGNAL ;
    - clknet_0_22 ( clkbuf_0_23 A ) ( clkbuf_0_22 Y ) + USE SIGNAL ;
    - clknet_0_23 ( clkbuf_0_24 A ) ( clkbuf_0_23 Y ) + USE SIGNAL ;
    - clknet_0_24 ( clkbuf_0_25 A ) ( clkbuf_0_24 Y ) + USE SIGNAL ;
    - clknet_0_25 ( clkbuf_0_26 A ) ( clkbuf_0_25 Y ) + USE SIGNAL ;
    - clknet_0_26 ( clkbuf_0_27 A ) ( clkbuf_0_26 Y ) + USE SIGNAL ;
    - clknet_0_27 ( clkbuf_0_28 A ) ( clkbuf_0_27 Y ) + USE SIGNAL ;
    - clknet_0_28 ( clkbuf_0_29 A ) ( clkbuf_0_28 Y ) + USE SIGNAL ;
    - clknet_0_29 ( clkbuf_1_1 A ) ( clkbuf_1_0 A ) ( clkbuf_0_29 Y ) + USE SIGNAL ;
    - clknet_0_3 ( clkbuf_0_4 A ) ( clkbuf_0_3 Y ) + USE SIGNAL ;
    - clknet_0_4 ( clkbuf_0_5 A ) ( clkbuf_0_4 Y ) + USE SIGNAL ;
    - clknet_0_5 ( clkbuf_0_6 A ) ( clkbuf_0_5 Y ) + USE SIGNAL ;
    - clknet_0_6 ( clkbuf_0_7 A ) ( clkbuf_0_6 Y ) + USE SIGNAL ;
    - clknet_0_7 ( clkbuf_0_8 A ) ( clkbuf_0_7 Y ) + USE SIGNAL ;
    - clknet_0_8 ( clkbuf_0_9 A ) ( clkbuf_0_8 Y ) + USE SIGNAL ;
    - clknet_0_9 ( clkbuf_0_9 Y ) ( clkbuf_0_10 A ) + USE SIGNAL ;
    - clknet_1_0 ( flop_6 CLK ) ( flop_4 CLK ) ( flop_2 CLK ) ( flop_0 CLK ) ( clkbuf_1_0 Y ) + USE SIGNAL ;
    - clknet_1_1 ( flop_7 CLK ) ( flop_5 CLK ) ( flop_3 CLK ) ( flop_1 CLK ) ( clkbuf_1_1 Y ) + USE SIGNAL ;
    - d ( PIN d ) ( flop_0 D ) + USE SIGNAL ;
    - m_0 ( nand_0 Y ) + USE SIGNAL ;
    - m_1 ( nand_1 Y ) + USE SIGNAL ;
    - m_10 ( nand_10 Y ) + USE SIGNAL ;
    - m_11 ( nand_11 Y ) + USE SIGNAL ;
    - m_2 ( nand_2 Y ) + USE SIGNAL ;
    - m_3 ( nand_3 Y ) + USE SIGNAL ;
    - m_4 ( nand_4 Y ) + USE SIGNAL ;
    - m_5 ( nand_5 Y ) + USE SIGNAL ;
    - m_6 ( nand_6 Y ) + USE SIGNAL ;
    - m_7 ( nand_7 Y ) + USE SIGNAL ;
    - m_8 ( nand_8 Y ) + USE SIGNAL ;
    - m_9 ( nand_9 Y ) + USE SIGNAL ;
    - n_0 ( nand_5 B ) ( inv_0 Y ) ( flop_1 D ) + USE SIGNAL ;
    - n_1 ( nand_6 B ) ( inv_1 Y ) ( flop_2 D ) + USE SIGNAL ;
    - n_2 ( nand_7 B ) ( inv_2 Y ) ( flop_3 D ) + USE SIGNAL ;
    - n_3 ( nand_8 B ) ( nand_0 B ) ( inv_3 Y ) ( flop_4 D ) + USE SIGNAL ;
    - n_4 ( nand_9 B ) ( nand_1 B ) ( inv_4 Y ) ( flop_5 D ) + USE SIGNAL ;
    - n_5 ( nand_2 B ) ( nand_10 B ) ( inv_5 Y ) ( flop_6 D ) + USE SIGNAL ;
    - n_6 ( nand_3 B ) ( nand_11 B ) ( inv_6 Y ) ( flop_7 D ) + USE SIGNAL ;
    - n_7 ( out_buf A ) ( nand_4 B ) ( inv_7 Y ) + USE SIGNAL ;
    - q ( PIN q ) ( out_buf Y ) + USE SIGNAL ;
    - q_0 ( nand_8 A ) ( nand_0 A ) ( inv_0 A ) ( flop_0 QN ) + USE SIGNAL ;
    - q_1 ( nand_9 A ) ( nand_1 A ) ( inv_1 A ) ( flop_1 QN ) + USE SIGNAL ;
    - q_2 ( nand_2 A ) ( nand_10 A ) ( inv_2 A ) ( flop_2 QN ) + USE SIGNAL ;
    - q_3 ( nand_3 A ) ( nand_11 A ) ( inv_3 A ) ( flop_3 QN ) + USE SIGNAL ;
    - q_4 ( nand_4 A ) ( inv_4 A ) ( flop_4 QN ) + USE SIGNAL ;
    - q_5 ( nand_5 A ) ( inv_5 A ) ( flop_5 QN ) + USE SIGNAL ;
    - q_6 ( nand_6 A ) ( inv_6 A ) ( flop_6 QN ) + USE SIGNAL ;
    - q_7 ( nand_7 A ) ( inv_7 A ) ( flop_7 QN ) + USE SIGNAL ;
END NETS
END DESIGN
