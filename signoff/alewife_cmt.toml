include = "signoff/alewife_cmt.limits.toml"
design = "design.json"

[files]
synth = "build/synth/alewife_cmt.v"
def = "build/final/alewife_cmt.def"
gds = "build/final/alewife_cmt.gds"

# the constraints' data transition limit at every corner (design plan, Data
# transition), judged by sign-off beside the kit's own limits
[timing]
max_slew_ns = 1.25

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops replace the flops after the floorplan and the chains are stitched after placement. In functional operation scan_en is low."

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "link_rst_n"]
modes = ["func"]
reason = "Each reset pin reaches only two-stage synchronizers in its own domain: the domain reset, taken and released at a clock edge, and the port flops' reset, asserted with the pin and released at a clock edge."

[[crossing]]
scheme = "other"
from = ["core_rst_n", "link_rst_n"]
modes = ["shift"]
reason = "In test mode the synchronizers are bypassed, and the reset pins are held inactive while the chains shift."

# output FIFO between core_clk and link_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_link_out.write_gray", "u_link_out.clear_request", "u_link_out.read_gray", "u_link_out.read_acknowledge", "u_link_out.read_reset"]
reason = "The FIFO pointers are Gray coded and the reset handshake flags are levels, each through a two-stage synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_link_out.storage"]
reason = "FIFO words are read on link_clk only once the synchronized write pointer covers them."

# The kit's extra rules run on every ordinary run (one core, about an hour for
# this die); a release run of a block of over 10,000 cells leaves them out.
[decks]
extra_rules = true

# release 1.4: sign-off's power on the workload run at least 10% below the
# 83.6 mW of release 1.3 (design plan, Power)
[[goal]]
figure = "power_mw"
max = 75.2

# release 1.5: sign-off's clock skew over every register (design plan,
# Clocks and resets)
[[goal]]
figure = "clock_skew_ns"
max = 0.40
