# c2c_strip port drivers

# Drive the inputs as a top-level buffer does
# Kept apart from the main constraints because the partition's timing
# views are written without a driving cell.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
