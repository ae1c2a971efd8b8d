include = "signoff/roseslug_trk.limits.toml"
design = "design.json"
patience = 8

[files]
synth = "build/roseslug_trk/synth.v"
odb = "build/roseslug_trk/6_final.odb"
gds = "build/roseslug_trk/final.gds"

# The kit's main deck, as at a release of a design over 10,000 cells; with the
# extra rules, the first routed partition passed them in 2 h 16 min.
[decks]
extra_rules = false
# The extra deck's fill rules and fill over drawn shapes, which the main deck
# passes since its fill rules are separation checks.
own = ["scripts/fill_rules.drc"]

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
hold = { scan_en = 0, test_mode = 0, "u_core.u_cluster0/scan_in[0]" = 0, "u_core.u_cluster0/scan_in[1]" = 0, "u_core.u_cluster1/scan_in[0]" = 0, "u_core.u_cluster1/scan_in[1]" = 0, "u_core.u_cluster2/scan_in[0]" = 0, "u_core.u_cluster2/scan_in[1]" = 0, "u_core.u_cluster3/scan_in[0]" = 0, "u_core.u_cluster3/scan_in[1]" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis; the partitions' scan inputs, tied low in the synthesized netlist and chained in the final one, reach only scan muxes that scan_en holds on their data inputs (the partition's own equivalence check proves its outputs with scan_en at 0)"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock to another; transparent only in shift"

# OUTPUT PADS
# Each output pad drives the board's 10 pF (the SDC's load). The pad's own
# Liberty limits (2.6 pF and 1.2 ns at most) lie below any board load, while
# its delay tables reach 30 pF, so the pad pins are held to those tables.
[[timing.macro_pin]]
name = ["u_pad_scan_out*/pad", "u_pad_meas_*/pad", "u_pad_ring_out/pad"]
reason = "output pads drive the board's 10 pF, inside their delay tables (up to 30 pF) and above their Liberty limit of 2.6 pF"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_l1_capture.read_binary[3]", "u_core.u_l1_capture.read_ptr", "u_core.u_l1_capture.u_write_ptr_sync.d", "u_core.u_l1_capture.write_ptr[0]", "u_core.u_l2_capture.read_binary[3]", "u_core.u_l2_capture.read_ptr", "u_core.u_l2_capture.u_write_ptr_sync.d", "u_core.u_l2_capture.write_ptr[0]", "u_core.u_ring_node.acknowledge", "u_core.u_ring_node.request", "u_core.u_ring_node.core_alive"]
reason = "lane FIFO pointers in Gray code, each bit through a two-stage synchronizer (synthesis merged the read pointer's top bit with its binary copy); the ring handshake's request and acknowledge and the core side's running flag are levels, each through its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core.u_core_reset.stage1", "u_core.u_core_reset.stage2", "u_core.u_p_init_reset.stage1", "u_core.u_p_init_reset.stage2", "u_core.u_l1_capture.u_read_reset.stage1", "u_core.u_l1_capture.u_read_reset.stage2", "u_core.u_l1_capture.u_write_reset.stage1", "u_core.u_l1_capture.u_write_reset.stage2", "u_core.u_l2_capture.u_read_reset.stage1", "u_core.u_l2_capture.u_read_reset.stage2", "u_core.u_l2_capture.u_write_reset.stage1", "u_core.u_l2_capture.u_write_reset.stage2"]
reason = "the core reset pin reaches only reset synchronizers: the core's own, the P_INIT one, and both sides of each lane FIFO; the ring side sees the core reset only through the ring node's core running flag, a core register with a two-stage synchronizer of its own"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_core.u_p_init_reset.stage1", "u_core.u_p_init_reset.stage2", "u_core.u_ring_reset.stage1", "u_core.u_ring_reset.stage2"]
reason = "the ring reset pin reaches only the ring's reset synchronizer and the P_INIT one"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["l1_rst_n"]
to = ["u_core.u_l1_capture.u_read_reset.stage1", "u_core.u_l1_capture.u_read_reset.stage2", "u_core.u_l1_capture.u_write_reset.stage1", "u_core.u_l1_capture.u_write_reset.stage2"]
reason = "a lane reset pin reaches only its FIFO's two reset synchronizers, one on each side"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["l2_rst_n"]
to = ["u_core.u_l2_capture.u_read_reset.stage1", "u_core.u_l2_capture.u_read_reset.stage2", "u_core.u_l2_capture.u_write_reset.stage1", "u_core.u_l2_capture.u_write_reset.stage2"]
reason = "a lane reset pin reaches only its FIFO's two reset synchronizers, one on each side"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_l1_capture.entry", "u_core.u_l2_capture.entry"]
to = ["u_core.u_l1_capture.read_data", "u_core.u_l2_capture.read_data"]
reason = "FIFO words, read only at entries that the synchronized write pointer shows as written; the entry is not written again until the synchronized read pointer has passed it"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring_node.access_addr", "u_core.u_ring_node.access_data", "u_core.u_ring_node.access_write"]
reason = "held from before the request rises until the acknowledge returns to idle; the core side takes them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring_node.response_data", "u_core.u_ring_node.response_error"]
to = ["u_core.u_ring_node.transmit"]
reason = "written only in the core cycle that raises the acknowledge, and not again until the synchronized request falls, which follows the ring side's load of them into transmit; they have no reset, so a core reset does not change them; the ring side loads them only when the synchronized acknowledge has stood at two ring edges and its synchronized core running flag is still high, and a core reset of at least 400 ns clears that flag and withdraws the request before the core side can take it again"

[[crossing]]
scheme = "other"
from = ["scan_lockup_partition_*"]
reason = "scan chain links into the partitions, used only in shift, where each passes a lockup latch that the stitching names after its use; in func scan_en holds every scan mux inside the partition on its data input"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]
