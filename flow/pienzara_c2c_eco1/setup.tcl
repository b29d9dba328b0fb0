# pienzara_c2c ECO 1 settings

# The ECO works on the released top, so it keeps the top's settings
source flow/pienzara_c2c/setup.tcl

# Reset tree of the ECO
# A leaf buffer takes at most eight reset pins, the fanout limit of the
# kit's Liberty, and one driver feeds the leaves of each reset from the
# nearest net of that reset's existing tree.
set eco_leaf_buffer sg13g2_buf_2
set eco_driver_buffer sg13g2_buf_4
set eco_fanout 8
