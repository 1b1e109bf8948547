VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW core_row_0 CoreSite 0 0 N DO 208 BY 1 STEP 480 0 ;
ROW core_row_1 CoreSite 0 3780 FS DO 208 BY 1 STEP 480 0 ;
ROW core_row_2 CoreSite 0 7560 N DO 208 BY 1 STEP 480 0 ;
ROW core_row_3 CoreSite 0 11340 FS DO 208 BY 1 STEP 480 0 ;
ROW core_row_4 CoreSite 0 15120 N DO 208 BY 1 STEP 480 0 ;
ROW core_row_5 CoreSite 0 18900 FS DO 208 BY 1 STEP 480 0 ;
ROW core_row_6 CoreSite 0 22680 N DO 208 BY 1 STEP 480 0 ;
ROW core_row_7 CoreSite 0 26460 FS DO 208 BY 1 STEP 480 0 ;
ROW core_row_8 CoreSite 0 30240 N DO 208 BY 1 STEP 480 0 ;
ROW core_row_9 CoreSite 0 34020 FS DO 208 BY 1 STEP 480 0 ;
ROW core_row_10 CoreSite 0 37800 N DO 208 BY 1 STEP 480 0 ;
ROW core_row_11 CoreSite 0 41580 FS DO 208 BY 1 STEP 480 0 ;
ROW core_row_12 CoreSite 0 45360 N DO 208 BY 1 STEP 480 0 ;
ROW core_row_13 CoreSite 0 49140 FS DO 208 BY 1 STEP 480 0 ;
ROW core_row_14 CoreSite 0 52920 N DO 208 BY 1 STEP 480 0 ;
ROW core_row_15 CoreSite 0 56700 FS DO 208 BY 1 STEP 480 0 ;
ROW core_row_16 CoreSite 0 60480 N DO 208 BY 1 STEP 480 0 ;
ROW core_row_17 CoreSite 0 64260 FS DO 208 BY 1 STEP 480 0 ;
ROW core_row_18 CoreSite 0 68040 N DO 208 BY 1 STEP 480 0 ;
ROW core_row_19 CoreSite 0 71820 FS DO 208 BY 1 STEP 480 0 ;
ROW core_row_20 CoreSite 0 75600 N DO 208 BY 1 STEP 480 0 ;
ROW core_row_21 CoreSite 0 79380 FS DO 208 BY 1 STEP 480 0 ;
ROW core_row_22 CoreSite 0 83160 N DO 208 BY 1 STEP 480 0 ;
ROW core_row_23 CoreSite 0 86940 FS DO 208 BY 1 STEP 480 0 ;
ROW core_row_24 CoreSite 0 90720 N DO 208 BY 1 STEP 480 0 ;
ROW core_row_25 CoreSite 0 94500 FS DO 208 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - u_part part + PLACED ( 39840 38280 ) N ;
    - u_store store_tall + PLACED ( 0 0 ) N ;
    - u_inv0 sg13g2_inv_1 + PLACED ( 30240 0 ) N ;
    - u_inv1 sg13g2_inv_1 + PLACED ( 31680 0 ) N ;
    - u_inv2 sg13g2_inv_1 + PLACED ( 33120 0 ) N ;
    - u_fill sg13g2_fill_8 + PLACED ( 34560 0 ) N ;
END COMPONENTS
END DESIGN
