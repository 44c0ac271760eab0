VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_far ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
- reg_near SDFHx1_ASAP7_75t_L + PLACED ( 82000 80000 ) N ;
- reg_far SDFHx1_ASAP7_75t_L + PLACED ( 5000 5000 ) N ;
- spare_000_inv_small INVx1_ASAP7_75t_L + PLACED ( 80000 80000 ) N ;
- spare_000_inv_large INVx3_ASAP7_75t_L + PLACED ( 81000 80000 ) N ;
- spare_000_buf_small BUFx2_ASAP7_75t_L + PLACED ( 82000 80000 ) N ;
- spare_000_buf_large BUFx4_ASAP7_75t_L + PLACED ( 83000 80000 ) N ;
- spare_000_nand2_a NAND2x1_ASAP7_75t_L + PLACED ( 84000 80000 ) N ;
- spare_000_nor2_a NOR2x1_ASAP7_75t_L + PLACED ( 85000 80000 ) N ;
- spare_000_aoi21 AOI21x1_ASAP7_75t_L + PLACED ( 86000 80000 ) N ;
- spare_000_oai21 OAI21x1_ASAP7_75t_L + PLACED ( 87000 80000 ) N ;
- spare_000_xor2 XOR2x1_ASAP7_75t_L + PLACED ( 88000 80000 ) N ;
- spare_000_xnor2 XNOR2x1_ASAP7_75t_L + PLACED ( 89000 80000 ) N ;
- spare_000_flop SDFHx1_ASAP7_75t_L + PLACED ( 90000 80000 ) N ;
- spare_000_tie TIELOx1_ASAP7_75t_L + PLACED ( 91000 80000 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 1 ;
- spare_000_low ( spare_000_tie L ) ( spare_000_inv_small A ) ;
END NETS
END DESIGN
