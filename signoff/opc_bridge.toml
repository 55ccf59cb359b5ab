include = "signoff/opc_bridge_common.toml"
design = "designs/opc_bridge.json"

[files]
synth = "build/opc_bridge/1_synth.v"
def = "build/opc_bridge/final.def"
gds = "build/opc_bridge/final.gds"

# HARDENED SLICE
# Its views are written from the routed slice, one corner a session.
[[macro]]
name = "opc_slice"
lef = "build/opc_slice/opc_slice.lef"
gds = "build/opc_slice/final.gds"
lib = { slow = "build/opc_slice/opc_slice_SS.lib", typical = "build/opc_slice/opc_slice_TT.lib", fast = "build/opc_slice/opc_slice_FF.lib" }
