VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 26 ;
    - u_a/inv0 sg13g2_inv_1 + PLACED ( 10000 10000 ) N ;
    - u_a/inv1 sg13g2_inv_1 + PLACED ( 20000 10000 ) FS ;
    - u_b/inv2 sg13g2_inv_1 + PLACED ( 150000 10000 ) N ;
    - u_b/inv3 sg13g2_inv_1 + PLACED ( 160000 10000 ) FS ;
    - decap_0 sg13g2_decap_8 + PLACED ( 30000 20000 ) N ;
    - decap_1 sg13g2_decap_8 + PLACED ( 33360 20000 ) N ;
    - decap_2 sg13g2_decap_8 + PLACED ( 36720 20000 ) N ;
    - decap_3 sg13g2_decap_8 + PLACED ( 40080 20000 ) N ;
    - decap_4 sg13g2_decap_8 + PLACED ( 43440 20000 ) N ;
    - decap_5 sg13g2_decap_8 + PLACED ( 46800 20000 ) N ;
    - decap_6 sg13g2_decap_8 + PLACED ( 50160 20000 ) N ;
    - decap_7 sg13g2_decap_8 + PLACED ( 53520 20000 ) N ;
    - decap_8 sg13g2_decap_8 + PLACED ( 56880 20000 ) N ;
    - decap_9 sg13g2_decap_8 + PLACED ( 60240 20000 ) N ;
    - decap_10 sg13g2_decap_8 + PLACED ( 130000 20000 ) N ;
    - decap_11 sg13g2_decap_8 + PLACED ( 133360 20000 ) N ;
    - decap_12 sg13g2_decap_8 + PLACED ( 136720 20000 ) N ;
    - decap_13 sg13g2_decap_8 + PLACED ( 140080 20000 ) N ;
    - decap_14 sg13g2_decap_8 + PLACED ( 143440 20000 ) N ;
    - decap_15 sg13g2_decap_8 + PLACED ( 146800 20000 ) N ;
    - decap_16 sg13g2_decap_8 + PLACED ( 150160 20000 ) N ;
    - decap_17 sg13g2_decap_8 + PLACED ( 153520 20000 ) N ;
    - decap_18 sg13g2_decap_8 + PLACED ( 156880 20000 ) N ;
    - decap_19 sg13g2_decap_8 + PLACED ( 160240 20000 ) N ;
    - FILLER_0_0 sg13g2_fill_1 + PLACED ( 50000 10000 ) N ;
    - u_ram\[0\]/u_macro tiny_ram + FIXED ( 80000 50000 ) N ;
END COMPONENTS
END DESIGN
