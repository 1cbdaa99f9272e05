VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vrd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 104320 104320 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 1851 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_ctrl_rst_sync.first_stage$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10000 2160 ) N ;
    - scan_lockup_0_0 DLLx1_ASAP7_75t_L + PLACED ( 20000 2160 ) N ;
    - u_b.r$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 30000 2160 ) N ;
END COMPONENTS
PINS 6 ;
    - ctrl_clk + NET ctrl_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + FIXED ( 40000 0 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + FIXED ( 42000 0 ) N ;
    - ctrl_rst_n + NET ctrl_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + FIXED ( 44000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + FIXED ( 46000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + FIXED ( 48000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + FIXED ( 50000 0 ) N ;
END PINS
NETS 8 ;
    - ctrl_clk ( PIN ctrl_clk ) ( u_ctrl_rst_sync.first_stage$_DFF_P_ CLK ) ( scan_lockup_0_0 CLK ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( u_b.r$_DFF_P_ CLK ) + USE SIGNAL ;
    - ctrl_rst_n ( PIN ctrl_rst_n ) ( u_ctrl_rst_sync.first_stage$_DFF_P_ D ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_ctrl_rst_sync.first_stage$_DFF_P_ SE ) ( u_b.r$_DFF_P_ SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_ctrl_rst_sync.first_stage$_DFF_P_ SI ) + USE SIGNAL ;
    - first_stage_q ( u_ctrl_rst_sync.first_stage$_DFF_P_ QN ) ( scan_lockup_0_0 D ) + USE SIGNAL ;
    - lockup_q ( scan_lockup_0_0 Q ) ( u_b.r$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_b.r$_DFF_P_ QN ) + USE SIGNAL ;
END NETS
END DESIGN
