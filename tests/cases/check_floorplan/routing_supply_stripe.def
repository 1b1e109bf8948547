# the clean case with VDD stripes on TopMetal1 and TopMetal2 joined by a generated TopVia2 array
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN raintree ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 600000 ) ;
VIAS 1 ;
    - via_topmetal1_topmetal2 + VIARULE viagen67 + CUTSIZE 900 900 + LAYERS TopMetal1 TopVia2 TopMetal2
      + CUTSPACING 1060 1060 + ENCLOSURE 500 500 500 500 + ROWCOL 1 1 ;
END VIAS
COMPONENTS 4 ;
    - u_pad_adc_clk sg13g2_IOPadIn + FIXED ( 95000 140000 ) N ;
    - IO_BOND_u_pad_adc_clk bondpad_70x70 + FIXED ( 100000 70000 ) N ;
    - u_inv0 sg13g2_inv_1 + PLACED ( 200160 340200 ) N ;
    - u_inv1 sg13g2_inv_1 + PLACED ( 300000 340200 ) N ;
END COMPONENTS
PINS 1 ;
    - adc_clk + NET adc_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 38000 ) + FIXED ( 135000 105000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( u_inv0 VDD ) ( u_inv1 VDD )
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 190000 344000 ) ( 350000 344000 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 250000 330000 ) ( 250000 420000 )
      NEW TopMetal2 2200 + SHAPE STRIPE ( 190000 400000 ) ( 350000 400000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 250000 400000 ) via_topmetal1_topmetal2
      + USE POWER ;
    - VSS ( u_inv0 VSS ) ( u_inv1 VSS )
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 190000 340200 ) ( 350000 340200 )
      + USE GROUND ;
END SPECIALNETS
NETS 3 ;
    - adc_clk ( PIN adc_clk ) ( u_pad_adc_clk pad ) ( IO_BOND_u_pad_adc_clk pad ) + USE SIGNAL ;
    - adc_clk_core ( u_pad_adc_clk p2c ) ( u_inv0 A )
      + ROUTED Metal2 ( 135000 318000 ) ( * 345000 ) Via2_XX
      NEW Metal3 ( 135000 345000 ) ( 200500 * ) Via2_XX ( * 342000 ) Via1_XX
      + USE SIGNAL ;
    - n_mid ( u_inv0 Y ) ( u_inv1 A )
      + ROUTED Metal1 ( 200900 342000 ) Via1_XX ( * 350000 ) Via2_XX ( 220000 * ) Via3_XX
        ( * 360000 ) Via4_XX ( 300000 * ) Via4_XX ( * 350000 ) Via3_XX ( 300500 * ) Via2_XX
        ( * 342000 ) Via1_XX
      + USE SIGNAL ;
END NETS
END DESIGN
