# c2c_strip port drivers

# Drive the inputs as the routed top does
# Each group takes the weakest driver and the heaviest net that feed it in
# any of the four instances of the routed top (slow corner, max RC), with
# a tenth added for later builds of the top. A register's output drives as
# a buffer of the same size, so the top's sg13g2_sdfrbpq_1 outputs stand
# as sg13g2_buf_1. Kept apart from the main constraints because the
# partition's timing views are written without drivers or outside wires.
set drivers {
    {tap_*}              sg13g2_buf_1 0.210
    {lead_* edge_lead}   sg13g2_buf_2 0.315
    {trail_*}            sg13g2_buf_1 0.165
    {cfg_*}              sg13g2_buf_2 0.315
    {rst_n}              sg13g2_buf_2 0.265
    {scan_in*}           sg13g2_buf_2 0.285
    {scan_en}            sg13g2_buf_1 0.125
    {test_mode}          sg13g2_buf_4 0.460
    {clk}                sg13g2_buf_8 0.115
}
foreach {names cell load} $drivers {
    set ports [get_ports $names]
    set_driving_cell -lib_cell $cell -pin X $ports
    set_load $load $ports
}
