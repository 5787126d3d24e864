VERSION 5.8 ;
# Bad input of the floorplan check: a partition die of 1500 x 400 um
# with both line-buffer banks and no cells
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flk_stream ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1500000 400000 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 3000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 FS DO 3000 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 4800 11340 N DO 3000 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 4800 15120 FS DO 3000 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 4800 18900 N DO 3000 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 4800 22680 FS DO 3000 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 4800 26460 N DO 3000 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 4800 30240 FS DO 3000 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 4800 34020 N DO 3000 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 4800 37800 FS DO 3000 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 4800 41580 N DO 3000 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 4800 45360 FS DO 3000 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 4800 49140 N DO 3000 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 4800 52920 FS DO 3000 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 4800 56700 N DO 3000 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 4800 60480 FS DO 3000 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 4800 64260 N DO 3000 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 4800 68040 FS DO 3000 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 4800 71820 N DO 3000 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 4800 75600 FS DO 3000 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 4800 79380 N DO 3000 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 4800 83160 FS DO 3000 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 4800 86940 N DO 3000 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 4800 90720 FS DO 3000 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 4800 94500 N DO 3000 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 4800 98280 FS DO 3000 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 4800 102060 N DO 3000 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 4800 105840 FS DO 3000 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 4800 109620 N DO 3000 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 4800 113400 FS DO 3000 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 4800 117180 N DO 3000 BY 1 STEP 480 0 ;
ROW ROW_31 CoreSite 4800 120960 FS DO 3000 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 4800 124740 N DO 3000 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 4800 128520 FS DO 3000 BY 1 STEP 480 0 ;
ROW ROW_34 CoreSite 4800 132300 N DO 3000 BY 1 STEP 480 0 ;
ROW ROW_35 CoreSite 4800 136080 FS DO 3000 BY 1 STEP 480 0 ;
ROW ROW_36 CoreSite 4800 139860 N DO 3000 BY 1 STEP 480 0 ;
ROW ROW_37 CoreSite 4800 143640 FS DO 3000 BY 1 STEP 480 0 ;
ROW ROW_38 CoreSite 4800 147420 N DO 3000 BY 1 STEP 480 0 ;
ROW ROW_39 CoreSite 4800 151200 FS DO 3000 BY 1 STEP 480 0 ;
ROW ROW_40 CoreSite 4800 154980 N DO 3000 BY 1 STEP 480 0 ;
ROW ROW_41 CoreSite 4800 158760 FS DO 3000 BY 1 STEP 480 0 ;
ROW ROW_42 CoreSite 4800 162540 N DO 3000 BY 1 STEP 480 0 ;
ROW ROW_43 CoreSite 4800 166320 FS DO 3000 BY 1 STEP 480 0 ;
ROW ROW_44 CoreSite 4800 170100 N DO 3000 BY 1 STEP 480 0 ;
ROW ROW_45 CoreSite 4800 173880 FS DO 3000 BY 1 STEP 480 0 ;
ROW ROW_46 CoreSite 4800 177660 N DO 3000 BY 1 STEP 480 0 ;
ROW ROW_47 CoreSite 4800 181440 FS DO 3000 BY 1 STEP 480 0 ;
ROW ROW_48 CoreSite 4800 185220 N DO 3000 BY 1 STEP 480 0 ;
ROW ROW_49 CoreSite 4800 189000 FS DO 3000 BY 1 STEP 480 0 ;
ROW ROW_50 CoreSite 4800 192780 N DO 3000 BY 1 STEP 480 0 ;
ROW ROW_51 CoreSite 4800 196560 FS DO 3000 BY 1 STEP 480 0 ;
ROW ROW_52 CoreSite 4800 200340 N DO 3000 BY 1 STEP 480 0 ;
ROW ROW_53 CoreSite 4800 204120 FS DO 3000 BY 1 STEP 480 0 ;
ROW ROW_54 CoreSite 4800 207900 N DO 3000 BY 1 STEP 480 0 ;
ROW ROW_55 CoreSite 4800 211680 FS DO 3000 BY 1 STEP 480 0 ;
ROW ROW_56 CoreSite 4800 215460 N DO 3000 BY 1 STEP 480 0 ;
ROW ROW_57 CoreSite 4800 219240 FS DO 3000 BY 1 STEP 480 0 ;
ROW ROW_58 CoreSite 4800 223020 N DO 3000 BY 1 STEP 480 0 ;
ROW ROW_59 CoreSite 4800 226800 FS DO 3000 BY 1 STEP 480 0 ;
ROW ROW_60 CoreSite 4800 230580 N DO 3000 BY 1 STEP 480 0 ;
ROW ROW_61 CoreSite 4800 234360 FS DO 3000 BY 1 STEP 480 0 ;
ROW ROW_62 CoreSite 4800 238140 N DO 3000 BY 1 STEP 480 0 ;
ROW ROW_63 CoreSite 4800 241920 FS DO 3000 BY 1 STEP 480 0 ;
ROW ROW_64 CoreSite 4800 245700 N DO 3000 BY 1 STEP 480 0 ;
ROW ROW_65 CoreSite 4800 249480 FS DO 3000 BY 1 STEP 480 0 ;
ROW ROW_66 CoreSite 4800 253260 N DO 3000 BY 1 STEP 480 0 ;
ROW ROW_67 CoreSite 4800 257040 FS DO 3000 BY 1 STEP 480 0 ;
ROW ROW_68 CoreSite 4800 260820 N DO 3000 BY 1 STEP 480 0 ;
ROW ROW_69 CoreSite 4800 264600 FS DO 3000 BY 1 STEP 480 0 ;
ROW ROW_70 CoreSite 4800 268380 N DO 3000 BY 1 STEP 480 0 ;
ROW ROW_71 CoreSite 4800 272160 FS DO 3000 BY 1 STEP 480 0 ;
ROW ROW_72 CoreSite 4800 275940 N DO 3000 BY 1 STEP 480 0 ;
ROW ROW_73 CoreSite 4800 279720 FS DO 3000 BY 1 STEP 480 0 ;
ROW ROW_74 CoreSite 4800 283500 N DO 3000 BY 1 STEP 480 0 ;
ROW ROW_75 CoreSite 4800 287280 FS DO 3000 BY 1 STEP 480 0 ;
ROW ROW_76 CoreSite 4800 291060 N DO 3000 BY 1 STEP 480 0 ;
ROW ROW_77 CoreSite 4800 294840 FS DO 3000 BY 1 STEP 480 0 ;
ROW ROW_78 CoreSite 4800 298620 N DO 3000 BY 1 STEP 480 0 ;
ROW ROW_79 CoreSite 4800 302400 FS DO 3000 BY 1 STEP 480 0 ;
ROW ROW_80 CoreSite 4800 306180 N DO 3000 BY 1 STEP 480 0 ;
ROW ROW_81 CoreSite 4800 309960 FS DO 3000 BY 1 STEP 480 0 ;
ROW ROW_82 CoreSite 4800 313740 N DO 3000 BY 1 STEP 480 0 ;
ROW ROW_83 CoreSite 4800 317520 FS DO 3000 BY 1 STEP 480 0 ;
ROW ROW_84 CoreSite 4800 321300 N DO 3000 BY 1 STEP 480 0 ;
ROW ROW_85 CoreSite 4800 325080 FS DO 3000 BY 1 STEP 480 0 ;
ROW ROW_86 CoreSite 4800 328860 N DO 3000 BY 1 STEP 480 0 ;
ROW ROW_87 CoreSite 4800 332640 FS DO 3000 BY 1 STEP 480 0 ;
ROW ROW_88 CoreSite 4800 336420 N DO 3000 BY 1 STEP 480 0 ;
ROW ROW_89 CoreSite 4800 340200 FS DO 3000 BY 1 STEP 480 0 ;
ROW ROW_90 CoreSite 4800 343980 N DO 3000 BY 1 STEP 480 0 ;
ROW ROW_91 CoreSite 4800 347760 FS DO 3000 BY 1 STEP 480 0 ;
ROW ROW_92 CoreSite 4800 351540 N DO 3000 BY 1 STEP 480 0 ;
ROW ROW_93 CoreSite 4800 355320 FS DO 3000 BY 1 STEP 480 0 ;
ROW ROW_94 CoreSite 4800 359100 N DO 3000 BY 1 STEP 480 0 ;
ROW ROW_95 CoreSite 4800 362880 FS DO 3000 BY 1 STEP 480 0 ;
ROW ROW_96 CoreSite 4800 366660 N DO 3000 BY 1 STEP 480 0 ;
ROW ROW_97 CoreSite 4800 370440 FS DO 3000 BY 1 STEP 480 0 ;
ROW ROW_98 CoreSite 4800 374220 N DO 3000 BY 1 STEP 480 0 ;
ROW ROW_99 CoreSite 4800 378000 FS DO 3000 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - u_line_buffer.u_sram_even.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + PLACED ( 100000 150000 ) N ;
    - u_line_buffer.u_sram_odd.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + PLACED ( 790000 150000 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
