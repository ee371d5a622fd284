VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trunk_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
NONDEFAULTRULES 1 ;
    - clock_trunk
      + LAYER Metal4 WIDTH 400 SPACING 420
      + LAYER Metal5 WIDTH 400 SPACING 420
    ;
END NONDEFAULTRULES
COMPONENTS 6 ;
    - root_buffer sg13g2_buf_8 + PLACED ( 20160 18900 ) N ;
    - buffer_a sg13g2_buf_8 + PLACED ( 50400 18900 ) N ;
    - buffer_b sg13g2_buf_8 + PLACED ( 50400 41580 ) FS ;
    - buffer_c sg13g2_buf_8 + PLACED ( 30240 41580 ) FS ;
    - flop_a sg13g2_sdfrbpq_1 + PLACED ( 60480 18900 ) N ;
    - flop_b sg13g2_sdfrbpq_1 + PLACED ( 60480 41580 ) FS ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal5 ( -200 -200 ) ( 200 200 )
        + FIXED ( 200 20580 ) N ;
END PINS
NETS 5 ;
    - core_clk ( PIN core_clk ) ( root_buffer A ) + USE CLOCK
      + ROUTED Metal5 ( 0 20580 ) ( 21200 * ) Via4_YX
      NEW Metal3 TAPER ( 21200 20580 ) RECT ( 45 -100 565 100 )
      NEW Metal2 TAPER ( 21200 20580 ) RECT ( -100 45 100 565 )
      NEW Metal3 ( 21200 20580 ) Via3_XY
      NEW Metal2 ( 21200 20580 ) Via2_YX
      NEW Metal1 ( 21200 20580 ) Via1_XY ;
    - trunk_clock ( root_buffer X ) ( buffer_a A ) ( buffer_b A ) ( buffer_c A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED Metal4 TAPER ( 25560 20580 ) ( * 21000 )
      NEW Metal4 ( 25560 21000 ) ( * 30660 ) Via4_YX
      NEW Metal5 ( 25560 30660 ) ( 51440 * ) Via4_YX
      NEW Metal4 ( 51440 20580 ) ( * 43680 )
      NEW Metal4 ( 40000 30660 ) Via4_YX
      NEW Metal3 ( 40000 30660 ) Via3_XY
      NEW Metal3 ( 40000 30660 ) ( 46000 * )
      NEW Metal3 ( 25560 20580 ) Via3_XY
      NEW Metal2 ( 25560 20580 ) Via2_YX
      NEW Metal1 ( 25560 20580 ) Via1_XY
      NEW Metal3 ( 51440 20580 ) Via3_XY
      NEW Metal2 ( 51440 20580 ) Via2_YX
      NEW Metal2 ( 51200 20580 ) ( 51440 * )
      NEW Metal1 ( 51200 20580 ) Via1_XY
      NEW Metal2 ( 51440 43680 ) ( * 44400 )
      NEW Metal3 ( 51440 43680 ) Via3_XY
      NEW Metal2 ( 51440 43680 ) Via2_YX
      NEW Metal1 ( 51440 43680 ) Via1_XY ;
    - idle_clock ( buffer_c X ) + USE CLOCK + NONDEFAULTRULE clock_trunk ;
    - leaf_a ( buffer_a X ) ( flop_a CLK ) + USE CLOCK
      + ROUTED Metal2 ( 55800 20580 ) ( * 21000 ) Via2_YX ( 61000 * ) ;
    - leaf_b ( buffer_b X ) ( flop_b CLK ) + USE CLOCK
      + ROUTED Metal2 ( 55800 43680 ) Via2_YX ( 61000 * ) ;
END NETS
END DESIGN
