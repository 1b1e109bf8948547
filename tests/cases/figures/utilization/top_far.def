VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 620000 620000 ) ;
ROW core_row_0 CoreSite 250000 250000 N DO 250 BY 1 STEP 480 0 ;
ROW core_row_1 CoreSite 250000 253780 FS DO 250 BY 1 STEP 480 0 ;
ROW core_row_2 CoreSite 250000 257560 N DO 250 BY 1 STEP 480 0 ;
ROW core_row_3 CoreSite 250000 261340 FS DO 250 BY 1 STEP 480 0 ;
ROW core_row_4 CoreSite 250000 265120 N DO 250 BY 1 STEP 480 0 ;
ROW core_row_5 CoreSite 250000 268900 FS DO 250 BY 1 STEP 480 0 ;
ROW core_row_6 CoreSite 250000 272680 N DO 250 BY 1 STEP 480 0 ;
ROW core_row_7 CoreSite 250000 276460 FS DO 250 BY 1 STEP 480 0 ;
ROW core_row_8 CoreSite 250000 280240 N DO 250 BY 1 STEP 480 0 ;
ROW core_row_9 CoreSite 250000 284020 FS DO 250 BY 1 STEP 480 0 ;
ROW core_row_10 CoreSite 250000 287800 N DO 250 BY 1 STEP 480 0 ;
ROW core_row_11 CoreSite 250000 291580 FS DO 250 BY 1 STEP 480 0 ;
ROW core_row_12 CoreSite 250000 295360 N DO 250 BY 1 STEP 480 0 ;
ROW core_row_13 CoreSite 250000 299140 FS DO 250 BY 1 STEP 480 0 ;
ROW core_row_14 CoreSite 250000 302920 N DO 250 BY 1 STEP 480 0 ;
ROW core_row_15 CoreSite 250000 306700 FS DO 250 BY 1 STEP 480 0 ;
ROW core_row_16 CoreSite 250000 310480 N DO 250 BY 1 STEP 480 0 ;
ROW core_row_17 CoreSite 250000 314260 FS DO 250 BY 1 STEP 480 0 ;
ROW core_row_18 CoreSite 250000 318040 N DO 250 BY 1 STEP 480 0 ;
ROW core_row_19 CoreSite 250000 321820 FS DO 250 BY 1 STEP 480 0 ;
ROW core_row_20 CoreSite 250000 325600 N DO 250 BY 1 STEP 480 0 ;
ROW core_row_21 CoreSite 250000 329380 FS DO 250 BY 1 STEP 480 0 ;
ROW core_row_22 CoreSite 250000 333160 N DO 250 BY 1 STEP 480 0 ;
ROW core_row_23 CoreSite 250000 336940 FS DO 250 BY 1 STEP 480 0 ;
ROW core_row_24 CoreSite 250000 340720 N DO 250 BY 1 STEP 480 0 ;
ROW core_row_25 CoreSite 250000 344500 FS DO 250 BY 1 STEP 480 0 ;
ROW core_row_26 CoreSite 250000 348280 N DO 250 BY 1 STEP 480 0 ;
ROW core_row_27 CoreSite 250000 352060 FS DO 250 BY 1 STEP 480 0 ;
ROW core_row_28 CoreSite 250000 355840 N DO 250 BY 1 STEP 480 0 ;
ROW core_row_29 CoreSite 250000 359620 FS DO 250 BY 1 STEP 480 0 ;
ROW core_row_30 CoreSite 250000 363400 N DO 250 BY 1 STEP 480 0 ;
ROW core_row_31 CoreSite 250000 367180 FS DO 250 BY 1 STEP 480 0 ;
COMPONENTS 12 ;
    - u_part part + PLACED ( 300000 295460 ) N ;
    - u_store0 store_tall + PLACED ( 250000 250000 ) N ;
    - u_store1 store + PLACED ( 285000 250000 ) N ;
    - u_store2 store_short + PLACED ( 320000 250000 ) N ;
    - u_inv0 sg13g2_inv_1 + PLACED ( 355000 250000 ) N ;
    - u_inv1 sg13g2_inv_1 + PLACED ( 356440 250000 ) N ;
    - u_inv2 sg13g2_inv_1 + PLACED ( 357880 250000 ) N ;
    - u_fill sg13g2_fill_8 + PLACED ( 360000 250000 ) N ;
    - u_corner sg13g2_Corner + PLACED ( 70000 70000 ) N ;
    - u_pad sg13g2_IOPadIn + PLACED ( 270000 70000 ) N ;
    - u_pad_fill sg13g2_Filler200 + PLACED ( 350000 70000 ) N ;
    - u_bond bondpad_70x70 + PLACED ( 275000 0 ) N ;
END COMPONENTS
END DESIGN
