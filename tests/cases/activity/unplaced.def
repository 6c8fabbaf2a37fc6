# Placement of the small netlist without u_fb
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 9 ;
    - u_count/u_inv sg13g2_inv_1 + PLACED ( 10080 10080 ) N ;
    - u_count/u_fa sg13g2_dfrbp_1 + PLACED ( 20160 10080 ) N ;
    - u_out0 sg13g2_buf_1 + PLACED ( 40320 10080 ) N ;
    - u_tie sg13g2_tielo + PLACED ( 50400 10080 ) N ;
    - u_gate sg13g2_slgcp_1 + PLACED ( 60480 13860 ) FS ;
    - u_fc sg13g2_dfrbp_1 + PLACED ( 70560 13860 ) FS ;
    - FILLER_0 sg13g2_fill_2 + PLACED ( 90240 10080 ) N ;
    - u_xor sg13g2_xor2_1 + PLACED ( 110400 10080 ) N ;
    - u_out1 sg13g2_buf_1 + PLACED ( 99360 17640 ) N ;
END COMPONENTS
END DESIGN
