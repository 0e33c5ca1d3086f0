include = ["signoff/glb_tile.limits.toml", "signoff/glb_tile.common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/glb_tile.v"
def = "build/flow/results/asap7/glb_tile/base/6_final.def"
gds = "build/flow/results/asap7/glb_tile/base/6_final.gds"
