# Rounds 5_3_eco to 5_7_eco of the top as signed in run top-shared-2, at commit
# 70103af. They name gates of that netlist and set clock delays measured on
# it, so they serve only there: at that commit flow/top.mk holds them and
# make final-top runs them.

# The rounds below were derived on the top rebuilt on the shared-datapath
# partition (cluster-shared-1), from sign-off's slack check and the flat
# checks (make flat-timing clock-tree lane-skew) on each round's source. The
# rounds of the old RTL's top, which named instances of its netlist, are told
# in runs/eleventh_pass.rst and runs/twelfth_pass.rst.
#
# The first round sizes for setup, buffers for hold, re-centres the
# measurement port's window, splits the slow drivers on failing paths and
# takes the weak buffers on the way into the partitions' inputs. The views
# give an input pin 0.016 pF where the partition's wire to its input buffer
# adds up to 0.17 pF, which flat timing once found 2.2 ns short behind two
# sg13g2_buf_1 (top-eco-9).
#
# It also lines the clock trees up, as measured in flat timing on 5_2_route
# (slow corner, from the core_clk pad):
# - the partitions' registers stood at 4.58 to 4.85 ns in u_cluster0 and
#   u_cluster3 and at 4.78 to 5.11 ns in u_cluster1 and u_cluster2, whose
#   clock pins the top's tree reaches 0.27 and 0.33 ns later; the top's
#   registers stood at 4.23 to 4.46 ns, the estimator's read registers at
#   4.46 ns, the frame memory's read registers at 4.12 ns (behind the gate's
#   clone) and 4.48 ns, and the SRAMs at 4.38 (frame) and 4.46 ns: 0.99 ns of
#   skew against 0.7. u_cluster0 and u_cluster3 take 0.2 ns on their clock
#   pins, the top's register tree 0.35 ns at its root, the SRAMs and read
#   gates what brings them to about 4.75 ns.
# - in shift mode every partition missed hold from its ring node's ring_clk
#   registers into the slot table and the dump memory, by 0.080 to 0.129 ns
#   (fast), at about 40 endpoints each: each ring_clk pin is delayed by what
#   that needs with 0.05 ns to spare, over the core_clk delay above.
# - the l1_rxclk lockup latch, clocked by its own inverter 0.74 ns ahead of
#   the lane's flops (0.767 against 1.50 ns), gets a delay cell on its clock
#   and on its data alike.
# - l1_data[1] to l1_data[6] rising reached their flops 1.04 to 1.14 ns ahead
#   of the lane clock against 1.0 ns, and l1_data[0] 0.944 ns (slow): each of
#   the seven gets a delay cell after its pad. Their falling edges stood at
#   -0.17 to -0.45 ns.
TOP_GATE_DELAYS := $(foreach gate,u_cell u_cell_clone_1 u_cell_clone_2 u_cell_clone_3,\
  u_core.u_frame_unit.u_gate_est_read.$(gate)/CLK 0.3) \
  u_core.u_frame_unit.u_gate_frame_read.u_cell/CLK 0.3 u_core.u_frame_unit.u_gate_frame_read.u_cell_clone_1/CLK 0.65
TOP_SRAM_DELAYS := u_core.u_frame_unit.u_frame_memory.u_macro/A_CLK 0.35 \
  u_core.u_frame_unit.u_estimator_memory.u_macro/A_CLK 0.3
TOP_PARTITION_DELAYS := u_core.u_cluster0/core_clk 0.2 u_core.u_cluster3/core_clk 0.2 \
  u_core.u_cluster0/ring_clk 0.55 u_core.u_cluster1/ring_clk 0.4 u_core.u_cluster2/ring_clk 0.3 \
  u_core.u_cluster3/ring_clk 0.55
$(eval $(call top_window,5_3_eco,5_2_route,roseslug_trk_routed))
$(eval $(call top_eco_round,5_3_eco,5_2_route,roseslug_trk_routed,ECO_BUFFER_WEAK=1 ECO_SETUP_MARGIN=0.05 \
  ECO_SLOW_SLEW=1.0 ECO_PARTITION_INPUT_BUFFER=sg13g2_buf_8 ECO_PORT_WINDOW=$(TOP_DIR)/reports/5_3_eco_port_window.txt \
  ECO_CLOCK_DELAY='clkbuf_regs_0_core_clk/A 0.35 $(TOP_SRAM_DELAYS) $(TOP_GATE_DELAYS) $(TOP_PARTITION_DELAYS)' \
  ECO_PIN_DELAY='scan_lockup_1/GATE_N sg13g2_dlygate4sd3_1 scan_lockup_1/D sg13g2_dlygate4sd3_1' \
  ECO_LANE_DELAY='$(foreach bit,0 1 2 3 4 5 6,l1_data[$(bit)])'))

# The second round reads the shift-mode constraints and repairs hold alone.
$(eval $(call top_shift_round,5_4_eco,5_3_eco,roseslug_trk_eco))


