# ============================================================================
# layout.def                  small gated block for the power breakdown
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5000 ) ;
COMPONENTS 8 ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 540 270 ) N ;
    - clkbuf_0_clk_core BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1080 270 ) N ;
    - u_unit\/u_gate\/u_cell ICGx2_ASAP7_75t_R + PLACED ( 2160 270 ) N ;
    - u_unit\/busy_q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 3240 270 ) N ;
    - u_unit\/count_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 3240 540 ) FS ;
    - u_unit\/count_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 3240 810 ) N ;
    - _000001_ INVx1_ASAP7_75t_R + PLACED ( 5400 540 ) FS ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 5940 540 ) FS ;
END COMPONENTS
PINS 5 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 2000 ) N ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 2500 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 3000 ) N ;
    - count[0] + NET count[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 10000 2000 ) N ;
    - count[1] + NET count[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 10000 2500 ) N ;
END PINS
NETS 10 ;
    - clk_core ( PIN clk_core ) ( clkbuf_0_clk_core A ) + USE CLOCK
      + ROUTED M4 ( 0 2000 ) ( 1100 * ) ;
    - clknet_0_clk_core ( clkbuf_0_clk_core Y ) ( u_unit\/u_gate\/u_cell CLK ) ( u_unit\/busy_q$_DFF_P_ CLK ) + USE CLOCK
      + ROUTED M2 ( 1200 300 ) ( 3300 * ) ;
    - u_unit\/gated_clock ( u_unit\/u_gate\/u_cell GCLK )
      ( u_unit\/count_q\[0\]$_DFF_P_ CLK ) ( u_unit\/count_q\[1\]$_DFF_P_ CLK ) + USE CLOCK
      + ROUTED M2 ( 2300 300 ) ( * 850 )
      NEW M2 ( 2300 850 ) ( 3300 * ) ;
    - enable ( PIN enable ) ( u_unit\/u_gate\/u_cell ENA ) ( u_unit\/busy_q$_DFF_P_ D ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_unit\/u_gate\/u_cell SE ) ( u_unit\/busy_q$_DFF_P_ SE )
      ( u_unit\/count_q\[0\]$_DFF_P_ SE ) ( u_unit\/count_q\[1\]$_DFF_P_ SE ) + USE SIGNAL ;
    - count[0] ( PIN count[0] ) ( u_unit\/count_q\[0\]$_DFF_P_ QN ) ( _000001_ A ) + USE SIGNAL ;
    - count[1] ( PIN count[1] ) ( u_unit\/count_q\[1\]$_DFF_P_ QN ) + USE SIGNAL ;
    - _000004_ ( u_unit\/busy_q$_DFF_P_ QN ) ( u_unit\/count_q\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - _000002_ ( _000001_ Y ) ( hold1 A ) + USE SIGNAL ;
    - _000003_ ( hold1 Y ) ( u_unit\/count_q\[0\]$_DFF_P_ D ) ( u_unit\/count_q\[1\]$_DFF_P_ D )
      ( u_unit\/busy_q$_DFF_P_ SI ) ( u_unit\/count_q\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
END NETS
END DESIGN
