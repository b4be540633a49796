# Bad input of check_fanout, where u_over drives 33 leaf loads through a buffer and u_limit exactly 32
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fanout_33 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 37 ;
    - u_over DFFHQNx1_ASAP7_75t_R ;
    - u_over_buf BUFx2_ASAP7_75t_R ;
    - u_limit SDFHx1_ASAP7_75t_R ;
    - u_limit_inv INVx1_ASAP7_75t_R ;
    - u_limit_buf BUFx2_ASAP7_75t_R ;
    - u_load_0 NAND2x1_ASAP7_75t_R ;
    - u_load_1 NAND2x1_ASAP7_75t_R ;
    - u_load_2 NAND2x1_ASAP7_75t_R ;
    - u_load_3 NAND2x1_ASAP7_75t_R ;
    - u_load_4 NAND2x1_ASAP7_75t_R ;
    - u_load_5 NAND2x1_ASAP7_75t_R ;
    - u_load_6 NAND2x1_ASAP7_75t_R ;
    - u_load_7 NAND2x1_ASAP7_75t_R ;
    - u_load_8 NAND2x1_ASAP7_75t_R ;
    - u_load_9 NAND2x1_ASAP7_75t_R ;
    - u_load_10 NAND2x1_ASAP7_75t_R ;
    - u_load_11 NAND2x1_ASAP7_75t_R ;
    - u_load_12 NAND2x1_ASAP7_75t_R ;
    - u_load_13 NAND2x1_ASAP7_75t_R ;
    - u_load_14 NAND2x1_ASAP7_75t_R ;
    - u_load_15 NAND2x1_ASAP7_75t_R ;
    - u_load_16 NAND2x1_ASAP7_75t_R ;
    - u_load_17 NAND2x1_ASAP7_75t_R ;
    - u_load_18 NAND2x1_ASAP7_75t_R ;
    - u_load_19 NAND2x1_ASAP7_75t_R ;
    - u_load_20 NAND2x1_ASAP7_75t_R ;
    - u_load_21 NAND2x1_ASAP7_75t_R ;
    - u_load_22 NAND2x1_ASAP7_75t_R ;
    - u_load_23 NAND2x1_ASAP7_75t_R ;
    - u_load_24 NAND2x1_ASAP7_75t_R ;
    - u_load_25 NAND2x1_ASAP7_75t_R ;
    - u_load_26 NAND2x1_ASAP7_75t_R ;
    - u_load_27 NAND2x1_ASAP7_75t_R ;
    - u_load_28 NAND2x1_ASAP7_75t_R ;
    - u_load_29 NAND2x1_ASAP7_75t_R ;
    - u_load_30 NAND2x1_ASAP7_75t_R ;
    - u_load_31 NAND2x1_ASAP7_75t_R ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - out + NET over_fan + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( u_over CLK ) ( u_limit CLK ) + USE CLOCK ;
    - over_q ( u_over QN ) ( u_over_buf A ) + USE SIGNAL ;
    - over_fan ( u_over_buf Y ) ( PIN out )
      ( u_load_0 A ) ( u_load_1 A ) ( u_load_2 A ) ( u_load_3 A ) ( u_load_4 A ) ( u_load_5 A ) ( u_load_6 A ) ( u_load_7 A )
      ( u_load_8 A ) ( u_load_9 A ) ( u_load_10 A ) ( u_load_11 A ) ( u_load_12 A ) ( u_load_13 A ) ( u_load_14 A ) ( u_load_15 A )
      ( u_load_16 A ) ( u_load_17 A ) ( u_load_18 A ) ( u_load_19 A ) ( u_load_20 A ) ( u_load_21 A ) ( u_load_22 A ) ( u_load_23 A )
      ( u_load_24 A ) ( u_load_25 A ) ( u_load_26 A ) ( u_load_27 A ) ( u_load_28 A ) ( u_load_29 A ) ( u_load_30 A ) ( u_load_31 A )
      + USE SIGNAL ;
    - limit_q ( u_limit QN ) ( u_limit_inv A ) ( u_limit_buf A ) + USE SIGNAL ;
    - limit_fan_a ( u_limit_inv Y )
      ( u_load_0 B ) ( u_load_1 B ) ( u_load_2 B ) ( u_load_3 B ) ( u_load_4 B ) ( u_load_5 B ) ( u_load_6 B ) ( u_load_7 B )
      ( u_load_8 B ) ( u_load_9 B ) ( u_load_10 B ) ( u_load_11 B ) ( u_load_12 B ) ( u_load_13 B ) ( u_load_14 B ) ( u_load_15 B )
      + USE SIGNAL ;
    - limit_fan_b ( u_limit_buf Y )
      ( u_load_16 B ) ( u_load_17 B ) ( u_load_18 B ) ( u_load_19 B ) ( u_load_20 B ) ( u_load_21 B ) ( u_load_22 B ) ( u_load_23 B )
      ( u_load_24 B ) ( u_load_25 B ) ( u_load_26 B ) ( u_load_27 B ) ( u_load_28 B ) ( u_load_29 B ) ( u_load_30 B ) ( u_load_31 B )
      + USE SIGNAL ;
END NETS
END DESIGN
