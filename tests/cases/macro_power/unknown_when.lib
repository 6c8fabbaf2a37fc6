/* Two-word macro for the cases of scripts/macro_power: hand-made energies in pJ */
library(case_sram) {
  type (A_1_0) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
    downto : true;
  }
  cell(case_sram_4x2) {
    pin(A_DOUT) {
      direction : output ;
    }
    pin(A_CLK) {
      direction : input ;
      clock : "true" ;
      internal_power() {
        when : "A_MEN & !A_WEN & A_REN";
        rise_power("scalar") { values (10.0); }
        fall_power("scalar") { values (0); }
      }
      internal_power() {
        when : "A_MEN & A_WEN & !A_REN";
        rise_power("scalar") { values (20.0); }
        fall_power("scalar") { values (0); }
      }
      internal_power() {
        when : "!A_MEN & A_WEN & A_REN";
        rise_power("scalar") { values (1.0); }
        fall_power("scalar") { values (0); }
      }
      internal_power() {
        when : "!A_MEN & !A_WEN & !A_REN";
        rise_power("scalar") { values (0); }
        fall_power("scalar") { values (0); }
      }
    }
    pin(A_MEN) {
      direction : input ;
      internal_power() {
        rise_power("scalar") { values (0.4); }
        fall_power("scalar") { values (0.0); }
      }
    }
    pin(A_WEN) {
      direction : input ;
      internal_power() {
        when : "A_MEN";
        rise_power("scalar") { values (0.01); }
        fall_power("scalar") { values (0.01); }
      }
      internal_power() {
        when : "!A_MEN";
        rise_power("scalar") { values (0.01); }
        fall_power("scalar") { values (0.01); }
      }
    }
    pin(A_REN) {
      direction : input ;
      internal_power() {
        when : "A_MEN";
        rise_power("scalar") { values (0.01); }
        fall_power("scalar") { values (0.01); }
      }
      internal_power() {
        when : "!A_MEN";
        rise_power("scalar") { values (0.01); }
        fall_power("scalar") { values (0.01); }
      }
    }
    bus(A_ADDR) {
      bus_type : A_1_0 ;
      direction : input ;
      pin(A_ADDR[1:0]) {
        internal_power() {
          when : "A_WEN";
          rise_power("scalar") { values (0.1); }
          fall_power("scalar") { values (0.1); }
        }
        internal_power() {
          when : "!A_MEN";
          rise_power("scalar") { values (0.2); }
          fall_power("scalar") { values (0.2); }
        }
      }
    }
    bus(A_DIN) {
      bus_type : A_1_0 ;
      direction : input ;
      pin(A_DIN[1:0]) {
        internal_power() {
          when : "A_MEN";
          rise_power("scalar") { values (1.0); }
          fall_power("scalar") { values (0.5); }
        }
        internal_power() {
          when : "!A_MEN";
          rise_power("scalar") { values (0.5); }
          fall_power("scalar") { values (0.5); }
        }
      }
    }
    bus(A_BM) {
      bus_type : A_1_0 ;
      direction : input ;
      pin(A_BM[1:0]) {
        internal_power() {
          when : "A_MEN";
          rise_power("scalar") { values (1.0); }
          fall_power("scalar") { values (0.5); }
        }
        internal_power() {
          when : "!A_MEN";
          rise_power("scalar") { values (0.5); }
          fall_power("scalar") { values (0.5); }
        }
      }
    }
    pin(A_BIST_CLK) {
      direction : input ;
      clock : "true" ;
      internal_power() {
        when : "A_BIST_MEN & !A_BIST_WEN & A_BIST_REN";
        rise_power("scalar") { values (10.0); }
        fall_power("scalar") { values (0); }
      }
      internal_power() {
        when : "A_BIST_MEN & A_BIST_WEN & !A_BIST_REN";
        rise_power("scalar") { values (20.0); }
        fall_power("scalar") { values (0); }
      }
      internal_power() {
        when : "!A_BIST_MEN & A_BIST_WEN & A_BIST_REN";
        rise_power("scalar") { values (1.0); }
        fall_power("scalar") { values (0); }
      }
      internal_power() {
        when : "!A_BIST_MEN & !A_BIST_WEN & !A_BIST_REN";
        rise_power("scalar") { values (0); }
        fall_power("scalar") { values (0); }
      }
    }
    pin(A_BIST_MEN) {
      direction : input ;
      internal_power() {
        rise_power("scalar") { values (0.4); }
        fall_power("scalar") { values (0.0); }
      }
    }
    pin(A_BIST_WEN) {
      direction : input ;
      internal_power() {
        when : "A_BIST_MEN";
        rise_power("scalar") { values (0.01); }
        fall_power("scalar") { values (0.01); }
      }
      internal_power() {
        when : "!A_BIST_MEN";
        rise_power("scalar") { values (0.01); }
        fall_power("scalar") { values (0.01); }
      }
    }
    pin(A_BIST_REN) {
      direction : input ;
      internal_power() {
        when : "A_BIST_MEN";
        rise_power("scalar") { values (0.01); }
        fall_power("scalar") { values (0.01); }
      }
      internal_power() {
        when : "!A_BIST_MEN";
        rise_power("scalar") { values (0.01); }
        fall_power("scalar") { values (0.01); }
      }
    }
    bus(A_BIST_ADDR) {
      bus_type : A_1_0 ;
      direction : input ;
      pin(A_BIST_ADDR[1:0]) {
        internal_power() {
          when : "A_BIST_MEN";
          rise_power("scalar") { values (0.1); }
          fall_power("scalar") { values (0.1); }
        }
        internal_power() {
          when : "!A_BIST_MEN";
          rise_power("scalar") { values (0.2); }
          fall_power("scalar") { values (0.2); }
        }
      }
    }
    bus(A_BIST_DIN) {
      bus_type : A_1_0 ;
      direction : input ;
      pin(A_BIST_DIN[1:0]) {
        internal_power() {
          when : "A_BIST_MEN";
          rise_power("scalar") { values (1.0); }
          fall_power("scalar") { values (0.5); }
        }
        internal_power() {
          when : "!A_BIST_MEN";
          rise_power("scalar") { values (0.5); }
          fall_power("scalar") { values (0.5); }
        }
      }
    }
    bus(A_BIST_BM) {
      bus_type : A_1_0 ;
      direction : input ;
      pin(A_BIST_BM[1:0]) {
        internal_power() {
          when : "A_BIST_MEN";
          rise_power("scalar") { values (1.0); }
          fall_power("scalar") { values (0.5); }
        }
        internal_power() {
          when : "!A_BIST_MEN";
          rise_power("scalar") { values (0.5); }
          fall_power("scalar") { values (0.5); }
        }
      }
    }
    pin(A_DLY) {
      direction : input ;
      internal_power() {
        rise_power("scalar") { values (0); }
        fall_power("scalar") { values (0); }
      }
    }
    pin(A_BIST_EN) {
      direction : input ;
      internal_power() {
        rise_power("scalar") { values (0); }
        fall_power("scalar") { values (0); }
      }
    }
  }
}
