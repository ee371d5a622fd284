VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trunk_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
NONDEFAULTRULES 1 ;
    - clock_trunk
      + LAYER Metal4 WIDTH 400
      + LAYER Metal5 WIDTH 400
    ;
END NONDEFAULTRULES
COMPONENTS 3 ;
    - root_buffer sg13g2_buf_8 + PLACED ( 20000 20000 ) N ;
    - flop_a sg13g2_sdfrbpq_1 + PLACED ( 60000 20000 ) N ;
    - flop_b sg13g2_sdfrbpq_1 + PLACED ( 60000 40000 ) N ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal4 ( -100 -100 ) ( 100 100 )
        + FIXED ( 0 20000 ) N ;
END PINS
NETS 2 ;
    - core_clk ( PIN core_clk ) ( root_buffer A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED Metal5 ( 0 20160 ) ( 20300 * ) Via4_YX
      NEW Metal4 ( 20300 20160 ) ( * 20400 ) Via3_XY
      NEW Metal2 ( 20300 20400 ) Via2_YX
      NEW Metal1 ( 20300 20400 ) Via1_XY ;
    - leaf_clock ( root_buffer X ) ( flop_a CLK ) ( flop_b CLK ) + USE CLOCK
      + ROUTED Metal2 ( 22000 20400 ) ( * 40400 )
      NEW Metal3 ( 22000 20400 ) ( 60300 * ) ;
END NETS
END DESIGN
