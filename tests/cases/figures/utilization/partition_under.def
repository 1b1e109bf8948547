VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW core_row_0 CoreSite 2160 1650 N DO 116 BY 1 STEP 480 0 ;
ROW core_row_1 CoreSite 2160 5430 FS DO 116 BY 1 STEP 480 0 ;
ROW core_row_2 CoreSite 2160 9210 N DO 116 BY 1 STEP 480 0 ;
ROW core_row_3 CoreSite 2160 12990 FS DO 116 BY 1 STEP 480 0 ;
ROW core_row_4 CoreSite 2160 16770 N DO 116 BY 1 STEP 480 0 ;
ROW core_row_5 CoreSite 2160 20550 FS DO 116 BY 1 STEP 480 0 ;
ROW core_row_6 CoreSite 2160 24330 N DO 116 BY 1 STEP 480 0 ;
ROW core_row_7 CoreSite 2160 28110 FS DO 116 BY 1 STEP 480 0 ;
ROW core_row_8 CoreSite 2160 31890 N DO 116 BY 1 STEP 480 0 ;
ROW core_row_9 CoreSite 2160 35670 FS DO 116 BY 1 STEP 480 0 ;
ROW core_row_10 CoreSite 2160 39450 N DO 116 BY 1 STEP 480 0 ;
ROW core_row_11 CoreSite 2160 43230 FS DO 116 BY 1 STEP 480 0 ;
ROW core_row_12 CoreSite 2160 47010 N DO 116 BY 1 STEP 480 0 ;
ROW core_row_13 CoreSite 2160 50790 FS DO 116 BY 1 STEP 480 0 ;
ROW core_row_14 CoreSite 2160 54570 N DO 116 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_bank0 bank + PLACED ( 2160 1650 ) N ;
    - u_bank1 bank + PLACED ( 26160 1650 ) N ;
    - u_inv0 sg13g2_inv_1 + PLACED ( 2160 39450 ) N ;
    - u_inv1 sg13g2_inv_1 + PLACED ( 3600 39450 ) N ;
END COMPONENTS
END DESIGN
