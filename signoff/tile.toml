include = "signoff/tile.limits.toml"
design = "designs/tile.json"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[files]
synth = "build/tile/synth/link_tile.v"
def = "build/tile/final/link_tile.def"
gds = "build/tile/final/link_tile.gds"
