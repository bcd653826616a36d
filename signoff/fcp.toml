# Satinwood-FCP sign-off configuration

include = "signoff/fcp.limits.toml"
design = "$design"

[vars]
design = "design.json"
build = "build/fcp"

# The placed layout stands in until the flow routes
[files]
synth = "$build/1_synth.v"
def = "$build/3_5_place_detail.def"

[[mode]]
name = "func64"
sdc = ["constraints/func64.sdc"]

[[mode]]
name = "func32"
sdc = ["constraints/func32.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

# The kit ships no model for this one; the project's own stands in.
[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x28.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x28.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan, so the synthesized netlist has neither"
