VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN drx_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7560 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 60 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - chain_first SDFHx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - chain_buffer BUFx2_ASAP7_75t_L + PLACED ( 2430 1080 ) N ;
    - chain_last SDFHx1_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
    - spare_000_flop SDFHx1_ASAP7_75t_L + PLACED ( 2430 1350 ) FS ;
    - spare_000_tie TIELOx1_ASAP7_75t_L + PLACED ( 3780 1080 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 3780 2658 ) N ;
    - adc_data[0] + NET adc_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 2604 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 4956 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1884 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5676 42 ) N ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( chain_first CLK ) ( chain_last CLK ) + USE SIGNAL ;
    - spare_000_low ( spare_000_tie L ) ( spare_000_flop CLK ) ( spare_000_flop D ) ( spare_000_flop SI ) ( spare_000_flop SE ) + USE SIGNAL ;
    - adc_data[0] ( PIN adc_data[0] ) ( chain_first D ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( chain_first SE ) ( chain_last SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_first SI ) + USE SIGNAL ;
    - link_0 ( chain_first QN ) ( chain_buffer A ) ( chain_last D ) + USE SIGNAL ;
    - link_1 ( chain_buffer Y ) ( chain_last SI ) + USE SIGNAL ;
    - scan_out[0] ( chain_last QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
