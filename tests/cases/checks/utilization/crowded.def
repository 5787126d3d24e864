# ============================================================================
# crowded.def : two overfull rows for the utilization test
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN crowded ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 48000 7560 ) ;
ROW ROW_0 CoreSite 0 0 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 100 BY 1 STEP 480 0 ;
COMPONENTS 7 ;
    - first_q sg13g2_dfrbpq_1 + PLACED ( 0 0 ) N ;
    - second_q sg13g2_dfrbpq_1 + PLACED ( 12480 0 ) N ;
    - third_q sg13g2_dfrbpq_1 + PLACED ( 24960 0 ) N ;
    - clock_buffer sg13g2_buf_4 + PLACED ( 37440 0 ) N ;
    - fourth_q sg13g2_dfrbpq_1 + PLACED ( 0 3780 ) FS ;
    - fifth_q sg13g2_dfrbpq_1 + PLACED ( 12480 3780 ) FS ;
    - filler sg13g2_fill_8 + PLACED ( 24960 3780 ) FS ;
END COMPONENTS
NETS 1 ;
    - clock ( clock_buffer X ) ( first_q CLK ) ( second_q CLK ) ( third_q CLK ) ( fourth_q CLK ) ( fifth_q CLK )
      + ROUTED Metal2 ( 34000 1000 ) ( 34000 5000 ) ;
END NETS
END DESIGN
