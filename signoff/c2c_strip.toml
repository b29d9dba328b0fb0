include = "signoff/c2c_strip.limits.toml"
design = "designs/c2c_strip.json"

[files]
synth = "build/c2c_strip/synth/netlist.v"
def = "build/c2c_strip/finish/final.def"
gds = "build/c2c_strip/finish/final.gds"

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

# Port budgets
# Each side of a partition port gets half the period until the rebudget
# from flat timing.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.1, 3.3333]
output_ns = [0.0, 3.3333]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.1, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after the floorplan"

# Workload for power
[power]
workload = "test=workload"

# Scan inputs that the RTL leaves unread
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the strip has no reset synchronizer for test_mode to bypass, and its clock gates are forced on by scan_en"
