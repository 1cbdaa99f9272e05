VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vrd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 104320 104320 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 1851 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 1851 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 101890 N DO 1851 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_sym_store.g_bank\[0\].u_bank.u_macro fakeram_256x128 + FIXED ( 85000 18000 ) N ;
    - u_a.r$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 99000 101890 ) N ;
    - u_b.r$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 10000 2160 ) N ;
    - u_c.fast INVx1_ASAP7_75t_SL + PLACED ( 20000 2160 ) N ;
    - spare_g00_tielox1_0 TIELOx1_ASAP7_75t_R + FIXED ( 30000 2160 ) N ;
    - spare_g00_nand2x1_0 NAND2x1_ASAP7_75t_R + PLACED ( 30162 2160 ) N ;
END COMPONENTS
PINS 6 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + FIXED ( 50000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + FIXED ( 52000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + FIXED ( 54000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M9 ( -12 0 ) ( 12 48 ) + FIXED ( 56000 0 ) N ;
    - s_axis_sym_tdata[0] + NET s_axis_sym_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 48 12 ) + FIXED ( 104320 50000 ) W ;
    - m_axis_dec_tvalid + NET m_axis_dec_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + FIXED ( 90000 104320 ) S ;
END PINS
NETS 6 ;
    - core_clk ( PIN core_clk ) ( u_a.r$_DFF_P_ CLK ) ( u_b.r$_DFF_P_ CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_a.r$_DFF_P_ SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_a.r$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
    - s_axis_sym_tdata[0] ( PIN s_axis_sym_tdata[0] ) ( u_b.r$_DFF_P_ D ) ( spare_g00_nand2x1_0 A ) + USE SIGNAL ;
    - m_axis_dec_tvalid ( PIN m_axis_dec_tvalid ) ( spare_g00_nand2x1_0 Y ) + USE SIGNAL ;
END NETS
END DESIGN
