VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN retrack ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 54240 68040 ) ;
ROW core_row_0 CoreSite 4800 3780 N DO 93 BY 1 STEP 480 0 ;
ROW core_row_1 CoreSite 4800 7560 FS DO 93 BY 1 STEP 480 0 ;
ROW core_row_2 CoreSite 4800 11340 N DO 93 BY 1 STEP 480 0 ;
ROW core_row_3 CoreSite 4800 15120 FS DO 93 BY 1 STEP 480 0 ;
ROW core_row_4 CoreSite 4800 18900 N DO 93 BY 1 STEP 480 0 ;
ROW core_row_5 CoreSite 4800 22680 FS DO 93 BY 1 STEP 480 0 ;
ROW core_row_6 CoreSite 4800 26460 N DO 93 BY 1 STEP 480 0 ;
ROW core_row_7 CoreSite 4800 30240 FS DO 93 BY 1 STEP 480 0 ;
ROW core_row_8 CoreSite 4800 34020 N DO 93 BY 1 STEP 480 0 ;
ROW core_row_9 CoreSite 4800 37800 FS DO 93 BY 1 STEP 480 0 ;
ROW core_row_10 CoreSite 4800 41580 N DO 93 BY 1 STEP 480 0 ;
ROW core_row_11 CoreSite 4800 45360 FS DO 93 BY 1 STEP 480 0 ;
ROW core_row_12 CoreSite 4800 49140 N DO 93 BY 1 STEP 480 0 ;
ROW core_row_13 CoreSite 4800 52920 FS DO 93 BY 1 STEP 480 0 ;
ROW core_row_14 CoreSite 4800 56700 N DO 93 BY 1 STEP 480 0 ;
ROW core_row_15 CoreSite 4800 60480 FS DO 93 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_sram0 sram + PLACED ( 4800 3780 ) N ;
    - u_sram1 sram + PLACED ( 24960 3780 ) N ;
    - u_inv0 sg13g2_inv_1 + PLACED ( 4800 41580 ) N ;
    - u_inv1 sg13g2_inv_1 + PLACED ( 6240 41580 ) N ;
END COMPONENTS
END DESIGN
