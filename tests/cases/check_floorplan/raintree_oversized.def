VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN raintree ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 144960 151200 ) ;
ROW core_row_0 CoreSite 10080 11340 N DO 260 BY 1 STEP 480 0 ;
ROW core_row_1 CoreSite 10080 15120 FS DO 260 BY 1 STEP 480 0 ;
ROW core_row_2 CoreSite 10080 18900 N DO 260 BY 1 STEP 480 0 ;
ROW core_row_3 CoreSite 10080 22680 FS DO 260 BY 1 STEP 480 0 ;
ROW core_row_4 CoreSite 10080 26460 N DO 260 BY 1 STEP 480 0 ;
ROW core_row_5 CoreSite 10080 30240 FS DO 260 BY 1 STEP 480 0 ;
ROW core_row_6 CoreSite 10080 34020 N DO 260 BY 1 STEP 480 0 ;
ROW core_row_7 CoreSite 10080 37800 FS DO 260 BY 1 STEP 480 0 ;
ROW core_row_8 CoreSite 10080 41580 N DO 260 BY 1 STEP 480 0 ;
ROW core_row_9 CoreSite 10080 45360 FS DO 260 BY 1 STEP 480 0 ;
ROW core_row_10 CoreSite 10080 49140 N DO 260 BY 1 STEP 480 0 ;
ROW core_row_11 CoreSite 10080 52920 FS DO 260 BY 1 STEP 480 0 ;
ROW core_row_12 CoreSite 10080 56700 N DO 260 BY 1 STEP 480 0 ;
ROW core_row_13 CoreSite 10080 60480 FS DO 260 BY 1 STEP 480 0 ;
ROW core_row_14 CoreSite 10080 64260 N DO 260 BY 1 STEP 480 0 ;
ROW core_row_15 CoreSite 10080 68040 FS DO 260 BY 1 STEP 480 0 ;
ROW core_row_16 CoreSite 10080 71820 N DO 260 BY 1 STEP 480 0 ;
ROW core_row_17 CoreSite 10080 75600 FS DO 260 BY 1 STEP 480 0 ;
ROW core_row_18 CoreSite 10080 79380 N DO 260 BY 1 STEP 480 0 ;
ROW core_row_19 CoreSite 10080 83160 FS DO 260 BY 1 STEP 480 0 ;
ROW core_row_20 CoreSite 10080 86940 N DO 260 BY 1 STEP 480 0 ;
ROW core_row_21 CoreSite 10080 90720 FS DO 260 BY 1 STEP 480 0 ;
ROW core_row_22 CoreSite 10080 94500 N DO 260 BY 1 STEP 480 0 ;
ROW core_row_23 CoreSite 10080 98280 FS DO 260 BY 1 STEP 480 0 ;
ROW core_row_24 CoreSite 10080 102060 N DO 260 BY 1 STEP 480 0 ;
ROW core_row_25 CoreSite 10080 105840 FS DO 260 BY 1 STEP 480 0 ;
ROW core_row_26 CoreSite 10080 109620 N DO 260 BY 1 STEP 480 0 ;
ROW core_row_27 CoreSite 10080 113400 FS DO 260 BY 1 STEP 480 0 ;
ROW core_row_28 CoreSite 10080 117180 N DO 260 BY 1 STEP 480 0 ;
ROW core_row_29 CoreSite 10080 120960 FS DO 260 BY 1 STEP 480 0 ;
ROW core_row_30 CoreSite 10080 124740 N DO 260 BY 1 STEP 480 0 ;
ROW core_row_31 CoreSite 10080 128520 FS DO 260 BY 1 STEP 480 0 ;
ROW core_row_32 CoreSite 10080 132300 N DO 260 BY 1 STEP 480 0 ;
ROW core_row_33 CoreSite 10080 136080 FS DO 260 BY 1 STEP 480 0 ;
COMPONENTS 7 ;
    - u_retrack retrack + PLACED ( 64320 69860 ) N ;
    - u_sram0 sram_large + PLACED ( 10080 11340 ) N ;
    - u_sram1 sram + PLACED ( 52000 11340 ) N ;
    - u_sram2 sram + PLACED ( 74000 11340 ) N ;
    - u_sram3 sram + PLACED ( 96000 11340 ) N ;
    - u_inv0 sg13g2_inv_1 + PLACED ( 118000 11340 ) N ;
    - u_inv1 sg13g2_inv_1 + PLACED ( 119440 11340 ) N ;
END COMPONENTS
END DESIGN
