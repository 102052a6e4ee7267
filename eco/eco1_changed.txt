# registers of the release whose D logic the edit takes from the resynthesised netlist, with the reason; the
# registers that ECO 1 adds are found by name, and the spliced reference of equivalence takes the same cones
u_apb.held_rdata[0]_reg read mux: word 0x11 (ECC_ERROR) returns INDEX[0]
u_apb.held_rdata[1]_reg read mux: word 0x11 (ECC_ERROR) returns INDEX[1]
u_apb.held_rdata[2]_reg read mux: word 0x11 (ECC_ERROR) returns INDEX[2]
u_apb.held_rdata[3]_reg read mux: word 0x11 (ECC_ERROR) returns INDEX[3]
u_apb.held_rdata[4]_reg read mux: word 0x11 (ECC_ERROR) returns INDEX[4]
u_apb.held_rdata[5]_reg read mux: word 0x11 (ECC_ERROR) returns INDEX[5]
u_apb.held_rdata[6]_reg read mux: word 0x11 (ECC_ERROR) returns INDEX[6]
u_apb.held_rdata[7]_reg read mux: word 0x11 (ECC_ERROR) returns INDEX[7]
u_apb.held_rdata[8]_reg read mux: word 0x11 (ECC_ERROR) returns INDEX[8]
u_apb.held_rdata[9]_reg read mux: word 0x11 (ECC_ERROR) returns INDEX[9]
u_apb.held_rdata[10]_reg read mux: word 0x11 (ECC_ERROR) returns INDEX[10]
u_apb.held_rdata[11]_reg read mux: word 0x11 (ECC_ERROR) returns INDEX[11]
u_apb.held_rdata[30]_reg read mux: word 0x11 (ECC_ERROR) returns SOURCE
u_apb.held_rdata[31]_reg read mux: word 0x11 (ECC_ERROR) returns VALID
u_apb.held_error_reg read mux: word 0x11 (ECC_ERROR) answers without an access error
