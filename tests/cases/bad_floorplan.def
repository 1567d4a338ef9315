VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l2p_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 213516 135000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3874 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 40500 FS DO 3874 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 150000 90000 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 132570 FS DO 3874 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_map_bank fakeram7_64x256 + FIXED ( 60000 40000 ) S ;
    - u_first_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 100008 100170 ) N ;
    - u_second_flop SDFHx1_ASAP7_75t_R + PLACED ( 120000 100170 ) N ;
END COMPONENTS
PINS 4 ;
    - m_axi_awvalid + NET m_axi_awvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 50012 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M9 ( -20 -20 ) ( 20 20 )
        + PLACED ( 100000 134980 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 20012 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 21012 ) N ;
END PINS
NETS 4 ;
    - m_axi_awvalid ( PIN m_axi_awvalid ) ( u_first_flop QN ) ;
    - core_clk ( PIN core_clk ) ( u_first_flop CLK ) ( u_second_flop CLK ) ( u_map_bank clk ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_second_flop SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_second_flop QN )
      + ROUTED M8 ( 120000 100170 ) ( 10000 * ) ;
END NETS
END DESIGN
