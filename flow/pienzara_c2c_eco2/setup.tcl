# pienzara_c2c ECO 2 settings

# The ECO works on the released top after ECO 1, so it keeps the top's settings
source flow/pienzara_c2c/setup.tcl

# Gates of the REVISION register
# Each gate takes the free spare cell of its type nearest its target: the
# register whose next state it takes, or the register or the driver of the
# net named by near. An
# input names a net of the synthesized netlist or, with ~, its complement
# (any copy behind buffers and inverters serves), a port by P:NAME (the net
# after its input buffer), an earlier gate by @NAME, or a register's next
# state by D:NAME, which the gate's output then replaces. A pin not named
# keeps its tie, so that an AND-OR gate with its B1 tied low serves as an
# AND gate, a MUX2 with A0 tied low as well, and an OR-AND-invert gate with
# A2 tied low as a NAND gate. The address index is s_axi_*addr[11:2], and
# REVISION is index 6. Its value, 0x0000_0201, sets read data bits 9 and 0.
# The nets are those of release 1.5's routed top, whose synthesis and
# repairs name them otherwise than release 1.4's: each was found again as
# the net with the same truth table over the same address ports and
# registers (run record "Power 1"). The ports' budget leaves the
# paths from the address about 5 ns. The read side takes the upper bits
# (_01340_) and the decode of index bits 3:0 (_01023_) where they are
# driven, and buffers carry the match east to the data registers and back
# west to the response register. The read handshake, the latest input,
# joins last, from its copy beside each register. The write decode stays
# beside the write response register. It takes awaddr[4] as the complement
# of _00493_ (awaddr[4] low), since the port's own net runs on Metal5 in
# this top, which the fix may not change.
set eco2_gates {
    read_revision      sg13g2_nor2_1  {A ~_01340_ B _01023_ near _01023_}
    read_revision_east sg13g2_buf_2   {A @read_revision near _01023_}
    read_revision_west sg13g2_buf_2   {A @read_revision near _01023_}
    read_data_0        sg13g2_a21o_1  {A1 @read_revision_east A2 ~_01240_ B1 D:u_axi_regs.s_axi_rdata[0]}
    read_data_9        sg13g2_a21o_1  {A1 @read_revision_east A2 ~_01240_ B1 D:u_axi_regs.s_axi_rdata[9]}
    read_go_revision   sg13g2_a21o_1  {A1 @read_revision_west A2 ~_01240_ near u_axi_regs.s_axi_rresp[1]}
    read_response      sg13g2_mux2_1  {A0 D:u_axi_regs.s_axi_rresp[1] S @read_go_revision}
    write_decode_far   sg13g2_buf_2   {A _00815_ near _00815_}
    write_low          sg13g2_nor2_1  {A _00493_ B P:s_axi_awaddr[5] near u_axi_regs.s_axi_bresp[1]}
    write_middle       sg13g2_a21o_1  {A1 @write_low A2 _00494_ near u_axi_regs.s_axi_bresp[1]}
    write_match_n      sg13g2_nand2_1 {A @write_middle B @write_decode_far near u_axi_regs.s_axi_bresp[1]}
    write_revision     sg13g2_nor2_1  {A @write_match_n B _00491_ near u_axi_regs.s_axi_bresp[1]}
    write_response     sg13g2_mux2_1  {A0 D:u_axi_regs.s_axi_bresp[1] S @write_revision}
}

# Layers of the fix
# The changed nets are routed on Metal1 to Metal4 alone, and every other
# net keeps its wires, so Via4 and the layers above it stay as they are.
# The write side needs awaddr[2], which in release 1.4's top only nets on
# Metal4 (the decode of index bits 1:0 equal to 2 with the top address
# bits, now _00815_) and Metal5 (the port's buffered net) carried.
set eco2_bottom_layer Metal1
set eco2_top_layer Metal4
