include = "signoff/c2c_strip.limits.toml"
design = "designs/c2c_strip.json"

[files]
synth = "build/c2c_strip/synth/netlist.v"
def = "build/c2c_strip/finish/final.def"
gds = "build/c2c_strip/finish/final.gds"

# Edge limit that the constraints set (specification, "Sizes and margins")
[timing]
max_slew_ns = 1.2

# Modes
[[mode]]
name = "func"
sdc = ["constraints/c2c_strip.sdc", "constraints/c2c_strip_drive.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/c2c_strip.sdc", "constraints/c2c_strip_drive.sdc"]

# Line SRAMs
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Port budgets, drivers and loads
# Drivers and loads are those of the routed top: the weakest driver and the
# heaviest net of each group in any instance, with a tenth added
# (specification, "Partition port conditions"). In func each port group has
# the max budget frozen by the rebudget from routed flat timing (constraints
# guide, "Rebudget from flat timing") and a min of zero (constraints guide,
# "Budgets of the balanced top"); in shift every port has 20 ns as its max
# and its func min.
[[timing.port]]
name = ["tap_*"]
modes = ["func"]
input_ns = [0.00, 3.65]
driver = "sg13g2_buf_2"
load_ff = 210

[[timing.port]]
name = ["lead_*", "edge_lead"]
modes = ["func"]
input_ns = [0.00, 3.95]
driver = "sg13g2_buf_2"
load_ff = 315

[[timing.port]]
name = ["trail_*"]
modes = ["func"]
input_ns = [0.00, 3.00]
driver = "sg13g2_buf_2"
load_ff = 190

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.00, 4.35]
driver = "sg13g2_buf_2"
load_ff = 315

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.00, 3.15]
driver = "sg13g2_buf_2"
load_ff = 265

[[timing.port]]
name = ["flag_*"]
modes = ["func"]
output_ns = [0.00, 3.40]
load_ff = 140

[[timing.port]]
name = ["stat_*"]
modes = ["func"]
output_ns = [0.00, 4.00]
load_ff = 30

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.00, 4.00]
driver = "sg13g2_buf_2"
load_ff = 285

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.00, 3.90]
load_ff = 165

[[timing.port]]
name = ["tap_*"]
modes = ["shift"]
input_ns = [0.00, 20.00]
driver = "sg13g2_buf_2"
load_ff = 210

[[timing.port]]
name = ["lead_*", "edge_lead"]
modes = ["shift"]
input_ns = [0.00, 20.00]
driver = "sg13g2_buf_2"
load_ff = 315

[[timing.port]]
name = ["trail_*"]
modes = ["shift"]
input_ns = [0.00, 20.00]
driver = "sg13g2_buf_2"
load_ff = 190

[[timing.port]]
name = ["cfg_*"]
modes = ["shift"]
input_ns = [0.00, 20.00]
driver = "sg13g2_buf_2"
load_ff = 315

[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_ns = [0.00, 20.00]
driver = "sg13g2_buf_2"
load_ff = 265

[[timing.port]]
name = ["flag_*"]
modes = ["shift"]
output_ns = [0.00, 20.00]
load_ff = 140

[[timing.port]]
name = ["stat_*"]
modes = ["shift"]
output_ns = [0.00, 20.00]
load_ff = 30

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.00, 20.00]
driver = "sg13g2_buf_2"
load_ff = 285

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.00, 20.00]
load_ff = 165

# Drivers and loads of the clock and test ports
[[timing.port]]
name = ["clk"]
driver = "sg13g2_buf_8"
load_ff = 115

[[timing.port]]
name = ["scan_en"]
driver = "sg13g2_buf_1"
load_ff = 125

[[timing.port]]
name = ["test_mode"]
driver = "sg13g2_buf_4"
load_ff = 460

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after the floorplan"

# Workload for power
[power]
workload = "test=workload"

# Power on the workload at the typical corner, and the clock tree's share
# (run record "Power 1")
[[goal]]
figure = "power_mw"
max = 71.0

[[goal]]
figure = "clock_power_mw"
max = 10.0

# Scan inputs that the RTL leaves unread
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the strip has no reset synchronizer for test_mode to bypass, and its clock gates are forced on by scan_en"

# Committed views, copied by make views from the abstract stage
[[rebuilt]]
committed = "views/c2c_strip/*.lef"
built = "build/c2c_strip/abstract/*.lef"

[[rebuilt]]
committed = "views/c2c_strip/*.lib"
built = "build/c2c_strip/abstract/*.lib"

# Cells of the finished layout, recorded beside its area and power (run
# record "Partition area 1")
[[goal]]
figure = "layout_cells"
value = "placed_cells"
