include = "signoff/opc_slice_common.toml"
design = "designs/opc_slice.json"

[files]
synth = "build/opc_slice/1_synth.v"
def = "build/opc_slice/final.def"
gds = "build/opc_slice/final.gds"
