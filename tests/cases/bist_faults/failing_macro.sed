# M0 loses bit 28 of its BIST mask: the tie cell of that bit becomes a tie-low
s|^ sg13g2_tiehi \\u_map_store/pair\[0\]\.u_map0/u_macro_7151  (\.L_HI(| sg13g2_tielo \\u_map_store/pair[0].u_map0/u_macro_7151  (.L_LO(|
