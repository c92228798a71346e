# Meadowlark-SYNC, flat block: the release database, laid out from the RTL
include = ["signoff/meadowlark_sync.limits.toml", "signoff/meadowlark_sync.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/meadowlark_sync.v"
def = "build/final/meadowlark_sync.def"
gds = "build/final/meadowlark_sync.gds"
