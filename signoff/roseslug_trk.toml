include = "signoff/roseslug_trk.limits.toml"
design = "design.json"
patience = 8

[files]
synth = "build/roseslug_trk/synth.v"
odb = "build/roseslug_trk/6_final.odb"
gds = "build/roseslug_trk/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/roseslug_trk_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/roseslug_trk_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "trk_cluster"
lef = "build/trk_cluster/views/trk_cluster.lef"
gds = "build/trk_cluster/final.gds"
lib = { slow = "build/trk_cluster/views/trk_cluster_slow.lib", typical = "build/trk_cluster/views/trk_cluster_typ.lib", fast = "build/trk_cluster/views/trk_cluster_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock to another; transparent only in shift"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]
