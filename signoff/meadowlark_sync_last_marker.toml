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

# Lockup latches that the ECO adds where a chain passes to a new register
# of another clock tree
[[allow]]
what = "latch"
names = ["eco_last_marker_lockup_*"]
reason = "each holds a scan bit for half a cycle where a chain passes from one clock tree to a register that the ECO added on the next"

# The ECO starts from the release 1.0 final layout. Its own cells are the
# copied cones (eco_last_marker_*), the new registers and the lockup latches
# at the chain ends, which are also the clock tree's new sinks. The cells it
# removes are the gates of the old prdata and pslverr cones that drove
# nothing once the new cones took their loads (the "removed" lines of the
# ECO report).
[frozen]
start = "build/final/meadowlark_sync.def"
keep = ["pins", "outline", "placement", "clock_tree"]
reason = "the LAST_MARKER change adds its own cells beside their loads and moves no release 1.0 cell"
except = [
    "eco_last_marker_*",
    "u_seq.last_marker_*",
    "u_regs.snapshot[51]$_SDFFE_PP0P_", "u_regs.snapshot[52]$_SDFFE_PP0P_",
    "u_regs.snapshot[53]$_SDFFE_PP0P_", "u_regs.snapshot[54]$_SDFFE_PP0P_",
    "u_regs.snapshot[55]$_SDFFE_PP0P_", "u_regs.snapshot[56]$_SDFFE_PP0P_",
    "u_regs.snapshot[57]$_SDFFE_PP0P_", "u_regs.snapshot[58]$_SDFFE_PP0P_",
    "u_regs.snapshot[59]$_SDFFE_PP0P_", "u_regs.snapshot[60]$_SDFFE_PP0P_",
    "u_regs.snapshot[61]$_SDFFE_PP0P_", "u_regs.snapshot[62]$_SDFFE_PP0P_",
    "u_regs.snapshot[63]$_SDFFE_PP0P_", "u_regs.snapshot[64]$_SDFFE_PP0P_",
    "u_regs.snapshot[65]$_SDFFE_PP0P_", "u_regs.snapshot[66]$_SDFFE_PP0P_",
    "u_regs.snapshot[67]$_SDFFE_PP0P_", "u_regs.snapshot[68]$_SDFFE_PP0P_",
    "u_regs.snapshot[69]$_SDFFE_PP0P_",
    "u_seq.snapshot[51]$_SDFFE_PP0P_", "u_seq.snapshot[52]$_SDFFE_PP0P_",
    "u_seq.snapshot[53]$_SDFFE_PP0P_", "u_seq.snapshot[54]$_SDFFE_PP0P_",
    "u_seq.snapshot[55]$_SDFFE_PP0P_", "u_seq.snapshot[56]$_SDFFE_PP0P_",
    "u_seq.snapshot[57]$_SDFFE_PP0P_", "u_seq.snapshot[58]$_SDFFE_PP0P_",
    "u_seq.snapshot[59]$_SDFFE_PP0P_", "u_seq.snapshot[60]$_SDFFE_PP0P_",
    "u_seq.snapshot[61]$_SDFFE_PP0P_", "u_seq.snapshot[62]$_SDFFE_PP0P_",
    "u_seq.snapshot[63]$_SDFFE_PP0P_", "u_seq.snapshot[64]$_SDFFE_PP0P_",
    "u_seq.snapshot[65]$_SDFFE_PP0P_", "u_seq.snapshot[66]$_SDFFE_PP0P_",
    "u_seq.snapshot[67]$_SDFFE_PP0P_", "u_seq.snapshot[68]$_SDFFE_PP0P_",
    "u_seq.snapshot[69]$_SDFFE_PP0P_",
    "rebuffer2023", "_130093_", "_130094_", "_130095_", "_151982_", "_151983_", "_151984_",
    "_151985_", "_151986_", "_153128_", "_153289_", "_153290_", "_153291_", "_153292_", "_153293_",
    "_153300_", "_153301_", "_153302_", "_153472_", "_153473_", "_153474_", "_153475_", "_153476_",
    "_153477_", "_153478_", "_153479_", "_153480_", "_153481_", "_153482_", "_153483_", "_153484_",
    "_153485_", "_153486_", "_153487_", "_153488_", "_153489_", "_153490_", "_153491_", "_153492_",
    "_153493_", "_153494_", "_153495_", "_153496_", "_153497_", "_153498_", "_153499_", "_153508_",
    "_153509_", "_153510_", "_153511_", "_153512_", "_153513_", "_153515_", "_153516_", "_153517_",
    "_169246_", "_169247_", "_169248_", "_169249_", "_169250_", "_169291_", "_169878_", "_169879_",
    "_169880_", "_169881_", "_169882_", "_169883_", "_169884_", "_169885_", "_169886_", "_169887_",
    "_170088_", "_170089_", "_170090_", "_170091_", "_170092_", "_170093_", "_170094_", "_177438_",
    "_178385_", "_178386_", "_178724_", "_178725_", "_178726_", "_178727_", "_178728_", "_178729_",
    "_179126_", "_183793_", "_184286_",
]

# ECO targets, from the patch: 255 copied cells and 57 new registers, with
# about ten lockup latches and twenty buffers where the stitching crosses
# trees and reaches far; no release cell moved; and as nets, those of the new
# cells, the reused nets that gain a load, the old cones' nets, and the
# clock, scan enable and scan links of the new registers.
[[goal]]
figure = "cells_added"
max = 345

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1400
