# pienzara_c2c port drivers

# Drive every input, clocks included, as the chip's buffers do
# Kept apart from the main constraints so that a timing view of the top
# can be written without a driving cell.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
