# Quinag-PIC sign-off, low-power layout of the base: the same limits, metal revision 1's function, laid out anew in the base's outline
include = "signoff/quinag_pic.limits.toml"
design = "eco/lp/design.json"
related_clocks = [["clk", "axi_clk"]]

# Every tool gets three times its time-out, for the size of the design. The mutation check's proofs and the
# analysis that sets a power-only mutant aside keep fixed CPU limits all the same (signoff/pending).
patience = 3

[vars]
revision = "lp"

[files]
synth = "build/lp/synth/quinag_pic.v"
def = "build/lp/flow/6_final.def"
gds = "build/lp/flow/6_final.gds"

# Frozen with the base
# The outline, pins and the grid's TopMetal1 straps and their vias stay as released, so a chip can take any
# revision. Macro places and the rest of the supply wiring are frozen too, and scripts/compare_frozen.py
# compares them.
[frozen]
start = "build/flow/6_final.def"
keep = ["pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1"]

# Power goals
# Logic power at the workload, the total less the SRAMs, at least 18% under metal revision 1's (r28), as the power
# budget of runs/r29_power_breakdown.rst sets it, and the total no higher than metal revision 1's.
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 16.5

[[goal]]
figure = "power_mw"
max = 43.86

# The kit's density rules, on the GDS with its fill
[decks]
density = true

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

