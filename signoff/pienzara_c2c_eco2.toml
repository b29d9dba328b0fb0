include = "signoff/pienzara_c2c.limits.toml"
design = "designs/pienzara_c2c_eco2.json"
patience = 3

# Views of the partition; CI gives the early views of its clock tree stage
[vars]
strip_views = "build/c2c_strip/abstract"

# The synthesis of the RTL with both patches, and the released top after
# the ECO
[files]
synth = "build/pienzara_c2c_eco2/synth/netlist.v"
def = "build/pienzara_c2c_eco2/finish/final.def"
gds = "build/pienzara_c2c_eco2/finish/final.gds"

# ECO 1's finished top of the same build
# Only metal and via masks may change: every cell stays in its place, fill
# too, and the wires and vias from Via4 up stay as they are. The fix needs
# Metal4, which carries the only low copy of the write address bit 0
# (awaddr[2]) that it can take.
[frozen]
start = "build/pienzara_c2c_eco1/finish/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only fix on spare cells already placed, routed on Metal1 to Metal4"

# Edge limit that the constraints set (specification, "Sizes and margins")
[timing]
max_slew_ns = 1.2

# Modes
[[mode]]
name = "func"
sdc = ["constraints/pienzara_c2c.sdc", "constraints/pienzara_c2c_drive.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pienzara_c2c.sdc", "constraints/pienzara_c2c_drive.sdc"]

# Queue SRAMs
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Strip partition, placed four times
[[macro]]
name = "c2c_strip"
lef = "$strip_views/block.lef"
gds = "build/c2c_strip/finish/final.gds"
lib = { slow = "$strip_views/block_slow.lib", typical = "$strip_views/block_typ.lib", fast = "$strip_views/block_fast.lib" }

# Drivers and loads at the chip
# The weakest driver that the chip may place at each input and the wire to
# it, and the wire and first input at each output (specification, "Port
# conditions at the chip").
[[timing.port]]
name = ["clk"]
driver = "sg13g2_buf_8"
load_ff = 40

[[timing.port]]
name = ["tap_*"]
driver = "sg13g2_buf_4"
load_ff = 40

[[timing.port]]
name = ["rst_n", "axi_rst_n"]
driver = "sg13g2_buf_4"
load_ff = 75

[[timing.port]]
name = ["rec_tready"]
driver = "sg13g2_buf_4"
load_ff = 40

[[timing.port]]
name = ["rec_tdata*", "rec_tvalid", "rec_tlast"]
load_ff = 45

[[timing.port]]
name = ["axi_clk"]
driver = "sg13g2_buf_8"
load_ff = 75

[[timing.port]]
name = ["s_axi_awaddr*", "s_axi_awvalid", "s_axi_wdata*", "s_axi_wstrb*", "s_axi_wvalid", "s_axi_bready", "s_axi_araddr*", "s_axi_arvalid", "s_axi_rready"]
driver = "sg13g2_buf_4"
load_ff = 75

[[timing.port]]
name = ["s_axi_awready", "s_axi_wready", "s_axi_bresp*", "s_axi_bvalid", "s_axi_arready", "s_axi_rdata*", "s_axi_rresp*", "s_axi_rvalid"]
load_ff = 80

[[timing.port]]
name = ["scan_en", "test_mode", "scan_in*"]
driver = "sg13g2_buf_2"
load_ff = 90

[[timing.port]]
name = ["scan_out*"]
load_ff = 95

# Scan ports in func
# They carry no data in func; the constraints keep a 1 ns budget on them
# so that the long chain wires to the partitions stay short.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Every port in shift keeps at least the func budgets of its interface
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 2.7]

# Reset inputs
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "outside reset pins, each synchronized on assertion and release by its domain's synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "test_mode passes the reset pins around the synchronizers while the chains shift"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched after placement; the partitions' chains pass through"

# Workload for power
[power]
workload = "test=workload"

# Power on the workload at the typical corner, the partitions' own runs
# included (run record "Power 1")
[[goal]]
figure = "power_mw"
max = 315.0

# Lockup latches of the top's chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds a chain's bit for half a cycle where the chain passes from clk to axi_clk"

# Byte-offset address bits
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words, so the AXI4-Lite byte offset within a word is ignored"

# Committed views of the top, copied by make views from the ECO's abstract
[[rebuilt]]
committed = "views/pienzara_c2c/*.lef"
built = "build/pienzara_c2c_eco2/abstract/*.lef"

[[rebuilt]]
committed = "views/pienzara_c2c/*.lib"
built = "build/pienzara_c2c_eco2/abstract/*.lib"

# Size of the ECO
# No cell is added, removed, moved or resized: spare cells take the gates.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Nets whose wires change
# Derived from the gate list before its first run on this top: the 15
# gates' new output nets, at most 12 nets that gain a gate input (the
# decodes, address bits, the port net of awaddr[5] and the handshake
# copies that the list names), the 5 next-state nets that now end at a
# gate, and at most 20 tie nets that lose a pin, two for each of the ten
# AXI spare groups. Up to 3 neighbours that the router releases beside a
# spare's pin make 55.
[[goal]]
figure = "nets_rerouted"
max = 55

# Design rule decks
# The extra rules run on one core and take over an hour on a die of this size;
# they are left out as at a release.
[decks]
extra_rules = false
