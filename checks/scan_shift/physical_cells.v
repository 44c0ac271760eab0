// Physical cells without logic
module TAPCELL_ASAP7_75t_L;
endmodule
