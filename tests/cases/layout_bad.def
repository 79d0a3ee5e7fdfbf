VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN layout_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1200000 600000 ) ;
COMPONENTS 9 ;
    - u_ram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 200160 302400 ) N ;
    - addr_q sg13g2_sdfrbpq_1 + PLACED ( 580320 283500 ) N ;
    - dout_q sg13g2_sdfrbpq_1 + PLACED ( 580320 151200 ) N ;
    - late_1 sg13g2_buf_1 + PLACED ( 600000 578340 ) N ;
    - late_2 sg13g2_buf_1 + PLACED ( 600000 555660 ) N ;
    - late_3 sg13g2_buf_1 + PLACED ( 600000 529200 ) N ;
    - late_4 sg13g2_buf_1 + PLACED ( 600000 506520 ) N ;
    - capture_q sg13g2_sdfrbpq_1 + PLACED ( 1000320 302400 ) N ;
    - result_q sg13g2_sdfrbpq_1 + PLACED ( 1150080 302400 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal4 ( -150 -300 ) ( 150 0 ) + PLACED ( 600000 600000 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal4 ( -150 -300 ) ( 150 0 ) + PLACED ( 650000 600000 ) N ;
    - sample_valid + NET sample_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( 0 -150 ) ( 300 150 ) + PLACED ( 0 300000 ) N ;
    - result_valid + NET result_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal3 ( -300 -150 ) ( 0 150 ) + PLACED ( 1200000 300000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + LAYER TopMetal1 ( -1000 -1000 ) ( 1000 1000 ) + PLACED ( 20000 20000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED TopMetal2 2000 + SHAPE STRIPE ( 20000 40000 ) ( 1180000 40000 ) ;
END SPECIALNETS
NETS 10 ;
    - clk ( PIN clk ) ( late_1 A ) ( addr_q CLK ) ( dout_q CLK ) ( capture_q CLK ) ( result_q CLK ) + USE CLOCK ;
    - ring_clk ( PIN ring_clk ) + USE CLOCK ;
    - late_a ( late_1 X ) ( late_2 A ) + USE CLOCK ;
    - late_b ( late_2 X ) ( late_3 A ) + USE CLOCK ;
    - late_c ( late_3 X ) ( late_4 A ) + USE CLOCK ;
    - sram_clock ( late_4 X ) ( u_ram A_CLK ) + USE CLOCK ;
    - address ( addr_q Q ) ( u_ram A_ADDR[0] ) + USE SIGNAL ;
    - read_data ( u_ram A_DOUT[0] ) ( dout_q D ) + USE SIGNAL ;
    - sample_valid ( PIN sample_valid ) ( capture_q D ) + USE SIGNAL ;
    - result_valid ( PIN result_valid ) ( result_q Q ) + USE SIGNAL ;
END NETS
END DESIGN
