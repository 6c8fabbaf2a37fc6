VERSION 5.8 ;
MACRO sg13g2_inv_1
  CLASS CORE ;
  SIZE 0.96 BY 3.78 ;
END sg13g2_inv_1
MACRO sg13g2_decap_8
  CLASS CORE ;
  SIZE 3.36 BY 3.78 ;
END sg13g2_decap_8
MACRO sg13g2_fill_1
  CLASS CORE ;
  SIZE 0.48 BY 3.78 ;
END sg13g2_fill_1
MACRO tiny_ram
  CLASS BLOCK ;
  SIZE 40 BY 20 ;
END tiny_ram
END LIBRARY
