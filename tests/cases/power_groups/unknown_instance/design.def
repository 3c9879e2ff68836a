VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 14 ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
    - u_gate.u_icg ICGx1_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - u_gated.word\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_SL + PLACED ( 3000 1080 ) N ;
    - u_hold.word\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_SL + PLACED ( 3000 2160 ) N ;
    - u_hold.word\[1\]$_DFFE_PP_ SDFHx1_ASAP7_75t_SL + PLACED ( 3000 3240 ) N ;
    - _10_ INVx1_ASAP7_75t_SL + PLACED ( 4000 2160 ) N ;
    - _11_ INVx1_ASAP7_75t_SL + PLACED ( 4000 3240 ) N ;
    - _12_ AO22x1_ASAP7_75t_SL + PLACED ( 5000 2160 ) N ;
    - _13_ AO22x1_ASAP7_75t_SL + PLACED ( 5000 3240 ) N ;
    - _14_ INVx1_ASAP7_75t_SL + PLACED ( 6000 2160 ) N ;
    - _15_ TIELOx1_ASAP7_75t_SL + PLACED ( 6000 3240 ) N ;
    - input1 BUFx2_ASAP7_75t_SL + PLACED ( 7000 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_SL + PLACED ( 7000 2160 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_L + PLACED ( 8000 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - d_in + NET d_in + DIRECTION INPUT + USE SIGNAL ;
    - en + NET en + DIRECTION INPUT + USE SIGNAL ;
    - q_out + NET q_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 15 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( u_gate.u_icg CLK ) ( u_hold.word\[0\]$_DFFE_PP_ CLK )
      ( u_hold.word\[1\]$_DFFE_PP_ CLK ) + USE CLOCK ;
    - gclk ( u_gate.u_icg GCLK ) ( u_gated.word\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
    - d_in ( PIN d_in ) ( input1 A ) ;
    - net1 ( input1 Y ) ( hold1 A ) ( u_gated.word\[0\]$_DFF_P_ D ) ( _12_ A2 ) ( _13_ A2 ) ( u_gated.word\[0\]$_DFF_P_ SI ) ;
    - en ( PIN en ) ( u_gate.u_icg ENA ) ( _12_ A1 ) ( _13_ A1 ) ( _14_ A ) ;
    - en_n ( _14_ Y ) ( _12_ B1 ) ( _13_ B1 ) ;
    - zero ( _15_ L ) ( u_gate.u_icg SE ) ( u_gated.word\[0\]$_DFF_P_ SE ) ( u_hold.word\[0\]$_DFFE_PP_ SE )
      ( u_hold.word\[1\]$_DFFE_PP_ SE ) ;
    - qn0 ( u_hold.word\[0\]$_DFFE_PP_ QN ) ( _10_ A ) ( u_hold.word\[1\]$_DFFE_PP_ SI ) ;
    - qn1 ( u_hold.word\[1\]$_DFFE_PP_ QN ) ( _11_ A ) ;
    - q0 ( _10_ Y ) ( _12_ B2 ) ;
    - q1 ( _11_ Y ) ( _13_ B2 ) ;
    - d0 ( _12_ Y ) ( u_hold.word\[0\]$_DFFE_PP_ D ) ;
    - d1 ( _13_ Y ) ( u_hold.word\[1\]$_DFFE_PP_ D ) ;
    - q_out ( PIN q_out ) ( hold1 Y ) ( u_hold.word\[0\]$_DFFE_PP_ SI ) ;
END NETS
END DESIGN
