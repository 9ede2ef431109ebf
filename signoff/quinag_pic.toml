# Quinag-PIC sign-off: the limits, and the files and settings of this implementation
include = "signoff/quinag_pic.limits.toml"
design = "design.json"
related_clocks = [["clk", "axi_clk"]]

[vars]
revision = "base"

[files]
synth = "build/synth/quinag_pic.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAMs from the kit
[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched after global placement, and scan_out is tied low in the RTL"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_aresetn"]
modes = ["func"]
reason = "each reset pin is sampled by a two-flop synchronizer in its own clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_aresetn"]
modes = ["shift"]
reason = "test mode bypasses the synchronizers, and the tester holds both resets inactive while it shifts"

# Reserved inputs
[[allow]]
what = "unread_input"
names = ["dec_bits[2]", "dec_bits[3]", "dec_bits[4]", "dec_bits[5]", "dec_bits[6]", "dec_bits[7]", "dec_bits[8]", "dec_bits[9]"]
reason = "the base revision reads only the TFCI, FBI and TPC bits; the upper bits carry the final drop's E-TFCI field on the same port"