# The third answers sign-off's slack check and flat timing on 5_3_eco. Setup
# missed by up to 0.077 ns (slow) at eight endpoints in the estimator's
# multiplier, and gets more margin. In flat timing (slow) u_cluster3's
# result_valid output, whose buffer inside the partition drove 0.587 pF of
# wire into the intake, missed by up to 1.159 ns at 32 endpoints; u_cluster2's,
# behind _22295_, a sg13g2_inv_1 that drove 0.239 pF at a 1.50 ns slew, by up
# to 0.463 ns at 27. Each result_valid pin gets a sg13g2_buf_16 beside it, and
# the inverter a sg13g2_buf_8 that takes over its net.
$(eval $(call top_eco_round,5_5_eco,5_4_eco,roseslug_trk_eco2,ECO_BUFFER_WEAK=1 ECO_SETUP_MARGIN=0.1 \
  ECO_SLOW_SLEW=1.0 ECO_DRIVER_BUFFER='u_core.u_cluster3/result_valid sg13g2_buf_16 \
  u_core.u_cluster2/result_valid sg13g2_buf_16 _22295_/Y sg13g2_buf_8'))

# The fourth answers sign-off's slack check and flat timing on 5_5_eco.
# Setup missed by 0.0015 ns (slow) at the intake's low_data[31] from the
# estimator memory's read register, and gets more margin. In flat timing
# (slow) u_cluster3's result_valid, now behind its sg13g2_buf_16, still missed
# by up to 0.697 ns into the intake's high_data: the path's weak stages on
# the way, two inverters, an o21ai and three fanout buffers that took 0.44 to
# 0.81 ns each, take the next size (the o21ai, which has none, a buffer). The views time the partition's outputs
# from its mean clock latency without the clock port's driving cell, which
# the skid register exceeds (make clock-tree: 5.199 ns there against a pin
# arrival of about 2.3 ns). In flat shift-mode hold (fast), the ring node's
# paths into the dump memory kept -0.001 ns in u_cluster3, +0.001 ns in
# u_cluster0 and +0.015 ns in u_cluster2: their ring_clk pins are delayed by
# 0.15, 0.15 and 0.1 ns more (slow).
TOP_RESULT_PATH := _22304_ _22306_ fanout3232 fanout2879 fanout2878 _31236_
TOP_RING_DELAYS_2 := u_core.u_cluster0/ring_clk 0.15 u_core.u_cluster3/ring_clk 0.15 u_core.u_cluster2/ring_clk 0.1
$(eval $(call top_eco_round,5_6_eco,5_5_eco,roseslug_trk_eco3,ECO_SETUP_MARGIN=0.15 ECO_SLOW_SLEW=1.0 \
  ECO_UPSIZE='$(TOP_RESULT_PATH)' ECO_CLOCK_DELAY='$(TOP_RING_DELAYS_2)'))

# The fifth answers the full sign-off and flat timing on 5_6_eco, where
# sign-off's slack check passed:
# - sign-off's electrical check found u_core.sample_l2_data[2]'s register
#   driving 698.8 fF (at most 600), _28135_ 301.3 fF (at most 300) and _31312_
#   a 2.535 ns slew (at most 2.507), slow; its reports are read here as in the
#   partition's last round;
# - its clocks check found the ring_out register's clock pin at a 246 ps slew
#   against 150 ps (typical): the register stands by its pad, far from its
#   leaf buffer, and gets two repeaters as on the old top;
# - in flat timing u_cluster0's result_valid missed setup into the intake's
#   low_data by up to 0.152 ns at eight endpoints (slow), behind _22296_, a
#   sg13g2_nand2_2 that drove 0.273 pF at a 1.34 ns slew (1.155 ns), which
#   gets a sg13g2_buf_8 beside its output that takes over the net.
TOP_DRV_REPORTS := $(foreach mode,func shift,$(foreach corner,slow_1p08V_125C typ_1p20V_25C,\
  $(foreach report,max_slew max_capacitance,$(BUILD)/signoff/roseslug_trk_eco4_drv/timing/$(mode)/$(corner)/$(report).rpt)))
$(TOP_DRV_REPORTS) &: $(BUILD)/signoff/roseslug_trk_eco4/parasitics/slow_1p08V_125C.spef
	-signoff run signoff/roseslug_trk.toml --only electrical --out $(BUILD)/signoff/roseslug_trk_eco4_drv
	for report in $(TOP_DRV_REPORTS); do test -s $$report || exit 1; done
TOP_RING_OUT_CLOCK := u_core.u_ring_node.ring_out$$$$_DFF_PN0_/CLK
$(eval $(call top_eco_round,5_7_eco,5_6_eco,roseslug_trk_eco4,ECO_SETUP_MARGIN=0.15 ECO_SLOW_SLEW=1.0 \
  ECO_BUFFER_WEAK=1 ECO_DRV_REPORTS='$(TOP_DRV_REPORTS)' ECO_CLOCK_REPEATERS='$(TOP_RING_OUT_CLOCK) 2' \
  ECO_DRIVER_BUFFER='_22296_/Y sg13g2_buf_8'))
$(TOP_DIR)/5_7_eco.odb: $(TOP_DRV_REPORTS)
