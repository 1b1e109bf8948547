# the clean case with a wire of n_mid on TopMetal1
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN raintree ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 600000 ) ;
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
      NEW TopMetal1 ( 260000 355000 ) ( * 380000 )
      + USE SIGNAL ;
END NETS
END DESIGN
