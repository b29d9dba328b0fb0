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
# REVISION is index 6. Its value, 0x0000_0301, sets read data bits 9, 8
# and 0. The nets are those of release 1.6's routed top, found as the nets
# with the same truth table over the same address ports and registers as
# release 1.5's list named (run record "Power 2"), and taken only where
# their wires keep below Metal5. The ports' budget leaves the paths from
# the address about 5 ns. The read decode is a MUX2 with A1 tied low,
# since this top carries the upper address bits and the index decode only
# in the polarity that a NOR gate cannot use below Metal5: it passes the
# index match (_01083_) while the upper bits' flag (_01134_) is low. A
# second MUX2 joins the read handshake, taken as its complement (_01023_),
# whose copies have room for loads where those of the handshake itself do
# not. Buffers carry the match east to the data registers and back west to
# the response register, and each data bit's AND-OR gate takes the match
# on both of its AND inputs, as an OR gate. The write decode stays beside
# its sources and the write response register. awaddr[5]'s buffered net
# runs on Metal5 in this top, which the fix may not change, and no other
# net carries it below Metal5 where awaddr[4] is high, so a spare buffer
# takes it from the port's own net, beside the port's input buffer.

set eco2_gates {
    read_revision      sg13g2_mux2_1  {S _01134_ A0 _01083_ near _01083_}
    read_match         sg13g2_mux2_1  {S _01023_ A0 @read_revision near _01083_}
    read_match_east    sg13g2_buf_2   {A @read_match near _01083_}
    read_match_west    sg13g2_buf_2   {A @read_match near _01083_}
    read_data_9        sg13g2_a21o_1  {A1 @read_match_east A2 @read_match_east B1 D:u_axi_regs.s_axi_rdata[9]}
    read_data_0        sg13g2_a21o_1  {A1 @read_match_east A2 @read_match_east B1 D:u_axi_regs.s_axi_rdata[0]}
    read_data_8        sg13g2_a21o_1  {A1 @read_match_east A2 @read_match_east B1 D:u_axi_regs.s_axi_rdata[8]}
    read_response      sg13g2_mux2_1  {A0 D:u_axi_regs.s_axi_rresp[1] S @read_match_west}
    write_address_5    sg13g2_buf_2   {A s_axi_awaddr[5] near net4480}
    write_decode_far   sg13g2_buf_2   {A _02414_ near _02414_}
    write_low          sg13g2_nor2_1  {A _01047_ B @write_address_5 near _01047_}
    write_middle       sg13g2_a21o_1  {A1 @write_low A2 _03405_ near _03405_}
    write_match_n      sg13g2_nand2_1 {A @write_middle B @write_decode_far near u_axi_regs.s_axi_bresp[1]}
    write_revision     sg13g2_nor2_1  {A @write_match_n B ~_01042_ near u_axi_regs.s_axi_bresp[1]}
    write_response     sg13g2_mux2_1  {A0 D:u_axi_regs.s_axi_bresp[1] S @write_revision}
}

# Layers of the fix
# The changed nets are routed on Metal1 to Metal4 alone, and every other
# net keeps its wires, so Via4 and the layers above it stay as they are.
# The write side needs awaddr[2], which in release 1.4's top only nets on
# Metal4 (the decode of index bits 1:0 equal to 2 with the top address
# bits, _02414_ in this top) and Metal5 (the port's buffered net) carried.
set eco2_bottom_layer Metal1
set eco2_top_layer Metal4
