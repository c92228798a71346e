# Meadowlark-SYNC, flat block: release 1.2, kept passes held from the marker
# to the select, as an ECO on the release 1.1 database
include = ["signoff/meadowlark_sync.limits.toml", "signoff/meadowlark_sync.common.toml"]
name = "meadowlark_sync-pass_hold"
design = "build/pass_hold/design.json"
patience = 3

[files]
synth = "build/pass_hold/synth/meadowlark_sync.v"
def = "build/pass_hold/final/meadowlark_sync.def"
gds = "build/pass_hold/final/meadowlark_sync.gds"

# Lockup latches that the ECOs add where a chain passes to a new register of
# another clock tree
[[allow]]
what = "latch"
names = ["eco_last_marker_lockup_*", "eco_pass_hold_lockup_*"]
reason = "each holds a scan bit for half a cycle where a chain passes from one clock tree to a register that an ECO added on the next"

# The ECO starts from the release 1.1 final layout. Its own cells are the
# copied cones (eco_pass_hold_*), the new registers of each lane (held,
# held_wait, ended_segment) and any lockup latches at the chain ends, which
# with the new registers are the clock tree's new sinks.
[frozen]
start = "build/last_marker/final/meadowlark_sync.def"
keep = ["pins", "outline", "placement", "clock_tree"]
reason = "the pass-hold change adds its own cells beside their loads and moves no release 1.1 cell"
except = [
    "eco_pass_hold_*",
    "u_lane*.held*",
    "u_lane*.ended_segment*",
]

# ECO targets, from the patch: 240 copied cells and 24 new registers, a few
# lockup latches and about thirty buffers where the stitching crosses trees
# and reaches far, and buffers on the two new nets from the sequencer to the
# four lane columns; no release cell moved; and as nets, those of the new
# cells, the 273 reused nets that gain a load, the old cones' nets, and the
# clock, scan enable and scan links of the new registers.
[[goal]]
figure = "cells_added"
max = 320

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1000
