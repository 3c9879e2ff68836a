VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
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
TRACKS X 116 DO 52 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 52 STEP 80 LAYER Pad ;
TRACKS X 116 DO 52 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 52 STEP 80 LAYER M9 ;
TRACKS X 116 DO 52 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 52 STEP 80 LAYER M8 ;
TRACKS X 16 DO 66 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 66 STEP 64 LAYER M7 ;
TRACKS X 60 DO 87 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 66 STEP 64 LAYER M6 ;
TRACKS X 12 DO 88 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 88 STEP 48 LAYER M5 ;
TRACKS X 45 DO 117 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 88 STEP 48 LAYER M4 ;
TRACKS X 9 DO 118 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 118 STEP 36 LAYER M3 ;
TRACKS X 9 DO 118 STEP 36 LAYER M2 ;
TRACKS X 9 DO 118 STEP 36 LAYER M2 ;
TRACKS X 9 DO 118 STEP 36 LAYER M2 ;
TRACKS X 9 DO 118 STEP 36 LAYER M2 ;
TRACKS X 9 DO 118 STEP 36 LAYER M2 ;
TRACKS X 9 DO 118 STEP 36 LAYER M2 ;
TRACKS X 9 DO 118 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 16 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 16 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 16 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 16 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 15 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 15 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 15 STEP 270 LAYER M2 ;
TRACKS X 9 DO 118 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 118 STEP 36 LAYER M1 ;
COMPONENTS 32 ;
    - clkbuf_0_0 BUFx4_ASAP7_75t_L ;
    - clkbuf_1_0 BUFx4_ASAP7_75t_L ;
    - clkbuf_1_1 BUFx4_ASAP7_75t_L ;
    - flop_0 SDFHx1_ASAP7_75t_L ;
    - flop_1 SDFHx1_ASAP7_75t_L ;
    - flop_2 SDFHx1_ASAP7_75t_L ;
    - flop_3 SDFHx1_ASAP7_75t_L ;
    - flop_4 SDFHx1_ASAP7_75t_L ;
    - flop_5 SDFHx1_ASAP7_75t_L ;
    - flop_6 SDFHx1_ASAP7_75t_L ;
    - flop_7 SDFHx1_ASAP7_75t_L ;
    - inv_0 INVx1_ASAP7_75t_L ;
    - inv_1 INVx1_ASAP7_75t_L ;
    - inv_2 INVx1_ASAP7_75t_L ;
    - inv_3 INVx1_ASAP7_75t_L ;
    - inv_4 INVx1_ASAP7_75t_L ;
    - inv_5 INVx1_ASAP7_75t_L ;
    - inv_6 INVx1_ASAP7_75t_L ;
    - inv_7 INVx1_ASAP7_75t_L ;
    - nand_0 NAND2xp5_ASAP7_75t_L ;
    - nand_1 NAND2xp5_ASAP7_75t_L ;
    - nand_10 NAND2xp5_ASAP7_75t_L ;
    - nand_11 NAND2xp5_ASAP7_75t_L ;
    - nand_2 NAND2xp5_ASAP7_75t_L ;
    - nand_3 NAND2xp5_ASAP7_75t_L ;
    - nand_4 NAND2xp5_ASAP7_75t_L ;
    - nand_5 NAND2xp5_ASAP7_75t_L ;
    - nand_6 NAND2xp5_ASAP7_75t_L ;
    - nand_7 NAND2xp5_ASAP7_75t_L ;
    - nand_8 NAND2xp5_ASAP7_75t_L ;
    - nand_9 NAND2xp5_ASAP7_75t_L ;
    - out_buf BUFx2_ASAP7_75t_L ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 1836 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1260 42 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 4197 2124 ) N ;
END PINS
NETS 34 ;
    - clk ( PIN clk ) ( clkbuf_0_0 A ) + USE SIGNAL ;
    - clknet_0_0 ( clkbuf_1_1 A ) ( clkbuf_1_0 A ) ( clkbuf_0_0 Y ) + USE SIGNAL ;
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
