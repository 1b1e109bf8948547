VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW core_row_0 CoreSite 8400 7320 N DO 90 BY 1 STEP 480 0 ;
ROW core_row_1 CoreSite 8400 11100 FS DO 90 BY 1 STEP 480 0 ;
ROW core_row_2 CoreSite 8400 14880 N DO 90 BY 1 STEP 480 0 ;
ROW core_row_3 CoreSite 8400 18660 FS DO 90 BY 1 STEP 480 0 ;
ROW core_row_4 CoreSite 8400 22440 N DO 90 BY 1 STEP 480 0 ;
ROW core_row_5 CoreSite 8400 26220 FS DO 90 BY 1 STEP 480 0 ;
ROW core_row_6 CoreSite 8400 30000 N DO 90 BY 1 STEP 480 0 ;
ROW core_row_7 CoreSite 8400 33780 FS DO 90 BY 1 STEP 480 0 ;
ROW core_row_8 CoreSite 8400 37560 N DO 90 BY 1 STEP 480 0 ;
ROW core_row_9 CoreSite 8400 41340 FS DO 90 BY 1 STEP 480 0 ;
ROW core_row_10 CoreSite 8400 45120 N DO 90 BY 1 STEP 480 0 ;
ROW core_row_11 CoreSite 8400 48900 FS DO 90 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_bank0 bank + PLACED ( 8400 7320 ) N ;
    - u_bank1 bank + PLACED ( 32400 7320 ) N ;
    - u_inv0 sg13g2_inv_1 + PLACED ( 8400 45120 ) N ;
    - u_inv1 sg13g2_inv_1 + PLACED ( 9840 45120 ) N ;
END COMPONENTS
END DESIGN
