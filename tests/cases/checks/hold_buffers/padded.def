# ============================================================================
# padded.def : two delay cells on one path for the hold-area test
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN padded ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 96000 7560 ) ;
ROW ROW_0 CoreSite 0 0 N DO 200 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 200 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - clock_buffer sg13g2_buf_4 + PLACED ( 0 0 ) N ;
    - launch_q sg13g2_dfrbpq_1 + PLACED ( 4800 0 ) N ;
    - capture_q sg13g2_dfrbpq_1 + PLACED ( 24000 0 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 4800 3780 ) FS ;
    - u_unit.hold2 sg13g2_dlygate4sd3_1 + PLACED ( 14400 3780 ) FS ;
    - holder sg13g2_buf_1 + PLACED ( 48000 0 ) N ;
END COMPONENTS
NETS 4 ;
    - clock ( clock_buffer X ) ( launch_q CLK ) ( capture_q CLK )
      + ROUTED Metal2 ( 1000 1000 ) ( 30000 1000 ) ;
    - launched ( launch_q Q ) ( hold1 A )
      + ROUTED Metal2 ( 5000 1000 ) ( 5000 5000 ) ;
    - delayed ( hold1 X ) ( u_unit.hold2 A )
      + ROUTED Metal2 ( 5000 5000 ) ( 15000 5000 ) ;
    - held ( u_unit.hold2 X ) ( capture_q D )
      + ROUTED Metal2 ( 15000 5000 ) ( 25000 1000 ) ;
END NETS
END DESIGN
