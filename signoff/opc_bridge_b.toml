include = "signoff/opc_bridge_common.toml"
design = "build/eco/designs/opc_bridge_b.json"

# Revision B is the metal change of the routed revision A. The proof takes
# the patched RTL's own synthesis, which is not laid out.
[files]
synth = "build/synth/opc_bridge_b/1_synth.v"
def = "build/opc_bridge_b/final.def"
gds = "build/opc_bridge_b/final.gds"

[frozen]
start = "build/opc_bridge/final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V0", "M1"]
reason = "revision B is metal-only: spare gates are rewired, and no cell is added, moved or resized"

# HARDENED SLICE
# Revision B leaves the slice as it is in revision A (change a is not built),
# so the top takes revision A's slice views and sign-off run.
[[macro]]
name = "opc_slice"
lef = "build/opc_slice/opc_slice.lef"
gds = "build/opc_slice/final.gds"
lib = { slow = "build/opc_slice/opc_slice_SS.lib", typical = "build/opc_slice/opc_slice_TT.lib", fast = "build/opc_slice/opc_slice_FF.lib" }
