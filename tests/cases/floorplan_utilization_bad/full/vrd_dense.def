VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vrd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 161244 255420 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 2906 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 252990 FS DO 2906 BY 1 STEP 54 0 ;
COMPONENTS 15 ;
    - u_store_0.u_macro fakeram_256x128 ;
    - u_store_1.u_macro fakeram_256x128 ;
    - u_store_2.u_macro fakeram_256x128 ;
    - u_store_3.u_macro fakeram_256x128 ;
    - u_store_4.u_macro fakeram_256x128 ;
    - u_store_5.u_macro fakeram_256x128 ;
    - u_store_6.u_macro fakeram_256x128 ;
    - u_store_7.u_macro fakeram_256x128 ;
    - u_store_8.u_macro fakeram_256x128 ;
    - u_store_9.u_macro fakeram_256x128 ;
    - u_store_10.u_macro fakeram_256x128 ;
    - u_store_11.u_macro fakeram_256x128 ;
    - u_store_12.u_macro fakeram_256x128 ;
    - u_store_13.u_macro fakeram_256x128 ;
    - u_store_14.u_macro fakeram_256x128 ;
END COMPONENTS
END DESIGN
