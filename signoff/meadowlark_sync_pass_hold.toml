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

# Lockup latches that the release 1.1 ECO added where a chain passes to a new
# register of another clock tree. The release 1.2 ECO adds none.
[[allow]]
what = "latch"
names = ["eco_last_marker_lockup_*"]
reason = "each holds a scan bit for half a cycle where a chain passes from one clock tree to a register that the release 1.1 ECO added on the next"

# The ECO starts from the release 1.1 final layout. Its own cells are the
# copied cones (eco_pass_hold_*), which are new and change nothing of the
# start, and the new registers of each lane (held, held_wait, ended_segment),
# which are the clock tree's new sinks. The stitching needs no lockup latch,
# since every new register follows a flop of its own tree. The cells it removes
# are the gates of the old pass-store clear and select cones that drove
# nothing once the new cones took their loads (the "removed" lines of the
# ECO report).
[frozen]
start = "build/last_marker/final/meadowlark_sync.def"
keep = ["pins", "outline", "placement", "clock_tree"]
reason = "the pass-hold change adds its own cells beside their loads and moves no release 1.1 cell"
except = [
    "u_lane*.held*",
    "u_lane*.ended_segment*",
    "rebuffer3936", "rebuffer3937", "rebuffer3938", "rebuffer10194", "rebuffer11900",
    "rebuffer14363", "rebuffer14563", "_122561_", "_124708_", "_124709_", "_125002_",
    "_125003_", "_131255_", "_131256_", "_131257_", "_131258_", "_132747_", "_133371_",
    "_133373_", "_133376_", "_133965_", "_133966_", "_146507_", "_146523_", "_146524_",
    "_146525_", "_153551_", "_153552_", "_153568_", "_153569_", "_153622_", "_153638_",
    "_153639_", "_153640_", "_153968_", "_153969_", "_164477_", "_165917_", "_165918_",
    "_165919_", "_165920_", "_169436_", "_169437_", "_170596_", "_175874_", "_177781_",
    "_177785_", "_177791_", "_178302_", "_178303_", "_178314_", "_178446_", "_178447_",
    "_178448_", "_178449_", "_178450_", "_178451_", "_178452_", "_178453_", "_178454_",
    "_178455_", "_178456_", "_178457_", "_178683_", "_178684_", "_178685_", "_178861_",
    "_178862_", "_178863_", "_182631_", "_182632_", "_182633_", "_182662_", "_182663_",
    "_182664_", "_182671_", "_182683_", "_182684_", "_184073_", "_184074_", "_184075_",
    "_184094_", "_184098_", "_184247_", "_184248_", "_184249_", "_184309_", "_184310_",
    "_184311_", "_184312_", "_184313_", "_184314_", "_184315_", "_184316_", "_184329_",
    "_184541_", "_184542_", "_184543_", "_184544_", "_184545_", "_184546_", "_184547_",
    "_184548_", "_184549_", "_184550_", "_184551_", "_184552_", "_184553_", "_184617_",
    "_184618_", "_188695_", "_190190_", "_190191_", "_190276_", "_190277_", "_190278_",
    "_190279_", "_190280_", "_190281_", "_190282_", "_190283_", "_190284_", "_190285_",
    "_190286_", "_190287_", "_191170_", "_191171_", "_191172_", "_191173_", "_191174_",
    "_191175_", "_191176_", "_191177_", "_191178_", "_191179_", "_191180_", "_191181_",
    "_191182_", "_191183_", "_191184_", "_191185_", "_191186_", "_191187_", "_191213_",
    "_191214_", "_194984_", "_194985_", "_195063_", "_195064_", "_195065_", "_195066_",
    "_195067_", "_195068_",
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
