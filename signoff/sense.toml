include = ["signoff/sense.limits.toml", "signoff/sense_feeds.toml"]
design = "design.json"
patience = 4

[vars]
build = "build/route"
stage = "6_final"

[files]
synth = "$build/synth/sense.v"
odb = "$build/results/ihp-sg13g2/sense/base/$stage.odb"
gds = "$build/results/ihp-sg13g2/sense/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/sense_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sense_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

[power]
workload = "test=workload_r4"
mode = "func"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the ring domain to the core domain (flow/scan_stitch.tcl)"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage1", "u_ring_reset_sync.stage2"]
modes = ["func"]
reason = "ring reset, asserted at once and released through two stages"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1"]
modes = ["func"]
reason = "core reset, sampled on both assertion and release so that the core enters and leaves reset on a clock edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_ack", "u_regs.status_req", "u_regs.whiten_ack", "u_regs.fetch_request", "u_regs.cfg_tag", "u_regs.whiten_tag", "u_ring.cfg_req", "u_ring.status_ack", "u_ring.whiten_req"]
reason = "four-phase handshake requests and acknowledges, the level configuration request, and the one-hot tags of the transfers that the core took (one synchroniser per bit; a tag read mid-change never equals a third tag), each through two stages"

[[crossing]]
scheme = "qualified"
from = ["u_ring.cfg_hold", "u_ring.clear_pivot_fault"]
reason = "configuration transfer, held from before the request until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_ring.whiten_data"]
reason = "whitening write, held from before the request until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_regs.status_data"]
reason = "status snapshot, held from before the request until the acknowledge returns"

# the committed abstract and timing views (make views, from make handoff) against a fresh build
[[rebuilt]]
committed = "views/base/sense.lef"
built = "$build/handoff/base/sense.lef"

[[rebuilt]]
committed = "views/base/sense_*_*.lib"
built = "$build/handoff/base/sense_*_*.lib"
