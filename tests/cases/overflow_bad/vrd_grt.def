VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vrd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 148176 234360 ) ;
COMPONENTS 8 ;
    - g_engine\[0\].u_engine.u_traceback.u_survivor.u_macro fakeregfile_128x64 + FIXED ( 2160 16176 ) FN ;
    - g_engine\[1\].u_engine.u_traceback.u_survivor.u_macro fakeregfile_128x64 + FIXED ( 55600 179520 ) FN ;
    - u_dec_store.u_macro.u_macro fakeram_256x128 + FIXED ( 129296 2160 ) N ;
    - u_mask_store.u_macro.u_macro fakeram_256x128 + FIXED ( 92576 2160 ) FN ;
    - u_sym_store.g_bank\[0\].u_bank.u_macro fakeram_256x128 + FIXED ( 2160 64032 ) FN ;
    - u_sym_store.g_bank\[1\].u_bank.u_macro fakeram_256x128 + FIXED ( 2160 148176 ) FN ;
    - u_sym_store.g_bank\[2\].u_bank.u_macro fakeram_256x128 + FIXED ( 38880 64032 ) N ;
    - u_sym_store.g_bank\[3\].u_bank.u_macro fakeram_256x128 + FIXED ( 38880 148176 ) N ;
END COMPONENTS
END DESIGN
