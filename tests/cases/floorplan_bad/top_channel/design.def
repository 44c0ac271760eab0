VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN drx_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 36000 70000 ) ;
ROW ROW_0 asap7sc7p5t 1296 1080 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1296 1350 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1296 68000 N DO 600 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - g_tile\[0\].u_tile drx_tile + FIXED ( 1296 3240 ) N ;
    - g_tile\[1\].u_tile drx_tile + FIXED ( 23296 3240 ) N ;
    - g_buffer\[0\].u_buffer.u_sram.u_macro fakeram_256x64 + FIXED ( 9000 24000 ) FN ;
    - spine_first SDFHx1_ASAP7_75t_L + PLACED ( 5000 68000 ) N ;
    - spine_last SDFHx1_ASAP7_75t_L + PLACED ( 20000 68000 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 18000 69958 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 18000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 4000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 8000 42 ) N ;
    - scan_in[512] + NET scan_in[512] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 6000 69958 ) N ;
    - scan_out[512] + NET scan_out[512] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 21000 69958 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( g_tile\[0\].u_tile clk ) ( g_tile\[1\].u_tile clk ) ( spine_first CLK ) ( spine_last CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( spine_first SE ) ( spine_last SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( g_tile\[0\].u_tile scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( g_tile\[0\].u_tile scan_out[0] ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[512] ( PIN scan_in[512] ) ( spine_first SI ) + USE SIGNAL ;
    - spine_link ( spine_first QN ) ( spine_last SI ) + USE SIGNAL ;
    - scan_out[512] ( spine_last QN ) ( PIN scan_out[512] ) + USE SIGNAL ;
END NETS
END DESIGN
