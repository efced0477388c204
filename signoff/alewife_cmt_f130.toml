include = "signoff/alewife_cmt_f130.limits.toml"
name = "alewife_cmt_f130"
design = "design_f130.json"

[files]
synth = "build/f130/synth/alewife_cmt.v"
def = "build/f130/final/alewife_cmt.def"
gds = "build/f130/final/alewife_cmt.gds"

# The 130 MHz grade has revision 3's function, laid out in full from the
# floorplan at 7.692 ns, in the base revision's outline and pins.
[frozen]
start = "build/final/alewife_cmt.def"
keep = ["outline", "pins", "pin_order", "ports"]
reason = "The 130 MHz grade is a layout of its own from the floorplan, with revision 3's function at a shorter period: netlist, logic, clock tree and placement differ from the base revision by design. It is a drop-in for the chip, so outline, pin shapes, pin order and ports are those of the base revision."

# the constraints' data transition limit at every corner (design plan, Data
# transition), judged by sign-off beside the kit's own limits
[timing]
max_slew_ns = 1.25

[[mode]]
name = "func"
sdc = ["constraints/func_f130.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_f130.sdc"]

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

# the 130 MHz grade's power on the workload run: the final revision's 70.1 mW
# of release 1.4 scaled to 130 MHz, and 5% more (design plan, Speed grade)
[[goal]]
figure = "power_mw"
max = 83.2

# sign-off's clock skew over every register (design plan, Clocks and resets)
[[goal]]
figure = "clock_skew_ns"
max = 0.40
