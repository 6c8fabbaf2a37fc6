VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 5 ;
    - clkbuf sg13g2_buf_2 + PLACED ( 20000 37800 ) N ;
    - u_pass_pipe/stage_one sg13g2_sdfrbpq_1 + PLACED ( 40000 60480 ) N ;
    - u_pass_pipe/stage_two sg13g2_sdfrbpq_1 + PLACED ( 140000 15120 ) N ;
    - hreg sg13g2_dfrbpq_1 + PLACED ( 20000 75600 ) N ;
    - treg sg13g2_dfrbpq_1 + PLACED ( 80000 83160 ) N ;
END COMPONENTS
PINS 9 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 39480 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 77280 ) N ;
    - tck + NET tck + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 84840 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 55000 ) N ;
    - hwrite + NET hwrite + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 70000 ) N ;
    - pass_in + NET pass_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 42320 99640 ) N ;
    - pass_out + NET pass_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 156400 360 ) N ;
    - tdo + NET tdo + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 199640 90000 ) N ;
    - spare + NET spare + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 5000 ) N ;
END PINS
NETS 12 ;
    - clk ( PIN clk ) ( clkbuf A ) + USE CLOCK
      + ROUTED Metal3 ( 360 39480 ) ( 21950 * )
      NEW Metal2 ( 21950 39480 ) Via2_YX
      NEW Metal1 ( 21950 39480 ) Via1_YY ;
    - clk_tree ( clkbuf X ) ( u_pass_pipe/stage_one CLK ) ( u_pass_pipe/stage_two CLK ) + USE CLOCK
      + ROUTED Metal2 ( 21100 38800 ) ( * 62100 )
      NEW Metal2 ( 21100 38800 ) ( * 16740 )
      NEW Metal3 ( 21100 62100 ) ( 51480 * )
      NEW Metal3 ( 21100 16740 ) ( 151480 * )
      NEW Metal1 ( 21100 38800 ) Via1_YY
      NEW Metal2 ( 21100 62100 ) Via2_YX
      NEW Metal2 ( 21100 16740 ) Via2_YX
      NEW Metal2 ( 51480 62100 ) Via2_YX
      NEW Metal1 ( 51480 62100 ) Via1_YY
      NEW Metal2 ( 151480 16740 ) Via2_YX
      NEW Metal1 ( 151480 16740 ) Via1_YY ;
    - hclk ( PIN hclk ) ( hreg CLK ) + USE CLOCK
      + ROUTED Metal3 ( 360 77280 ) ( 26720 * )
      NEW Metal2 ( 26720 77280 ) Via2_YX
      NEW Metal1 ( 26720 77280 ) Via1_YY ;
    - tck ( PIN tck ) ( treg CLK ) + USE CLOCK
      + ROUTED Metal3 ( 360 84840 ) ( 86720 * )
      NEW Metal2 ( 86720 84840 ) Via2_YX
      NEW Metal1 ( 86720 84840 ) Via1_YY ;
    - scan_en ( PIN scan_en ) ( u_pass_pipe/stage_one SCE ) ( u_pass_pipe/stage_two SCE ) + USE SIGNAL
      + ROUTED Metal3 ( 360 55000 ) ( 40860 * )
      NEW Metal2 ( 40860 55000 ) ( * 62160 )
      NEW Metal2 ( 40860 20000 ) ( * 55000 )
      NEW Metal3 ( 40860 20000 ) ( 140860 * )
      NEW Metal2 ( 140860 16800 ) ( * 20000 )
      NEW Metal2 ( 40860 55000 ) Via2_YX
      NEW Metal1 ( 40860 62160 ) Via1_YY
      NEW Metal2 ( 40860 20000 ) Via2_YX
      NEW Metal2 ( 140860 20000 ) Via2_YX
      NEW Metal1 ( 140860 16800 ) Via1_YY ;
    - pass_in ( PIN pass_in ) ( u_pass_pipe/stage_one D ) + USE SIGNAL
      + ROUTED Metal2 ( 42320 99640 ) ( * 62140 )
      NEW Metal1 ( 42320 62140 ) Via1_YY ;
    - pass_long ( u_pass_pipe/stage_one Q ) ( u_pass_pipe/stage_two D ) + USE SIGNAL
      + ROUTED Metal2 ( 56400 61500 ) ( * 30000 )
      NEW Metal3 ( 56400 30000 ) ( 142320 * )
      NEW Metal2 ( 142320 30000 ) ( * 16780 )
      NEW Metal1 ( 56400 61500 ) Via1_YY
      NEW Metal2 ( 56400 30000 ) Via2_YX
      NEW Metal2 ( 142320 30000 ) Via2_YX
      NEW Metal1 ( 142320 16780 ) Via1_YY ;
    - pass_out ( u_pass_pipe/stage_two Q ) ( PIN pass_out ) + USE SIGNAL
      + ROUTED Metal2 ( 156400 16000 ) ( * 360 )
      NEW Metal1 ( 156400 16000 ) Via1_YY ;
    - hwrite ( PIN hwrite ) ( hreg D ) + USE SIGNAL
      + ROUTED Metal3 ( 360 70000 ) ( 20420 * )
      NEW Metal2 ( 20420 70000 ) ( * 77100 )
      NEW Metal2 ( 20420 70000 ) Via2_YX
      NEW Metal1 ( 20420 77100 ) Via1_YY ;
    - bus_data ( hreg Q ) ( treg D ) + USE SIGNAL
      + ROUTED Metal2 ( 32600 77000 ) ( * 80000 )
      NEW Metal3 ( 32600 80000 ) ( 80420 * )
      NEW Metal2 ( 80420 80000 ) ( * 84500 )
      NEW Metal1 ( 32600 77000 ) Via1_YY
      NEW Metal2 ( 32600 80000 ) Via2_YX
      NEW Metal2 ( 80420 80000 ) Via2_YX
      NEW Metal1 ( 80420 84500 ) Via1_YY ;
    - tdo ( treg Q ) ( PIN tdo ) + USE SIGNAL
      + ROUTED Metal2 ( 92600 85500 ) ( * 90000 )
      NEW Metal3 ( 92600 90000 ) ( 199640 * )
      NEW Metal1 ( 92600 85500 ) Via1_YY
      NEW Metal2 ( 92600 90000 ) Via2_YX ;
    - spare ( PIN spare ) + USE SIGNAL ;
END NETS
END DESIGN
