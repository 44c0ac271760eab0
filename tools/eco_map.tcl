# Spare cell mapping of ECO cones

# Map onto the functions of the spare gates alone: NAND2, NOR2, XOR2, XNOR2,
# AOI21 (AOI3), OAI21 (OAI3), inverters and buffers.
yosys read_verilog $::env(ECO_CONES)
yosys hierarchy -top eco_cones
yosys proc
yosys opt
yosys techmap
yosys opt -fast
yosys abc -g NAND,NOR,XOR,XNOR,AOI3,OAI3
yosys opt_clean -purge
yosys tee -o $::env(ECO_MAP_REPORT) stat
yosys write_json $::env(ECO_MAPPED)
