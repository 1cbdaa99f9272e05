VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vrd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 32000 ) ;
COMPONENTS 4 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 2160 ) N ;
    - u_tap._101_ INVx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - u_tap.tdo_reg SDFHx1_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 8640 2160 ) N ;
END COMPONENTS
PINS 7 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -1000 -32000 ) ( 1000 0 )
        + FIXED ( 5000 32000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -1000 -32000 ) ( 1000 0 )
        + FIXED ( 12000 32000 ) N ;
    - s_axil_awaddr[0] + NET s_axil_awaddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 3024 42 ) N ;
    - s_axil_awaddr[1] + NET s_axil_awaddr[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 3168 42 ) N ;
    - tck + NET tck + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 6048 42 ) N ;
    - tdi + NET tdi + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 6192 42 ) N ;
    - tdo + NET tdo + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 6336 42 ) N ;
END PINS
BLOCKAGES 8 ;
    - LAYER M1 RECT ( 16000 24000 ) ( 20000 32000 ) ;
    - LAYER M2 RECT ( 16000 24000 ) ( 20000 32000 ) ;
    - LAYER M3 RECT ( 16000 24000 ) ( 20000 32000 ) ;
    - LAYER M4 RECT ( 16000 24000 ) ( 20000 32000 ) ;
    - LAYER M5 RECT ( 16000 24000 ) ( 20000 32000 ) ;
    - LAYER M6 RECT ( 16000 24000 ) ( 20000 32000 ) ;
    - LAYER M7 RECT ( 16000 24000 ) ( 20000 32000 ) ;
    - PLACEMENT RECT ( 16000 24000 ) ( 18000 30000 ) ;
END BLOCKAGES
NETS 6 ;
    - s_axil_awaddr[0] ( PIN s_axil_awaddr[0] ) + USE SIGNAL ;
    - s_axil_awaddr[1] ( PIN s_axil_awaddr[1] ) + USE SIGNAL ;
    - tck ( PIN tck ) ( u_tap.tdo_reg CLK ) + USE CLOCK
      + ROUTED M5 ( 6048 42 ) ( * 2268 )
      NEW M4 ( 4536 2268 ) ( 6048 * ) ;
    - tdi ( PIN tdi ) ( u_tap._101_ A ) + USE SIGNAL
      + ROUTED M5 ( 6192 42 ) ( * 2412 )
      NEW M4 ( 2268 2412 ) ( 6192 * ) ;
    - tdo ( PIN tdo ) ( u_tap.tdo_reg QN ) + USE SIGNAL
      + ROUTED M5 ( 6336 42 ) ( * 2556 )
      NEW M4 ( 5616 2556 ) ( 6336 * ) ;
    - u_tap.tdo_next ( u_tap._101_ Y ) ( u_tap.tdo_reg D ) + USE SIGNAL
      + ROUTED M2 ( 2484 2700 ) ( 4752 * ) ;
END NETS
END DESIGN
