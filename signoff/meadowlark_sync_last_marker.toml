# Meadowlark-SYNC, flat block: release 1.1, the LAST_MARKER register as an
# ECO on the release 1.0 database
include = ["signoff/meadowlark_sync.limits.toml", "signoff/meadowlark_sync.common.toml"]
name = "meadowlark_sync-last_marker"
design = "build/last_marker/design.json"
patience = 3

[files]
synth = "build/last_marker/synth/meadowlark_sync.v"
def = "build/last_marker/final/meadowlark_sync.def"
gds = "build/last_marker/final/meadowlark_sync.gds"
