# pienzara_c2c port drivers

# Drive the inputs as the chip does
# Each interface takes the weakest driver that the chip may place and the
# wire between it and the pin, at 0.18 fF/um (specification, "Port
# conditions at the chip"). Kept apart from the main constraints so that a
# timing view of the top can be written without drivers or outside wires.
set drivers {
    {clk}                                  sg13g2_buf_8 0.040
    {tap_data* tap_valid tap_sol tap_sof}  sg13g2_buf_4 0.040
    {rst_n}                                sg13g2_buf_4 0.075
    {rec_tready}                           sg13g2_buf_4 0.040
    {axi_clk}                              sg13g2_buf_8 0.075
    {axi_rst_n}                            sg13g2_buf_4 0.075
    {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
     s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready} sg13g2_buf_4 0.075
    {scan_en test_mode scan_in*}           sg13g2_buf_2 0.090
}
foreach {names cell load} $drivers {
    set ports [get_ports $names]
    set_driving_cell -lib_cell $cell -pin X $ports
    set_load $load $ports
}
