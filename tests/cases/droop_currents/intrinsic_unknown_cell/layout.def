VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN toy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 7 ;
- u_cbuf sg13g2_buf_1 + PLACED ( 10000 3780 ) N ;
- u_ff sg13g2_dfrbp_1 + PLACED ( 20000 3780 ) N ;
- u_inv sg13g2_inv_1 + PLACED ( 40000 3780 ) N ;
- u_tie sg13g2_tiehi_9 + PLACED ( 50000 3780 ) N ;
- u_out sg13g2_buf_1 + PLACED ( 110000 3780 ) N ;
- u_dcap sg13g2_decap_4 + PLACED ( 120000 3780 ) N ;
- u_fill sg13g2_fill_1 + PLACED ( 130000 3780 ) N ;
END COMPONENTS
END DESIGN