# Power
# The chip feeds each rail where its TopMetal2 straps cross the block's TopMetal1 straps of the same net
# (integration notes, "Power"), so those crossings are the sources of the drop analysis.
[power]
# BEGIN GENERATED power sources (scripts/power_sources.py)
sources.VDD = [["TopMetal1", 61.48, 80.00], ["TopMetal1", 61.48, 230.00], ["TopMetal1", 61.48, 380.00], ["TopMetal1", 61.48, 530.00], ["TopMetal1", 61.48, 680.00], ["TopMetal1", 61.48, 830.00], ["TopMetal1", 61.48, 980.00], ["TopMetal1", 61.48, 1130.00], ["TopMetal1", 61.48, 1280.00], ["TopMetal1", 137.08, 80.00], ["TopMetal1", 137.08, 230.00], ["TopMetal1", 137.08, 380.00], ["TopMetal1", 137.08, 530.00], ["TopMetal1", 137.08, 680.00], ["TopMetal1", 137.08, 830.00], ["TopMetal1", 137.08, 980.00], ["TopMetal1", 137.08, 1130.00], ["TopMetal1", 137.08, 1280.00], ["TopMetal1", 212.68, 80.00], ["TopMetal1", 212.68, 230.00], ["TopMetal1", 212.68, 380.00], ["TopMetal1", 212.68, 530.00], ["TopMetal1", 212.68, 680.00], ["TopMetal1", 212.68, 830.00], ["TopMetal1", 212.68, 980.00], ["TopMetal1", 212.68, 1130.00], ["TopMetal1", 212.68, 1280.00], ["TopMetal1", 288.28, 80.00], ["TopMetal1", 288.28, 230.00], ["TopMetal1", 288.28, 380.00], ["TopMetal1", 288.28, 530.00], ["TopMetal1", 288.28, 680.00], ["TopMetal1", 288.28, 830.00], ["TopMetal1", 288.28, 980.00], ["TopMetal1", 288.28, 1130.00], ["TopMetal1", 288.28, 1280.00], ["TopMetal1", 363.88, 80.00], ["TopMetal1", 363.88, 230.00], ["TopMetal1", 363.88, 380.00], ["TopMetal1", 363.88, 530.00], ["TopMetal1", 363.88, 680.00], ["TopMetal1", 363.88, 830.00], ["TopMetal1", 363.88, 980.00], ["TopMetal1", 363.88, 1130.00], ["TopMetal1", 363.88, 1280.00], ["TopMetal1", 439.48, 80.00], ["TopMetal1", 439.48, 230.00], ["TopMetal1", 439.48, 380.00], ["TopMetal1", 439.48, 530.00], ["TopMetal1", 439.48, 680.00], ["TopMetal1", 439.48, 830.00], ["TopMetal1", 439.48, 980.00], ["TopMetal1", 439.48, 1130.00], ["TopMetal1", 439.48, 1280.00], ["TopMetal1", 515.08, 80.00], ["TopMetal1", 515.08, 230.00], ["TopMetal1", 515.08, 380.00], ["TopMetal1", 515.08, 530.00], ["TopMetal1", 515.08, 680.00], ["TopMetal1", 515.08, 830.00], ["TopMetal1", 515.08, 980.00], ["TopMetal1", 515.08, 1130.00], ["TopMetal1", 515.08, 1280.00], ["TopMetal1", 590.68, 80.00], ["TopMetal1", 590.68, 230.00], ["TopMetal1", 590.68, 380.00], ["TopMetal1", 590.68, 530.00], ["TopMetal1", 590.68, 680.00], ["TopMetal1", 590.68, 830.00], ["TopMetal1", 590.68, 980.00], ["TopMetal1", 590.68, 1130.00], ["TopMetal1", 590.68, 1280.00], ["TopMetal1", 666.28, 80.00], ["TopMetal1", 666.28, 230.00], ["TopMetal1", 666.28, 380.00], ["TopMetal1", 666.28, 530.00], ["TopMetal1", 666.28, 680.00], ["TopMetal1", 666.28, 830.00], ["TopMetal1", 666.28, 980.00], ["TopMetal1", 666.28, 1130.00], ["TopMetal1", 666.28, 1280.00], ["TopMetal1", 741.88, 80.00], ["TopMetal1", 741.88, 230.00], ["TopMetal1", 741.88, 380.00], ["TopMetal1", 741.88, 530.00], ["TopMetal1", 741.88, 680.00], ["TopMetal1", 741.88, 830.00], ["TopMetal1", 741.88, 980.00], ["TopMetal1", 741.88, 1130.00], ["TopMetal1", 741.88, 1280.00], ["TopMetal1", 817.48, 80.00], ["TopMetal1", 817.48, 230.00], ["TopMetal1", 817.48, 380.00], ["TopMetal1", 817.48, 530.00], ["TopMetal1", 817.48, 680.00], ["TopMetal1", 817.48, 830.00], ["TopMetal1", 817.48, 980.00], ["TopMetal1", 817.48, 1130.00], ["TopMetal1", 817.48, 1280.00], ["TopMetal1", 893.08, 80.00], ["TopMetal1", 893.08, 230.00], ["TopMetal1", 893.08, 380.00], ["TopMetal1", 893.08, 530.00], ["TopMetal1", 893.08, 680.00], ["TopMetal1", 893.08, 830.00], ["TopMetal1", 893.08, 980.00], ["TopMetal1", 893.08, 1130.00], ["TopMetal1", 893.08, 1280.00], ["TopMetal1", 968.68, 80.00], ["TopMetal1", 968.68, 230.00], ["TopMetal1", 968.68, 380.00], ["TopMetal1", 968.68, 530.00], ["TopMetal1", 968.68, 680.00], ["TopMetal1", 968.68, 830.00], ["TopMetal1", 968.68, 980.00], ["TopMetal1", 968.68, 1130.00], ["TopMetal1", 968.68, 1280.00], ["TopMetal1", 1044.28, 80.00], ["TopMetal1", 1044.28, 230.00], ["TopMetal1", 1044.28, 380.00], ["TopMetal1", 1044.28, 530.00], ["TopMetal1", 1044.28, 680.00], ["TopMetal1", 1044.28, 830.00], ["TopMetal1", 1044.28, 980.00], ["TopMetal1", 1044.28, 1130.00], ["TopMetal1", 1044.28, 1280.00], ["TopMetal1", 1119.88, 80.00], ["TopMetal1", 1119.88, 230.00], ["TopMetal1", 1119.88, 380.00], ["TopMetal1", 1119.88, 530.00], ["TopMetal1", 1119.88, 680.00], ["TopMetal1", 1119.88, 830.00], ["TopMetal1", 1119.88, 980.00], ["TopMetal1", 1119.88, 1130.00], ["TopMetal1", 1119.88, 1280.00], ["TopMetal1", 1195.48, 80.00], ["TopMetal1", 1195.48, 230.00], ["TopMetal1", 1195.48, 380.00], ["TopMetal1", 1195.48, 530.00], ["TopMetal1", 1195.48, 680.00], ["TopMetal1", 1195.48, 830.00], ["TopMetal1", 1195.48, 980.00], ["TopMetal1", 1195.48, 1130.00], ["TopMetal1", 1195.48, 1280.00], ["TopMetal1", 1271.08, 80.00], ["TopMetal1", 1271.08, 230.00], ["TopMetal1", 1271.08, 380.00], ["TopMetal1", 1271.08, 530.00], ["TopMetal1", 1271.08, 680.00], ["TopMetal1", 1271.08, 830.00], ["TopMetal1", 1271.08, 980.00], ["TopMetal1", 1271.08, 1130.00], ["TopMetal1", 1271.08, 1280.00], ["TopMetal1", 1346.68, 80.00], ["TopMetal1", 1346.68, 230.00], ["TopMetal1", 1346.68, 380.00], ["TopMetal1", 1346.68, 530.00], ["TopMetal1", 1346.68, 680.00], ["TopMetal1", 1346.68, 830.00], ["TopMetal1", 1346.68, 980.00], ["TopMetal1", 1346.68, 1130.00], ["TopMetal1", 1346.68, 1280.00], ["TopMetal1", 1422.28, 80.00], ["TopMetal1", 1422.28, 230.00], ["TopMetal1", 1422.28, 380.00], ["TopMetal1", 1422.28, 530.00], ["TopMetal1", 1422.28, 680.00], ["TopMetal1", 1422.28, 830.00], ["TopMetal1", 1422.28, 980.00], ["TopMetal1", 1422.28, 1130.00], ["TopMetal1", 1422.28, 1280.00], ["TopMetal1", 1497.88, 80.00], ["TopMetal1", 1497.88, 230.00], ["TopMetal1", 1497.88, 380.00], ["TopMetal1", 1497.88, 530.00], ["TopMetal1", 1497.88, 680.00], ["TopMetal1", 1497.88, 830.00], ["TopMetal1", 1497.88, 980.00], ["TopMetal1", 1497.88, 1130.00], ["TopMetal1", 1497.88, 1280.00], ["TopMetal1", 1573.48, 80.00], ["TopMetal1", 1573.48, 230.00], ["TopMetal1", 1573.48, 380.00], ["TopMetal1", 1573.48, 530.00], ["TopMetal1", 1573.48, 680.00], ["TopMetal1", 1573.48, 830.00], ["TopMetal1", 1573.48, 980.00], ["TopMetal1", 1573.48, 1130.00], ["TopMetal1", 1573.48, 1280.00], ["TopMetal1", 1649.08, 80.00], ["TopMetal1", 1649.08, 230.00], ["TopMetal1", 1649.08, 380.00], ["TopMetal1", 1649.08, 530.00], ["TopMetal1", 1649.08, 680.00], ["TopMetal1", 1649.08, 830.00], ["TopMetal1", 1649.08, 980.00], ["TopMetal1", 1649.08, 1130.00], ["TopMetal1", 1649.08, 1280.00], ["TopMetal1", 1724.68, 80.00], ["TopMetal1", 1724.68, 230.00], ["TopMetal1", 1724.68, 380.00], ["TopMetal1", 1724.68, 530.00], ["TopMetal1", 1724.68, 680.00], ["TopMetal1", 1724.68, 830.00], ["TopMetal1", 1724.68, 980.00], ["TopMetal1", 1724.68, 1130.00], ["TopMetal1", 1724.68, 1280.00], ["TopMetal1", 1800.28, 80.00], ["TopMetal1", 1800.28, 230.00], ["TopMetal1", 1800.28, 380.00], ["TopMetal1", 1800.28, 530.00], ["TopMetal1", 1800.28, 680.00], ["TopMetal1", 1800.28, 830.00], ["TopMetal1", 1800.28, 980.00], ["TopMetal1", 1800.28, 1130.00], ["TopMetal1", 1800.28, 1280.00], ["TopMetal1", 1875.88, 80.00], ["TopMetal1", 1875.88, 230.00], ["TopMetal1", 1875.88, 380.00], ["TopMetal1", 1875.88, 530.00], ["TopMetal1", 1875.88, 680.00], ["TopMetal1", 1875.88, 830.00], ["TopMetal1", 1875.88, 980.00], ["TopMetal1", 1875.88, 1130.00], ["TopMetal1", 1875.88, 1280.00], ["TopMetal1", 1951.48, 80.00], ["TopMetal1", 1951.48, 230.00], ["TopMetal1", 1951.48, 380.00], ["TopMetal1", 1951.48, 530.00], ["TopMetal1", 1951.48, 680.00], ["TopMetal1", 1951.48, 830.00], ["TopMetal1", 1951.48, 980.00], ["TopMetal1", 1951.48, 1130.00], ["TopMetal1", 1951.48, 1280.00], ["TopMetal1", 2027.08, 80.00], ["TopMetal1", 2027.08, 230.00], ["TopMetal1", 2027.08, 380.00], ["TopMetal1", 2027.08, 530.00], ["TopMetal1", 2027.08, 680.00], ["TopMetal1", 2027.08, 830.00], ["TopMetal1", 2027.08, 980.00], ["TopMetal1", 2027.08, 1130.00], ["TopMetal1", 2027.08, 1280.00], ["TopMetal1", 2102.68, 80.00], ["TopMetal1", 2102.68, 230.00], ["TopMetal1", 2102.68, 380.00], ["TopMetal1", 2102.68, 530.00], ["TopMetal1", 2102.68, 680.00], ["TopMetal1", 2102.68, 830.00], ["TopMetal1", 2102.68, 980.00], ["TopMetal1", 2102.68, 1130.00], ["TopMetal1", 2102.68, 1280.00], ["TopMetal1", 2178.28, 80.00], ["TopMetal1", 2178.28, 230.00], ["TopMetal1", 2178.28, 380.00], ["TopMetal1", 2178.28, 530.00], ["TopMetal1", 2178.28, 680.00], ["TopMetal1", 2178.28, 830.00], ["TopMetal1", 2178.28, 980.00], ["TopMetal1", 2178.28, 1130.00], ["TopMetal1", 2178.28, 1280.00], ["TopMetal1", 2253.88, 80.00], ["TopMetal1", 2253.88, 230.00], ["TopMetal1", 2253.88, 380.00], ["TopMetal1", 2253.88, 530.00], ["TopMetal1", 2253.88, 680.00], ["TopMetal1", 2253.88, 830.00], ["TopMetal1", 2253.88, 980.00], ["TopMetal1", 2253.88, 1130.00], ["TopMetal1", 2253.88, 1280.00], ["TopMetal1", 2329.48, 80.00], ["TopMetal1", 2329.48, 230.00], ["TopMetal1", 2329.48, 380.00], ["TopMetal1", 2329.48, 530.00], ["TopMetal1", 2329.48, 680.00], ["TopMetal1", 2329.48, 830.00], ["TopMetal1", 2329.48, 980.00], ["TopMetal1", 2329.48, 1130.00], ["TopMetal1", 2329.48, 1280.00], ["TopMetal1", 2405.08, 80.00], ["TopMetal1", 2405.08, 230.00], ["TopMetal1", 2405.08, 380.00], ["TopMetal1", 2405.08, 530.00], ["TopMetal1", 2405.08, 680.00], ["TopMetal1", 2405.08, 830.00], ["TopMetal1", 2405.08, 980.00], ["TopMetal1", 2405.08, 1130.00], ["TopMetal1", 2405.08, 1280.00], ["TopMetal1", 2480.68, 80.00], ["TopMetal1", 2480.68, 230.00], ["TopMetal1", 2480.68, 380.00], ["TopMetal1", 2480.68, 530.00], ["TopMetal1", 2480.68, 680.00], ["TopMetal1", 2480.68, 830.00], ["TopMetal1", 2480.68, 980.00], ["TopMetal1", 2480.68, 1130.00], ["TopMetal1", 2480.68, 1280.00], ["TopMetal1", 2556.28, 80.00], ["TopMetal1", 2556.28, 230.00], ["TopMetal1", 2556.28, 380.00], ["TopMetal1", 2556.28, 530.00], ["TopMetal1", 2556.28, 680.00], ["TopMetal1", 2556.28, 830.00], ["TopMetal1", 2556.28, 980.00], ["TopMetal1", 2556.28, 1130.00], ["TopMetal1", 2556.28, 1280.00]]
sources.VSS = [["TopMetal1", 23.68, 155.00], ["TopMetal1", 23.68, 305.00], ["TopMetal1", 23.68, 455.00], ["TopMetal1", 23.68, 605.00], ["TopMetal1", 23.68, 755.00], ["TopMetal1", 23.68, 905.00], ["TopMetal1", 23.68, 1055.00], ["TopMetal1", 23.68, 1205.00], ["TopMetal1", 99.28, 155.00], ["TopMetal1", 99.28, 305.00], ["TopMetal1", 99.28, 455.00], ["TopMetal1", 99.28, 605.00], ["TopMetal1", 99.28, 755.00], ["TopMetal1", 99.28, 905.00], ["TopMetal1", 99.28, 1055.00], ["TopMetal1", 99.28, 1205.00], ["TopMetal1", 174.88, 155.00], ["TopMetal1", 174.88, 305.00], ["TopMetal1", 174.88, 455.00], ["TopMetal1", 174.88, 605.00], ["TopMetal1", 174.88, 755.00], ["TopMetal1", 174.88, 905.00], ["TopMetal1", 174.88, 1055.00], ["TopMetal1", 174.88, 1205.00], ["TopMetal1", 250.48, 155.00], ["TopMetal1", 250.48, 305.00], ["TopMetal1", 250.48, 455.00], ["TopMetal1", 250.48, 605.00], ["TopMetal1", 250.48, 755.00], ["TopMetal1", 250.48, 905.00], ["TopMetal1", 250.48, 1055.00], ["TopMetal1", 250.48, 1205.00], ["TopMetal1", 326.08, 155.00], ["TopMetal1", 326.08, 305.00], ["TopMetal1", 326.08, 455.00], ["TopMetal1", 326.08, 605.00], ["TopMetal1", 326.08, 755.00], ["TopMetal1", 326.08, 905.00], ["TopMetal1", 326.08, 1055.00], ["TopMetal1", 326.08, 1205.00], ["TopMetal1", 401.68, 155.00], ["TopMetal1", 401.68, 305.00], ["TopMetal1", 401.68, 455.00], ["TopMetal1", 401.68, 605.00], ["TopMetal1", 401.68, 755.00], ["TopMetal1", 401.68, 905.00], ["TopMetal1", 401.68, 1055.00], ["TopMetal1", 401.68, 1205.00], ["TopMetal1", 477.28, 155.00], ["TopMetal1", 477.28, 305.00], ["TopMetal1", 477.28, 455.00], ["TopMetal1", 477.28, 605.00], ["TopMetal1", 477.28, 755.00], ["TopMetal1", 477.28, 905.00], ["TopMetal1", 477.28, 1055.00], ["TopMetal1", 477.28, 1205.00], ["TopMetal1", 552.88, 155.00], ["TopMetal1", 552.88, 305.00], ["TopMetal1", 552.88, 455.00], ["TopMetal1", 552.88, 605.00], ["TopMetal1", 552.88, 755.00], ["TopMetal1", 552.88, 905.00], ["TopMetal1", 552.88, 1055.00], ["TopMetal1", 552.88, 1205.00], ["TopMetal1", 628.48, 155.00], ["TopMetal1", 628.48, 305.00], ["TopMetal1", 628.48, 455.00], ["TopMetal1", 628.48, 605.00], ["TopMetal1", 628.48, 755.00], ["TopMetal1", 628.48, 905.00], ["TopMetal1", 628.48, 1055.00], ["TopMetal1", 628.48, 1205.00], ["TopMetal1", 704.08, 155.00], ["TopMetal1", 704.08, 305.00], ["TopMetal1", 704.08, 455.00], ["TopMetal1", 704.08, 605.00], ["TopMetal1", 704.08, 755.00], ["TopMetal1", 704.08, 905.00], ["TopMetal1", 704.08, 1055.00], ["TopMetal1", 704.08, 1205.00], ["TopMetal1", 779.68, 155.00], ["TopMetal1", 779.68, 305.00], ["TopMetal1", 779.68, 455.00], ["TopMetal1", 779.68, 605.00], ["TopMetal1", 779.68, 755.00], ["TopMetal1", 779.68, 905.00], ["TopMetal1", 779.68, 1055.00], ["TopMetal1", 779.68, 1205.00], ["TopMetal1", 855.28, 155.00], ["TopMetal1", 855.28, 305.00], ["TopMetal1", 855.28, 455.00], ["TopMetal1", 855.28, 605.00], ["TopMetal1", 855.28, 755.00], ["TopMetal1", 855.28, 905.00], ["TopMetal1", 855.28, 1055.00], ["TopMetal1", 855.28, 1205.00], ["TopMetal1", 930.88, 155.00], ["TopMetal1", 930.88, 305.00], ["TopMetal1", 930.88, 455.00], ["TopMetal1", 930.88, 605.00], ["TopMetal1", 930.88, 755.00], ["TopMetal1", 930.88, 905.00], ["TopMetal1", 930.88, 1055.00], ["TopMetal1", 930.88, 1205.00], ["TopMetal1", 1006.48, 155.00], ["TopMetal1", 1006.48, 305.00], ["TopMetal1", 1006.48, 455.00], ["TopMetal1", 1006.48, 605.00], ["TopMetal1", 1006.48, 755.00], ["TopMetal1", 1006.48, 905.00], ["TopMetal1", 1006.48, 1055.00], ["TopMetal1", 1006.48, 1205.00], ["TopMetal1", 1082.08, 155.00], ["TopMetal1", 1082.08, 305.00], ["TopMetal1", 1082.08, 455.00], ["TopMetal1", 1082.08, 605.00], ["TopMetal1", 1082.08, 755.00], ["TopMetal1", 1082.08, 905.00], ["TopMetal1", 1082.08, 1055.00], ["TopMetal1", 1082.08, 1205.00], ["TopMetal1", 1157.68, 155.00], ["TopMetal1", 1157.68, 305.00], ["TopMetal1", 1157.68, 455.00], ["TopMetal1", 1157.68, 605.00], ["TopMetal1", 1157.68, 755.00], ["TopMetal1", 1157.68, 905.00], ["TopMetal1", 1157.68, 1055.00], ["TopMetal1", 1157.68, 1205.00], ["TopMetal1", 1233.28, 155.00], ["TopMetal1", 1233.28, 305.00], ["TopMetal1", 1233.28, 455.00], ["TopMetal1", 1233.28, 605.00], ["TopMetal1", 1233.28, 755.00], ["TopMetal1", 1233.28, 905.00], ["TopMetal1", 1233.28, 1055.00], ["TopMetal1", 1233.28, 1205.00], ["TopMetal1", 1308.88, 155.00], ["TopMetal1", 1308.88, 305.00], ["TopMetal1", 1308.88, 455.00], ["TopMetal1", 1308.88, 605.00], ["TopMetal1", 1308.88, 755.00], ["TopMetal1", 1308.88, 905.00], ["TopMetal1", 1308.88, 1055.00], ["TopMetal1", 1308.88, 1205.00], ["TopMetal1", 1384.48, 155.00], ["TopMetal1", 1384.48, 305.00], ["TopMetal1", 1384.48, 455.00], ["TopMetal1", 1384.48, 605.00], ["TopMetal1", 1384.48, 755.00], ["TopMetal1", 1384.48, 905.00], ["TopMetal1", 1384.48, 1055.00], ["TopMetal1", 1384.48, 1205.00], ["TopMetal1", 1460.08, 155.00], ["TopMetal1", 1460.08, 305.00], ["TopMetal1", 1460.08, 455.00], ["TopMetal1", 1460.08, 605.00], ["TopMetal1", 1460.08, 755.00], ["TopMetal1", 1460.08, 905.00], ["TopMetal1", 1460.08, 1055.00], ["TopMetal1", 1460.08, 1205.00], ["TopMetal1", 1535.68, 155.00], ["TopMetal1", 1535.68, 305.00], ["TopMetal1", 1535.68, 455.00], ["TopMetal1", 1535.68, 605.00], ["TopMetal1", 1535.68, 755.00], ["TopMetal1", 1535.68, 905.00], ["TopMetal1", 1535.68, 1055.00], ["TopMetal1", 1535.68, 1205.00], ["TopMetal1", 1611.28, 155.00], ["TopMetal1", 1611.28, 305.00], ["TopMetal1", 1611.28, 455.00], ["TopMetal1", 1611.28, 605.00], ["TopMetal1", 1611.28, 755.00], ["TopMetal1", 1611.28, 905.00], ["TopMetal1", 1611.28, 1055.00], ["TopMetal1", 1611.28, 1205.00], ["TopMetal1", 1686.88, 155.00], ["TopMetal1", 1686.88, 305.00], ["TopMetal1", 1686.88, 455.00], ["TopMetal1", 1686.88, 605.00], ["TopMetal1", 1686.88, 755.00], ["TopMetal1", 1686.88, 905.00], ["TopMetal1", 1686.88, 1055.00], ["TopMetal1", 1686.88, 1205.00], ["TopMetal1", 1762.48, 155.00], ["TopMetal1", 1762.48, 305.00], ["TopMetal1", 1762.48, 455.00], ["TopMetal1", 1762.48, 605.00], ["TopMetal1", 1762.48, 755.00], ["TopMetal1", 1762.48, 905.00], ["TopMetal1", 1762.48, 1055.00], ["TopMetal1", 1762.48, 1205.00], ["TopMetal1", 1838.08, 155.00], ["TopMetal1", 1838.08, 305.00], ["TopMetal1", 1838.08, 455.00], ["TopMetal1", 1838.08, 605.00], ["TopMetal1", 1838.08, 755.00], ["TopMetal1", 1838.08, 905.00], ["TopMetal1", 1838.08, 1055.00], ["TopMetal1", 1838.08, 1205.00], ["TopMetal1", 1913.68, 155.00], ["TopMetal1", 1913.68, 305.00], ["TopMetal1", 1913.68, 455.00], ["TopMetal1", 1913.68, 605.00], ["TopMetal1", 1913.68, 755.00], ["TopMetal1", 1913.68, 905.00], ["TopMetal1", 1913.68, 1055.00], ["TopMetal1", 1913.68, 1205.00], ["TopMetal1", 1989.28, 155.00], ["TopMetal1", 1989.28, 305.00], ["TopMetal1", 1989.28, 455.00], ["TopMetal1", 1989.28, 605.00], ["TopMetal1", 1989.28, 755.00], ["TopMetal1", 1989.28, 905.00], ["TopMetal1", 1989.28, 1055.00], ["TopMetal1", 1989.28, 1205.00], ["TopMetal1", 2064.88, 155.00], ["TopMetal1", 2064.88, 305.00], ["TopMetal1", 2064.88, 455.00], ["TopMetal1", 2064.88, 605.00], ["TopMetal1", 2064.88, 755.00], ["TopMetal1", 2064.88, 905.00], ["TopMetal1", 2064.88, 1055.00], ["TopMetal1", 2064.88, 1205.00], ["TopMetal1", 2140.48, 155.00], ["TopMetal1", 2140.48, 305.00], ["TopMetal1", 2140.48, 455.00], ["TopMetal1", 2140.48, 605.00], ["TopMetal1", 2140.48, 755.00], ["TopMetal1", 2140.48, 905.00], ["TopMetal1", 2140.48, 1055.00], ["TopMetal1", 2140.48, 1205.00], ["TopMetal1", 2216.08, 155.00], ["TopMetal1", 2216.08, 305.00], ["TopMetal1", 2216.08, 455.00], ["TopMetal1", 2216.08, 605.00], ["TopMetal1", 2216.08, 755.00], ["TopMetal1", 2216.08, 905.00], ["TopMetal1", 2216.08, 1055.00], ["TopMetal1", 2216.08, 1205.00], ["TopMetal1", 2291.68, 155.00], ["TopMetal1", 2291.68, 305.00], ["TopMetal1", 2291.68, 455.00], ["TopMetal1", 2291.68, 605.00], ["TopMetal1", 2291.68, 755.00], ["TopMetal1", 2291.68, 905.00], ["TopMetal1", 2291.68, 1055.00], ["TopMetal1", 2291.68, 1205.00], ["TopMetal1", 2367.28, 155.00], ["TopMetal1", 2367.28, 305.00], ["TopMetal1", 2367.28, 455.00], ["TopMetal1", 2367.28, 605.00], ["TopMetal1", 2367.28, 755.00], ["TopMetal1", 2367.28, 905.00], ["TopMetal1", 2367.28, 1055.00], ["TopMetal1", 2367.28, 1205.00], ["TopMetal1", 2442.88, 155.00], ["TopMetal1", 2442.88, 305.00], ["TopMetal1", 2442.88, 455.00], ["TopMetal1", 2442.88, 605.00], ["TopMetal1", 2442.88, 755.00], ["TopMetal1", 2442.88, 905.00], ["TopMetal1", 2442.88, 1055.00], ["TopMetal1", 2442.88, 1205.00], ["TopMetal1", 2518.48, 155.00], ["TopMetal1", 2518.48, 305.00], ["TopMetal1", 2518.48, 455.00], ["TopMetal1", 2518.48, 605.00], ["TopMetal1", 2518.48, 755.00], ["TopMetal1", 2518.48, 905.00], ["TopMetal1", 2518.48, 1055.00], ["TopMetal1", 2518.48, 1205.00], ["TopMetal1", 2594.08, 155.00], ["TopMetal1", 2594.08, 305.00], ["TopMetal1", 2594.08, 455.00], ["TopMetal1", 2594.08, 605.00], ["TopMetal1", 2594.08, 755.00], ["TopMetal1", 2594.08, 905.00], ["TopMetal1", 2594.08, 1055.00], ["TopMetal1", 2594.08, 1205.00]]
# END GENERATED power sources
