include = "signoff/opc_slice_common.toml"
design = "build/eco/designs/opc_slice_b.json"

# Revision B is the metal change of the routed revision A. The proof takes
# the patched RTL's own synthesis, which is not laid out.
[files]
synth = "build/synth/opc_slice_b/1_synth.v"
def = "build/opc_slice_b/final.def"
gds = "build/opc_slice_b/final.gds"

[frozen]
start = "build/opc_slice/final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V0", "M1"]
reason = "revision B is metal-only: spare gates and flops are rewired above M1, and no cell is added, moved or resized"
