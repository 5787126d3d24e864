# ============================================================================
# placed.def : two spare groups beside three logic cells
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mini_spares ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 201600 49140 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 400 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 FS DO 400 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 4800 11340 N DO 400 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 4800 15120 FS DO 400 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 4800 18900 N DO 400 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 4800 22680 FS DO 400 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 4800 26460 N DO 400 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 4800 30240 FS DO 400 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 4800 34020 N DO 400 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 4800 37800 FS DO 400 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 4800 41580 N DO 400 BY 1 STEP 480 0 ;
COMPONENTS 14 ;
    - u_logic_a sg13g2_inv_1 + PLACED ( 10080 11340 ) N ;
    - u_logic_b sg13g2_buf_2 + PLACED ( 100320 15120 ) FS ;
    - u_logic_reg sg13g2_sdfrbpq_1 + PLACED ( 60000 7560 ) FS ;
    - FILLER_0 sg13g2_fill_1 + PLACED ( 196320 3780 ) N ;
    - spare_g000_inv_1_0 sg13g2_inv_1 + FIXED ( 20160 3780 ) N ;
    - spare_g000_nand2_1_0 sg13g2_nand2_1 + FIXED ( 21600 3780 ) N ;
    - spare_g000_sdfrbpq_1_0 sg13g2_sdfrbpq_1 + FIXED ( 23520 3780 ) N ;
    - spare_g000_tie_0 sg13g2_tielo + FIXED ( 40320 3780 ) N ;
    - spare_g001_inv_1_0 sg13g2_inv_1 + FIXED ( 140160 7560 ) FS ;
    - spare_g001_nand2_1_0 sg13g2_nand2_1 + FIXED ( 141600 7560 ) FS ;
    - spare_g001_sdfrbpq_1_0 sg13g2_sdfrbpq_1 + FIXED ( 143520 7560 ) FS ;
    - spare_g001_sdfrbpq_1_1 sg13g2_sdfrbpq_1 + FIXED ( 160320 7560 ) FS ;
    - spare_g001_tie_0 sg13g2_tielo + FIXED ( 177120 7560 ) FS ;
    - spare_g001_tie_1 sg13g2_tielo + FIXED ( 179040 7560 ) FS ;
END COMPONENTS
PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -70 -70 ) ( 70 70 ) + PLACED ( 0 4800 ) E ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -70 -70 ) ( 70 70 ) + PLACED ( 0 9600 ) E ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -70 -70 ) ( 70 70 ) + PLACED ( 0 14400 ) E ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -70 -70 ) ( 70 70 ) + PLACED ( 0 19200 ) E ;
END PINS
NETS 9 ;
    - core_clk ( PIN core_clk ) ( u_logic_reg CLK ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( u_logic_reg RESET_B ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( u_logic_reg SCD ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_logic_reg SCE ) + USE SIGNAL ;
    - n_a ( u_logic_a Y ) ( u_logic_b A ) ( u_logic_reg D ) + USE SIGNAL ;
    - n_q ( u_logic_reg Q ) ( u_logic_a A ) + USE SIGNAL ;
    - spare_g000_lo_0 ( spare_g000_tie_0 L_LO ) ( spare_g000_inv_1_0 A ) ( spare_g000_nand2_1_0 A ) ( spare_g000_nand2_1_0 B ) ( spare_g000_sdfrbpq_1_0 CLK ) ( spare_g000_sdfrbpq_1_0 RESET_B ) ( spare_g000_sdfrbpq_1_0 D ) ( spare_g000_sdfrbpq_1_0 SCD ) ( spare_g000_sdfrbpq_1_0 SCE ) + USE SIGNAL ;
    - spare_g001_lo_0 ( spare_g001_tie_0 L_LO ) ( spare_g001_inv_1_0 A ) ( spare_g001_nand2_1_0 A ) ( spare_g001_nand2_1_0 B ) ( spare_g001_sdfrbpq_1_0 CLK ) ( spare_g001_sdfrbpq_1_0 RESET_B ) ( spare_g001_sdfrbpq_1_0 D ) ( spare_g001_sdfrbpq_1_0 SCD ) ( spare_g001_sdfrbpq_1_0 SCE ) + USE SIGNAL ;
    - spare_g001_lo_1 ( spare_g001_tie_1 L_LO ) ( spare_g001_sdfrbpq_1_1 CLK ) ( spare_g001_sdfrbpq_1_1 RESET_B ) ( spare_g001_sdfrbpq_1_1 D ) ( spare_g001_sdfrbpq_1_1 SCD ) ( spare_g001_sdfrbpq_1_1 SCE ) + USE SIGNAL ;
END NETS
END DESIGN
