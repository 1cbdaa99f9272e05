VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vrd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 161244 255420 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 2906 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 182790 FS DO 2906 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 252990 FS DO 2906 BY 1 STEP 54 0 ;
REGIONS 4 ;
    - symbol_input ( 18880 85260 ) ( 38880 253260 ) ;
    - engine_0 ( 2160 2160 ) ( 60503 85260 ) ;
    - engine_1 ( 55600 183250 ) ( 127656 253260 ) ;
    - rs ( 69600 86160 ) ( 122364 184750 ) ;
END REGIONS
COMPONENTS 4 ;
    - u_sym_in.r$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 20000 252990 ) FS ;
    - g_engine\[0\].u_engine.r$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10000 2160 ) N ;
    - g_engine\[1\].u_engine.r$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 100000 252990 ) FS ;
    - u_rs.r$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 80000 182790 ) FS ;
END COMPONENTS
GROUPS 4 ;
    - symbol_input u_sym_in.r$_DFF_P_ + REGION symbol_input ;
    - engine_0 g_engine\[0\].u_engine.r$_DFF_P_ + REGION engine_0 ;
    - engine_1 g_engine\[1\].u_engine.r$_DFF_P_ + REGION engine_1 ;
    - rs u_rs.r$_DFF_P_ + REGION rs ;
END GROUPS
END DESIGN
