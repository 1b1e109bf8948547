# the ring with res_data[1] moved 40 um onto res_data[0]
# Written by tests/cases/pad_list/make_cases.py. Do not edit.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN raintree ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2800000 2800000 ) ;
COMPONENTS 132 ;
- u_pad_clk sg13g2_IOPadIn + PLACED ( 140000 340000 ) FE ;
- IO_BOND_u_pad_clk bondpad_70x70 + PLACED ( 70000 345000 ) FE ;
- u_pad_adc_clk sg13g2_IOPadIn + PLACED ( 140000 440000 ) FE ;
- IO_BOND_u_pad_adc_clk bondpad_70x70 + PLACED ( 70000 445000 ) FE ;
- u_pad_adc_frame sg13g2_IOPadIn + PLACED ( 140000 540000 ) FE ;
- IO_BOND_u_pad_adc_frame bondpad_70x70 + PLACED ( 70000 545000 ) FE ;
- u_pad_adc_data_0 sg13g2_IOPadIn + PLACED ( 140000 640000 ) FE ;
- IO_BOND_u_pad_adc_data_0 bondpad_70x70 + PLACED ( 70000 645000 ) FE ;
- u_pad_adc_data_1 sg13g2_IOPadIn + PLACED ( 140000 740000 ) FE ;
- IO_BOND_u_pad_adc_data_1 bondpad_70x70 + PLACED ( 70000 745000 ) FE ;
- u_pad_adc_data_2 sg13g2_IOPadIn + PLACED ( 140000 840000 ) FE ;
- IO_BOND_u_pad_adc_data_2 bondpad_70x70 + PLACED ( 70000 845000 ) FE ;
- u_pad_adc_data_3 sg13g2_IOPadIn + PLACED ( 140000 940000 ) FE ;
- IO_BOND_u_pad_adc_data_3 bondpad_70x70 + PLACED ( 70000 945000 ) FE ;
- u_pad_adc_data_4 sg13g2_IOPadIn + PLACED ( 140000 1040000 ) FE ;
- IO_BOND_u_pad_adc_data_4 bondpad_70x70 + PLACED ( 70000 1045000 ) FE ;
- u_pad_VSS_west sg13g2_IOPadVss + PLACED ( 140000 1140000 ) FE ;
- IO_BOND_u_pad_VSS_west bondpad_70x70 + PLACED ( 70000 1145000 ) FE ;
- u_pad_VDD_west sg13g2_IOPadVdd + PLACED ( 140000 1240000 ) FE ;
- IO_BOND_u_pad_VDD_west bondpad_70x70 + PLACED ( 70000 1245000 ) FE ;
- u_pad_IOVSS_west sg13g2_IOPadIOVss + PLACED ( 140000 1340000 ) FE ;
- IO_BOND_u_pad_IOVSS_west bondpad_70x70 + PLACED ( 70000 1345000 ) FE ;
- u_pad_IOVDD_west sg13g2_IOPadIOVdd + PLACED ( 140000 1440000 ) FE ;
- IO_BOND_u_pad_IOVDD_west bondpad_70x70 + PLACED ( 70000 1445000 ) FE ;
- u_pad_adc_data_5 sg13g2_IOPadIn + PLACED ( 140000 1540000 ) FE ;
- IO_BOND_u_pad_adc_data_5 bondpad_70x70 + PLACED ( 70000 1545000 ) FE ;
- u_pad_adc_data_6 sg13g2_IOPadIn + PLACED ( 140000 1640000 ) FE ;
- IO_BOND_u_pad_adc_data_6 bondpad_70x70 + PLACED ( 70000 1645000 ) FE ;
- u_pad_adc_data_7 sg13g2_IOPadIn + PLACED ( 140000 1740000 ) FE ;
- IO_BOND_u_pad_adc_data_7 bondpad_70x70 + PLACED ( 70000 1745000 ) FE ;
- u_pad_adc_data_8 sg13g2_IOPadIn + PLACED ( 140000 1840000 ) FE ;
- IO_BOND_u_pad_adc_data_8 bondpad_70x70 + PLACED ( 70000 1845000 ) FE ;
- u_pad_adc_data_9 sg13g2_IOPadIn + PLACED ( 140000 1940000 ) FE ;
- IO_BOND_u_pad_adc_data_9 bondpad_70x70 + PLACED ( 70000 1945000 ) FE ;
- u_pad_adc_data_10 sg13g2_IOPadIn + PLACED ( 140000 2040000 ) FE ;
- IO_BOND_u_pad_adc_data_10 bondpad_70x70 + PLACED ( 70000 2045000 ) FE ;
- u_pad_adc_data_11 sg13g2_IOPadIn + PLACED ( 140000 2140000 ) FE ;
- IO_BOND_u_pad_adc_data_11 bondpad_70x70 + PLACED ( 70000 2145000 ) FE ;
- u_pad_prf_sync sg13g2_IOPadIn + PLACED ( 340000 140000 ) N ;
- IO_BOND_u_pad_prf_sync bondpad_70x70 + PLACED ( 345000 70000 ) N ;
- u_pad_rg_data_0 sg13g2_IOPadOut16mA + PLACED ( 440000 140000 ) N ;
- IO_BOND_u_pad_rg_data_0 bondpad_70x70 + PLACED ( 445000 70000 ) N ;
- u_pad_rg_data_1 sg13g2_IOPadOut16mA + PLACED ( 540000 140000 ) N ;
- IO_BOND_u_pad_rg_data_1 bondpad_70x70 + PLACED ( 545000 70000 ) N ;
- u_pad_rg_data_2 sg13g2_IOPadOut16mA + PLACED ( 640000 140000 ) N ;
- IO_BOND_u_pad_rg_data_2 bondpad_70x70 + PLACED ( 645000 70000 ) N ;
- u_pad_rg_data_3 sg13g2_IOPadOut16mA + PLACED ( 740000 140000 ) N ;
- IO_BOND_u_pad_rg_data_3 bondpad_70x70 + PLACED ( 745000 70000 ) N ;
- u_pad_rg_data_4 sg13g2_IOPadOut16mA + PLACED ( 840000 140000 ) N ;
- IO_BOND_u_pad_rg_data_4 bondpad_70x70 + PLACED ( 845000 70000 ) N ;
- u_pad_rg_data_5 sg13g2_IOPadOut16mA + PLACED ( 940000 140000 ) N ;
- IO_BOND_u_pad_rg_data_5 bondpad_70x70 + PLACED ( 945000 70000 ) N ;
- u_pad_VSS_south sg13g2_IOPadVss + PLACED ( 1040000 140000 ) N ;
- IO_BOND_u_pad_VSS_south bondpad_70x70 + PLACED ( 1045000 70000 ) N ;
- u_pad_VDD_south sg13g2_IOPadVdd + PLACED ( 1140000 140000 ) N ;
- IO_BOND_u_pad_VDD_south bondpad_70x70 + PLACED ( 1145000 70000 ) N ;
- u_pad_IOVSS_south sg13g2_IOPadIOVss + PLACED ( 1240000 140000 ) N ;
- IO_BOND_u_pad_IOVSS_south bondpad_70x70 + PLACED ( 1245000 70000 ) N ;
- u_pad_IOVDD_south sg13g2_IOPadIOVdd + PLACED ( 1340000 140000 ) N ;
- IO_BOND_u_pad_IOVDD_south bondpad_70x70 + PLACED ( 1345000 70000 ) N ;
- u_pad_rg_clk sg13g2_IOPadOut16mA + PLACED ( 1440000 140000 ) N ;
- IO_BOND_u_pad_rg_clk bondpad_70x70 + PLACED ( 1445000 70000 ) N ;
- u_pad_rg_strobe sg13g2_IOPadOut16mA + PLACED ( 1540000 140000 ) N ;
- IO_BOND_u_pad_rg_strobe bondpad_70x70 + PLACED ( 1545000 70000 ) N ;
- u_pad_rg_data_6 sg13g2_IOPadOut16mA + PLACED ( 1640000 140000 ) N ;
- IO_BOND_u_pad_rg_data_6 bondpad_70x70 + PLACED ( 1645000 70000 ) N ;
- u_pad_rg_data_7 sg13g2_IOPadOut16mA + PLACED ( 1740000 140000 ) N ;
- IO_BOND_u_pad_rg_data_7 bondpad_70x70 + PLACED ( 1745000 70000 ) N ;
- u_pad_rg_data_8 sg13g2_IOPadOut16mA + PLACED ( 1840000 140000 ) N ;
- IO_BOND_u_pad_rg_data_8 bondpad_70x70 + PLACED ( 1845000 70000 ) N ;
- u_pad_rg_data_9 sg13g2_IOPadOut16mA + PLACED ( 1940000 140000 ) N ;
- IO_BOND_u_pad_rg_data_9 bondpad_70x70 + PLACED ( 1945000 70000 ) N ;
- u_pad_rg_data_10 sg13g2_IOPadOut16mA + PLACED ( 2040000 140000 ) N ;
- IO_BOND_u_pad_rg_data_10 bondpad_70x70 + PLACED ( 2045000 70000 ) N ;
- u_pad_rg_data_11 sg13g2_IOPadOut16mA + PLACED ( 2140000 140000 ) N ;
- IO_BOND_u_pad_rg_data_11 bondpad_70x70 + PLACED ( 2145000 70000 ) N ;
- u_pad_res_data_0 sg13g2_IOPadOut16mA + PLACED ( 2480000 340000 ) W ;
- IO_BOND_u_pad_res_data_0 bondpad_70x70 + PLACED ( 2660000 345000 ) W ;
- u_pad_res_data_1 sg13g2_IOPadOut16mA + PLACED ( 2480000 400000 ) W ;
- IO_BOND_u_pad_res_data_1 bondpad_70x70 + PLACED ( 2660000 405000 ) W ;
- u_pad_res_data_2 sg13g2_IOPadOut16mA + PLACED ( 2480000 540000 ) W ;
- IO_BOND_u_pad_res_data_2 bondpad_70x70 + PLACED ( 2660000 545000 ) W ;
- u_pad_res_data_3 sg13g2_IOPadOut16mA + PLACED ( 2480000 640000 ) W ;
- IO_BOND_u_pad_res_data_3 bondpad_70x70 + PLACED ( 2660000 645000 ) W ;
- u_pad_res_clk sg13g2_IOPadOut16mA + PLACED ( 2480000 740000 ) W ;
- IO_BOND_u_pad_res_clk bondpad_70x70 + PLACED ( 2660000 745000 ) W ;
- u_pad_res_valid sg13g2_IOPadOut16mA + PLACED ( 2480000 840000 ) W ;
- IO_BOND_u_pad_res_valid bondpad_70x70 + PLACED ( 2660000 845000 ) W ;
- u_pad_VSS_east sg13g2_IOPadVss + PLACED ( 2480000 940000 ) W ;
- IO_BOND_u_pad_VSS_east bondpad_70x70 + PLACED ( 2660000 945000 ) W ;
- u_pad_VDD_east sg13g2_IOPadVdd + PLACED ( 2480000 1040000 ) W ;
- IO_BOND_u_pad_VDD_east bondpad_70x70 + PLACED ( 2660000 1045000 ) W ;
- u_pad_IOVSS_east sg13g2_IOPadIOVss + PLACED ( 2480000 1140000 ) W ;
- IO_BOND_u_pad_IOVSS_east bondpad_70x70 + PLACED ( 2660000 1145000 ) W ;
- u_pad_IOVDD_east sg13g2_IOPadIOVdd + PLACED ( 2480000 1240000 ) W ;
- IO_BOND_u_pad_IOVDD_east bondpad_70x70 + PLACED ( 2660000 1245000 ) W ;
- u_pad_res_data_4 sg13g2_IOPadOut16mA + PLACED ( 2480000 1340000 ) W ;
- IO_BOND_u_pad_res_data_4 bondpad_70x70 + PLACED ( 2660000 1345000 ) W ;
- u_pad_res_data_5 sg13g2_IOPadOut16mA + PLACED ( 2480000 1440000 ) W ;
- IO_BOND_u_pad_res_data_5 bondpad_70x70 + PLACED ( 2660000 1445000 ) W ;
- u_pad_res_data_6 sg13g2_IOPadOut16mA + PLACED ( 2480000 1540000 ) W ;
- IO_BOND_u_pad_res_data_6 bondpad_70x70 + PLACED ( 2660000 1545000 ) W ;
- u_pad_res_data_7 sg13g2_IOPadOut16mA + PLACED ( 2480000 1640000 ) W ;
- IO_BOND_u_pad_res_data_7 bondpad_70x70 + PLACED ( 2660000 1645000 ) W ;
- u_pad_status sg13g2_IOPadOut16mA + PLACED ( 340000 2480000 ) FS ;
- IO_BOND_u_pad_status bondpad_70x70 + PLACED ( 345000 2660000 ) FS ;
- u_pad_scan_en sg13g2_IOPadIn + PLACED ( 440000 2480000 ) FS ;
- IO_BOND_u_pad_scan_en bondpad_70x70 + PLACED ( 445000 2660000 ) FS ;
- u_pad_test_mode sg13g2_IOPadIn + PLACED ( 540000 2480000 ) FS ;
- IO_BOND_u_pad_test_mode bondpad_70x70 + PLACED ( 545000 2660000 ) FS ;
- u_pad_rst_n sg13g2_IOPadIn + PLACED ( 640000 2480000 ) FS ;
- IO_BOND_u_pad_rst_n bondpad_70x70 + PLACED ( 645000 2660000 ) FS ;
- u_pad_cmd_clk sg13g2_IOPadIn + PLACED ( 740000 2480000 ) FS ;
- IO_BOND_u_pad_cmd_clk bondpad_70x70 + PLACED ( 745000 2660000 ) FS ;
- u_pad_VSS_north sg13g2_IOPadVss + PLACED ( 840000 2480000 ) FS ;
- IO_BOND_u_pad_VSS_north bondpad_70x70 + PLACED ( 845000 2660000 ) FS ;
- u_pad_VDD_north sg13g2_IOPadVdd + PLACED ( 940000 2480000 ) FS ;
- IO_BOND_u_pad_VDD_north bondpad_70x70 + PLACED ( 945000 2660000 ) FS ;
- u_pad_IOVSS_north sg13g2_IOPadIOVss + PLACED ( 1040000 2480000 ) FS ;
- IO_BOND_u_pad_IOVSS_north bondpad_70x70 + PLACED ( 1045000 2660000 ) FS ;
- u_pad_IOVDD_north sg13g2_IOPadIOVdd + PLACED ( 1140000 2480000 ) FS ;
- IO_BOND_u_pad_IOVDD_north bondpad_70x70 + PLACED ( 1145000 2660000 ) FS ;
- u_pad_cmd_valid sg13g2_IOPadIn + PLACED ( 1240000 2480000 ) FS ;
- IO_BOND_u_pad_cmd_valid bondpad_70x70 + PLACED ( 1245000 2660000 ) FS ;
- u_pad_cmd_data_0 sg13g2_IOPadIn + PLACED ( 1340000 2480000 ) FS ;
- IO_BOND_u_pad_cmd_data_0 bondpad_70x70 + PLACED ( 1345000 2660000 ) FS ;
- u_pad_cmd_data_1 sg13g2_IOPadIn + PLACED ( 1440000 2480000 ) FS ;
- IO_BOND_u_pad_cmd_data_1 bondpad_70x70 + PLACED ( 1445000 2660000 ) FS ;
- u_pad_cmd_data_2 sg13g2_IOPadIn + PLACED ( 1540000 2480000 ) FS ;
- IO_BOND_u_pad_cmd_data_2 bondpad_70x70 + PLACED ( 1545000 2660000 ) FS ;
- u_pad_cmd_data_3 sg13g2_IOPadIn + PLACED ( 1640000 2480000 ) FS ;
- IO_BOND_u_pad_cmd_data_3 bondpad_70x70 + PLACED ( 1645000 2660000 ) FS ;
END COMPONENTS
PINS 54 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
- adc_clk + NET adc_clk + DIRECTION INPUT + USE SIGNAL ;
- adc_frame + NET adc_frame + DIRECTION INPUT + USE SIGNAL ;
- adc_data[0] + NET adc_data[0] + DIRECTION INPUT + USE SIGNAL ;
- adc_data[1] + NET adc_data[1] + DIRECTION INPUT + USE SIGNAL ;
- adc_data[2] + NET adc_data[2] + DIRECTION INPUT + USE SIGNAL ;
- adc_data[3] + NET adc_data[3] + DIRECTION INPUT + USE SIGNAL ;
- adc_data[4] + NET adc_data[4] + DIRECTION INPUT + USE SIGNAL ;
- adc_data[5] + NET adc_data[5] + DIRECTION INPUT + USE SIGNAL ;
- adc_data[6] + NET adc_data[6] + DIRECTION INPUT + USE SIGNAL ;
- adc_data[7] + NET adc_data[7] + DIRECTION INPUT + USE SIGNAL ;
- adc_data[8] + NET adc_data[8] + DIRECTION INPUT + USE SIGNAL ;
- adc_data[9] + NET adc_data[9] + DIRECTION INPUT + USE SIGNAL ;
- adc_data[10] + NET adc_data[10] + DIRECTION INPUT + USE SIGNAL ;
- adc_data[11] + NET adc_data[11] + DIRECTION INPUT + USE SIGNAL ;
- prf_sync + NET prf_sync + DIRECTION INPUT + USE SIGNAL ;
- rg_data[0] + NET rg_data[0] + DIRECTION OUTPUT + USE SIGNAL ;
- rg_data[1] + NET rg_data[1] + DIRECTION OUTPUT + USE SIGNAL ;
- rg_data[2] + NET rg_data[2] + DIRECTION OUTPUT + USE SIGNAL ;
- rg_data[3] + NET rg_data[3] + DIRECTION OUTPUT + USE SIGNAL ;
- rg_data[4] + NET rg_data[4] + DIRECTION OUTPUT + USE SIGNAL ;
- rg_data[5] + NET rg_data[5] + DIRECTION OUTPUT + USE SIGNAL ;
- rg_clk + NET rg_clk + DIRECTION OUTPUT + USE SIGNAL ;
- rg_strobe + NET rg_strobe + DIRECTION OUTPUT + USE SIGNAL ;
- rg_data[6] + NET rg_data[6] + DIRECTION OUTPUT + USE SIGNAL ;
- rg_data[7] + NET rg_data[7] + DIRECTION OUTPUT + USE SIGNAL ;
- rg_data[8] + NET rg_data[8] + DIRECTION OUTPUT + USE SIGNAL ;
- rg_data[9] + NET rg_data[9] + DIRECTION OUTPUT + USE SIGNAL ;
- rg_data[10] + NET rg_data[10] + DIRECTION OUTPUT + USE SIGNAL ;
- rg_data[11] + NET rg_data[11] + DIRECTION OUTPUT + USE SIGNAL ;
- res_data[0] + NET res_data[0] + DIRECTION OUTPUT + USE SIGNAL ;
- res_data[1] + NET res_data[1] + DIRECTION OUTPUT + USE SIGNAL ;
- res_data[2] + NET res_data[2] + DIRECTION OUTPUT + USE SIGNAL ;
- res_data[3] + NET res_data[3] + DIRECTION OUTPUT + USE SIGNAL ;
- res_clk + NET res_clk + DIRECTION OUTPUT + USE SIGNAL ;
- res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL ;
- res_data[4] + NET res_data[4] + DIRECTION OUTPUT + USE SIGNAL ;
- res_data[5] + NET res_data[5] + DIRECTION OUTPUT + USE SIGNAL ;
- res_data[6] + NET res_data[6] + DIRECTION OUTPUT + USE SIGNAL ;
- res_data[7] + NET res_data[7] + DIRECTION OUTPUT + USE SIGNAL ;
- status + NET status + DIRECTION OUTPUT + USE SIGNAL ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
- test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
- cmd_clk + NET cmd_clk + DIRECTION INPUT + USE SIGNAL ;
- cmd_valid + NET cmd_valid + DIRECTION INPUT + USE SIGNAL ;
- cmd_data[0] + NET cmd_data[0] + DIRECTION INPUT + USE SIGNAL ;
- cmd_data[1] + NET cmd_data[1] + DIRECTION INPUT + USE SIGNAL ;
- cmd_data[2] + NET cmd_data[2] + DIRECTION INPUT + USE SIGNAL ;
- cmd_data[3] + NET cmd_data[3] + DIRECTION INPUT + USE SIGNAL ;
- vdd_ring + NET vdd_ring + SPECIAL + DIRECTION INOUT + USE POWER ;
- vss_ring + NET vss_ring + SPECIAL + DIRECTION INOUT + USE GROUND ;
- iovdd_ring + NET iovdd_ring + SPECIAL + DIRECTION INOUT + USE POWER ;
- iovss_ring + NET iovss_ring + SPECIAL + DIRECTION INOUT + USE GROUND ;
END PINS
SPECIALNETS 4 ;
- vss_ring ( PIN vss_ring ) ( u_pad_VSS_west vss ) ( IO_BOND_u_pad_VSS_west pad ) ( u_pad_VSS_south vss ) ( IO_BOND_u_pad_VSS_south pad ) ( u_pad_VSS_east vss ) ( IO_BOND_u_pad_VSS_east pad ) ( u_pad_VSS_north vss ) ( IO_BOND_u_pad_VSS_north pad ) + USE GROUND ;
- vdd_ring ( PIN vdd_ring ) ( u_pad_VDD_west vdd ) ( IO_BOND_u_pad_VDD_west pad ) ( u_pad_VDD_south vdd ) ( IO_BOND_u_pad_VDD_south pad ) ( u_pad_VDD_east vdd ) ( IO_BOND_u_pad_VDD_east pad ) ( u_pad_VDD_north vdd ) ( IO_BOND_u_pad_VDD_north pad ) + USE POWER ;
- iovss_ring ( PIN iovss_ring ) ( u_pad_IOVSS_west iovss ) ( IO_BOND_u_pad_IOVSS_west pad ) ( u_pad_IOVSS_south iovss ) ( IO_BOND_u_pad_IOVSS_south pad ) ( u_pad_IOVSS_east iovss ) ( IO_BOND_u_pad_IOVSS_east pad ) ( u_pad_IOVSS_north iovss ) ( IO_BOND_u_pad_IOVSS_north pad ) + USE GROUND ;
- iovdd_ring ( PIN iovdd_ring ) ( u_pad_IOVDD_west iovdd ) ( IO_BOND_u_pad_IOVDD_west pad ) ( u_pad_IOVDD_south iovdd ) ( IO_BOND_u_pad_IOVDD_south pad ) ( u_pad_IOVDD_east iovdd ) ( IO_BOND_u_pad_IOVDD_east pad ) ( u_pad_IOVDD_north iovdd ) ( IO_BOND_u_pad_IOVDD_north pad ) + USE POWER ;
END SPECIALNETS
NETS 50 ;
- clk ( PIN clk ) ( u_pad_clk pad ) ( IO_BOND_u_pad_clk pad ) ;
- adc_clk ( PIN adc_clk ) ( u_pad_adc_clk pad ) ( IO_BOND_u_pad_adc_clk pad ) ;
- adc_frame ( PIN adc_frame ) ( u_pad_adc_frame pad ) ( IO_BOND_u_pad_adc_frame pad ) ;
- adc_data[0] ( PIN adc_data[0] ) ( u_pad_adc_data_0 pad ) ( IO_BOND_u_pad_adc_data_0 pad ) ;
- adc_data[1] ( PIN adc_data[1] ) ( u_pad_adc_data_1 pad ) ( IO_BOND_u_pad_adc_data_1 pad ) ;
- adc_data[2] ( PIN adc_data[2] ) ( u_pad_adc_data_2 pad ) ( IO_BOND_u_pad_adc_data_2 pad ) ;
- adc_data[3] ( PIN adc_data[3] ) ( u_pad_adc_data_3 pad ) ( IO_BOND_u_pad_adc_data_3 pad ) ;
- adc_data[4] ( PIN adc_data[4] ) ( u_pad_adc_data_4 pad ) ( IO_BOND_u_pad_adc_data_4 pad ) ;
- adc_data[5] ( PIN adc_data[5] ) ( u_pad_adc_data_5 pad ) ( IO_BOND_u_pad_adc_data_5 pad ) ;
- adc_data[6] ( PIN adc_data[6] ) ( u_pad_adc_data_6 pad ) ( IO_BOND_u_pad_adc_data_6 pad ) ;
- adc_data[7] ( PIN adc_data[7] ) ( u_pad_adc_data_7 pad ) ( IO_BOND_u_pad_adc_data_7 pad ) ;
- adc_data[8] ( PIN adc_data[8] ) ( u_pad_adc_data_8 pad ) ( IO_BOND_u_pad_adc_data_8 pad ) ;
- adc_data[9] ( PIN adc_data[9] ) ( u_pad_adc_data_9 pad ) ( IO_BOND_u_pad_adc_data_9 pad ) ;
- adc_data[10] ( PIN adc_data[10] ) ( u_pad_adc_data_10 pad ) ( IO_BOND_u_pad_adc_data_10 pad ) ;
- adc_data[11] ( PIN adc_data[11] ) ( u_pad_adc_data_11 pad ) ( IO_BOND_u_pad_adc_data_11 pad ) ;
- prf_sync ( PIN prf_sync ) ( u_pad_prf_sync pad ) ( IO_BOND_u_pad_prf_sync pad ) ;
- rg_data[0] ( PIN rg_data[0] ) ( u_pad_rg_data_0 pad ) ( IO_BOND_u_pad_rg_data_0 pad ) ;
- rg_data[1] ( PIN rg_data[1] ) ( u_pad_rg_data_1 pad ) ( IO_BOND_u_pad_rg_data_1 pad ) ;
- rg_data[2] ( PIN rg_data[2] ) ( u_pad_rg_data_2 pad ) ( IO_BOND_u_pad_rg_data_2 pad ) ;
- rg_data[3] ( PIN rg_data[3] ) ( u_pad_rg_data_3 pad ) ( IO_BOND_u_pad_rg_data_3 pad ) ;
- rg_data[4] ( PIN rg_data[4] ) ( u_pad_rg_data_4 pad ) ( IO_BOND_u_pad_rg_data_4 pad ) ;
- rg_data[5] ( PIN rg_data[5] ) ( u_pad_rg_data_5 pad ) ( IO_BOND_u_pad_rg_data_5 pad ) ;
- rg_clk ( PIN rg_clk ) ( u_pad_rg_clk pad ) ( IO_BOND_u_pad_rg_clk pad ) ;
- rg_strobe ( PIN rg_strobe ) ( u_pad_rg_strobe pad ) ( IO_BOND_u_pad_rg_strobe pad ) ;
- rg_data[6] ( PIN rg_data[6] ) ( u_pad_rg_data_6 pad ) ( IO_BOND_u_pad_rg_data_6 pad ) ;
- rg_data[7] ( PIN rg_data[7] ) ( u_pad_rg_data_7 pad ) ( IO_BOND_u_pad_rg_data_7 pad ) ;
- rg_data[8] ( PIN rg_data[8] ) ( u_pad_rg_data_8 pad ) ( IO_BOND_u_pad_rg_data_8 pad ) ;
- rg_data[9] ( PIN rg_data[9] ) ( u_pad_rg_data_9 pad ) ( IO_BOND_u_pad_rg_data_9 pad ) ;
- rg_data[10] ( PIN rg_data[10] ) ( u_pad_rg_data_10 pad ) ( IO_BOND_u_pad_rg_data_10 pad ) ;
- rg_data[11] ( PIN rg_data[11] ) ( u_pad_rg_data_11 pad ) ( IO_BOND_u_pad_rg_data_11 pad ) ;
- res_data[0] ( PIN res_data[0] ) ( u_pad_res_data_0 pad ) ( IO_BOND_u_pad_res_data_0 pad ) ;
- res_data[1] ( PIN res_data[1] ) ( u_pad_res_data_1 pad ) ( IO_BOND_u_pad_res_data_1 pad ) ;
- res_data[2] ( PIN res_data[2] ) ( u_pad_res_data_2 pad ) ( IO_BOND_u_pad_res_data_2 pad ) ;
- res_data[3] ( PIN res_data[3] ) ( u_pad_res_data_3 pad ) ( IO_BOND_u_pad_res_data_3 pad ) ;
- res_clk ( PIN res_clk ) ( u_pad_res_clk pad ) ( IO_BOND_u_pad_res_clk pad ) ;
- res_valid ( PIN res_valid ) ( u_pad_res_valid pad ) ( IO_BOND_u_pad_res_valid pad ) ;
- res_data[4] ( PIN res_data[4] ) ( u_pad_res_data_4 pad ) ( IO_BOND_u_pad_res_data_4 pad ) ;
- res_data[5] ( PIN res_data[5] ) ( u_pad_res_data_5 pad ) ( IO_BOND_u_pad_res_data_5 pad ) ;
- res_data[6] ( PIN res_data[6] ) ( u_pad_res_data_6 pad ) ( IO_BOND_u_pad_res_data_6 pad ) ;
- res_data[7] ( PIN res_data[7] ) ( u_pad_res_data_7 pad ) ( IO_BOND_u_pad_res_data_7 pad ) ;
- status ( PIN status ) ( u_pad_status pad ) ( IO_BOND_u_pad_status pad ) ;
- scan_en ( PIN scan_en ) ( u_pad_scan_en pad ) ( IO_BOND_u_pad_scan_en pad ) ;
- test_mode ( PIN test_mode ) ( u_pad_test_mode pad ) ( IO_BOND_u_pad_test_mode pad ) ;
- rst_n ( PIN rst_n ) ( u_pad_rst_n pad ) ( IO_BOND_u_pad_rst_n pad ) ;
- cmd_clk ( PIN cmd_clk ) ( u_pad_cmd_clk pad ) ( IO_BOND_u_pad_cmd_clk pad ) ;
- cmd_valid ( PIN cmd_valid ) ( u_pad_cmd_valid pad ) ( IO_BOND_u_pad_cmd_valid pad ) ;
- cmd_data[0] ( PIN cmd_data[0] ) ( u_pad_cmd_data_0 pad ) ( IO_BOND_u_pad_cmd_data_0 pad ) ;
- cmd_data[1] ( PIN cmd_data[1] ) ( u_pad_cmd_data_1 pad ) ( IO_BOND_u_pad_cmd_data_1 pad ) ;
- cmd_data[2] ( PIN cmd_data[2] ) ( u_pad_cmd_data_2 pad ) ( IO_BOND_u_pad_cmd_data_2 pad ) ;
- cmd_data[3] ( PIN cmd_data[3] ) ( u_pad_cmd_data_3 pad ) ( IO_BOND_u_pad_cmd_data_3 pad ) ;
END NETS
END DESIGN
