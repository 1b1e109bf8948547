VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW core_row_0 CoreSite 1200 1000 N DO 120 BY 1 STEP 480 0 ;
ROW core_row_1 CoreSite 1200 4780 FS DO 120 BY 1 STEP 480 0 ;
ROW core_row_2 CoreSite 1200 8560 N DO 120 BY 1 STEP 480 0 ;
ROW core_row_3 CoreSite 1200 12340 FS DO 120 BY 1 STEP 480 0 ;
ROW core_row_4 CoreSite 1200 16120 N DO 120 BY 1 STEP 480 0 ;
ROW core_row_5 CoreSite 1200 19900 FS DO 120 BY 1 STEP 480 0 ;
ROW core_row_6 CoreSite 1200 23680 N DO 120 BY 1 STEP 480 0 ;
ROW core_row_7 CoreSite 1200 27460 FS DO 120 BY 1 STEP 480 0 ;
ROW core_row_8 CoreSite 1200 31240 N DO 120 BY 1 STEP 480 0 ;
ROW core_row_9 CoreSite 1200 35020 FS DO 120 BY 1 STEP 480 0 ;
ROW core_row_10 CoreSite 1200 38800 N DO 120 BY 1 STEP 480 0 ;
ROW core_row_11 CoreSite 1200 42580 FS DO 120 BY 1 STEP 480 0 ;
ROW core_row_12 CoreSite 1200 46360 N DO 120 BY 1 STEP 480 0 ;
ROW core_row_13 CoreSite 1200 50140 FS DO 120 BY 1 STEP 480 0 ;
ROW core_row_14 CoreSite 1200 53920 N DO 120 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_mem0 store + PLACED ( 1200 1000 ) N ;
    - u_mem1 store + PLACED ( 31200 1000 ) N ;
    - u_inv0 sg13g2_inv_1 + PLACED ( 1200 49000 ) N ;
    - u_inv1 sg13g2_inv_1 + PLACED ( 2640 49000 ) N ;
END COMPONENTS
END DESIGN
