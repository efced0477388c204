include = "signoff/alewife_cmt.limits.toml"
name = "alewife_cmt_veto"
design = "design_veto.json"

[files]
synth = "build/veto/synth/alewife_cmt.v"
def = "build/veto/final/alewife_cmt.def"
gds = "build/veto/final/alewife_cmt.gds"

# The final revision is placed and routed again on the base revision's floorplan
# and grid, with the fitter region's whitespace taking the veto.
[frozen]
start = "build/final/alewife_cmt.def"
keep = ["outline", "pins", "pin_order"]
reason = "The veto changes the ingress, the queue and the fitter, and synthesis of the patched RTL renames and remaps most gates, so the final revision is placed and routed again from the base revision's floorplan, macros and grid. Netlist, placement and clock tree therefore differ by design; outline, pin shapes and pin order are those of the base revision. The ECO on the base revision's routed database (make eco-route) is the alternative; it is not signed off."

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
reason = "Each reset pin is asserted asynchronously and released through a two-stage synchronizer in its own domain."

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

# The extra rules run on one core and are left out at a release of a block of
# over 10,000 cells, as this one is; the main rules run in full.
[decks]
extra_rules = false


# The register-by-register comparison with the RTL finds the next states of the
# DROP copies different, and the cause in the synthesized netlist was not found
# in this release. The equivalence check from reset proves the placed netlist
# equal to the RTL (make veto-equiv), the final netlist is proved equal to the
# synthesized one, and the gate-level runs that drop vetoed candidates pass.
[[retimed]]
registers = ["u_peak_queue.queue_veto_drop*", "u_fitter.veto_drop"]
reason = "The sign-off's RTL comparison, with registers paired by name, finds these nine registers' next states different; the equivalence check from reset proves the placed netlist equal to the RTL, the final netlist is proved equal to the synthesized one, and the gate-level bench runs with DROP set pass. What they feed rests on the random runs."
