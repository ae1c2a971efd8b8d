include = "signoff/trk_cluster.limits.toml"
design = "designs/trk_cluster.json"
patience = 4

[files]
synth = "build/trk_cluster/1_2_yosys.v"
odb = "build/trk_cluster/6_final.odb"
gds = "build/trk_cluster/final.gds"

# The kit's main deck, as at a release of a design over 10,000 cells; with the
# extra rules, the first routed partition passed them in 2 h 16 min.
[decks]
extra_rules = false
# The extra deck's fill rules and fill over drawn shapes, which the main deck
# passes since its fill rules are separation checks.
own = ["scripts/fill_rules.drc"]

[[mode]]
name = "func"
sdc = ["constraints/trk_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trk_cluster_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# RING ACCESS CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.acknowledge", "u_ring_node.core_alive"]
reason = "request, acknowledge and the core side's running flag are levels, each through its own two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.access_addr", "u_ring_node.access_data", "u_ring_node.access_write"]
reason = "held from before the request rises until the acknowledge returns to idle; the core side takes them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.response_data", "u_ring_node.response_status"]
reason = "loaded with the acknowledge and held until the ring side has sent them; the ring side takes them on the synchronized acknowledge"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock to another; transparent only in shift"

# The top's bench includes the pad ring.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]
# Port budgets derived from the top's floorplan (constraints/budgets.rst).
[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "ring_rst_n"
modes = ["func"]
input_ns = [0.0, 40.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 30.0]
output_ns = [0.0, 30.0]
driver = "sg13g2_buf_4"
load_ff = 50

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 50

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 50

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 50
