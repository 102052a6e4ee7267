# registers of the grade whose next state ECO 2 changes, with the reason; the patch of each is mapped onto spare cells
u_apb.held_rdata[5]_reg read mux: word 0x02 (STATUS) returns the drain idle bit in bit 5
