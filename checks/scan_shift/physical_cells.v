// Physical cells without logic
module TAPCELL_ASAP7_75t_L;
endmodule

// fillers of the finished layouts
module FILLER_ASAP7_75t_L;
endmodule

module FILLERxp5_ASAP7_75t_L;
endmodule
