VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW core_row_0 CoreSite 6000 5430 N DO 100 BY 1 STEP 480 0 ;
ROW core_row_1 CoreSite 6000 9210 FS DO 100 BY 1 STEP 480 0 ;
ROW core_row_2 CoreSite 6000 12990 N DO 100 BY 1 STEP 480 0 ;
ROW core_row_3 CoreSite 6000 16770 FS DO 100 BY 1 STEP 480 0 ;
ROW core_row_4 CoreSite 6000 20550 N DO 100 BY 1 STEP 480 0 ;
ROW core_row_5 CoreSite 6000 24330 FS DO 100 BY 1 STEP 480 0 ;
ROW core_row_6 CoreSite 6000 28110 N DO 100 BY 1 STEP 480 0 ;
ROW core_row_7 CoreSite 6000 31890 FS DO 100 BY 1 STEP 480 0 ;
ROW core_row_8 CoreSite 6000 35670 N DO 100 BY 1 STEP 480 0 ;
ROW core_row_9 CoreSite 6000 39450 FS DO 100 BY 1 STEP 480 0 ;
ROW core_row_10 CoreSite 6000 43230 N DO 100 BY 1 STEP 480 0 ;
ROW core_row_11 CoreSite 6000 47010 FS DO 100 BY 1 STEP 480 0 ;
ROW core_row_12 CoreSite 6000 50790 N DO 100 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_bank0 bank + PLACED ( 6000 5430 ) N ;
    - u_bank1 bank + PLACED ( 30000 5430 ) N ;
    - u_inv0 sg13g2_inv_1 + PLACED ( 6000 43230 ) N ;
    - u_inv1 sg13g2_inv_1 + PLACED ( 7440 43230 ) N ;
END COMPONENTS
END DESIGN
