# c2c_strip port drivers

# Drive the inputs as the routed top does
# Each group takes the weakest driver and the heaviest net that feed it in
# any of the four instances of the routed top (slow corner, max RC), with
# a tenth added for later builds of the top. A register's output drives as
# a buffer of the same size, so the top's sg13g2_sdfrbpq_1 outputs stand
# as sg13g2_buf_1. The tap group takes sg13g2_buf_2 instead: the weaker
# buffer would give 1.32 ns edges into its load at the slow corner, over
# the edge limit, and the top places a sg13g2_buf_2 at each tap pin. The
# trail group was derived again from the top that buffers every partition
# pin (top run 20): its pins face the channels below the link registers,
# where the top has no rows, so the pin's buffer stands at the channel head
# and drives up to 170 fF of channel wire. Kept apart from the main
# constraints because the partition's timing views are written without
# drivers or outside wires.
set drivers {
    {tap_*}              sg13g2_buf_2 0.210
    {lead_* edge_lead}   sg13g2_buf_2 0.315
    {trail_*}            sg13g2_buf_2 0.190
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
