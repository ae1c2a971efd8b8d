# Rounds 5_3_eco to 5_11_eco of the partition as signed in run cluster-shared-1,
# at commit 70103af, where the Makefile holds them and make final-cluster runs
# them. The mended partition takes the same steps in fewer rounds.

# The first round works on the routed database, the second on the first's.
# The third also buffers drivers that have no stronger size, delays the
# endpoints of sign-off's shift-mode hold misses and sizes to 0.05 ns of
# margin, since the rerouted nets had taken the second round's last 0.02 ns.
$(eval $(call eco_round,5_3_eco,5_2_route,trk_cluster_routed))
$(eval $(call eco_round,5_4_eco,5_3_eco,trk_cluster_eco))
# With the balanced tree the core_clk registers stand 0.4 ns after the ring
# node's, and eleven endpoints from the ring node missed shift-mode hold
# (cluster-balance-1), more than sign-off's report lists.
$(eval $(call shift_hold_misses,5_4_eco,trk_cluster_eco2))
$(eval $(call eco_round,5_5_eco,5_4_eco,trk_cluster_eco2,ECO_BUFFER_WEAK=1 ECO_SETUP_MARGIN=0.05 \
  ECO_SHIFT_HOLD=$(BUILD)/signoff/trk_cluster_eco2/shift_hold_misses.rpt ECO_SHIFT_HOLD_PATHS=100000, \
  $(BUILD)/signoff/trk_cluster_eco2/shift_hold_misses.rpt))
# The fourth takes the slow drivers on the last failing paths, a
# sg13g2_nor2_2 driving 201 fF at a 1.31 ns slew behind sg13g2_buf_1 fanout
# chains at 0.5 to 0.65 ns (cluster-eco-4), and sizes to 0.1 ns of margin:
# sizing alone to 0.15 ns, judged by its own estimate, lost its gain to the
# rerouted nets. It also refills the rows with the wider filler cells.
$(eval $(call eco_round,5_6_eco,5_5_eco,trk_cluster_eco3,ECO_BUFFER_WEAK=1 ECO_SETUP_MARGIN=0.1 ECO_SLOW_SLEW=0.6))
# The fifth repeats the fourth: its reroute left a sg13g2_o21ai_1 in a
# correlator driving 81 fF at a 1.23 ns slew, -0.010 ns (cluster-eco-5).
$(eval $(call eco_round,5_7_eco,5_6_eco,trk_cluster_eco4,ECO_BUFFER_WEAK=1 ECO_SETUP_MARGIN=0.1 ECO_SLOW_SLEW=0.6))
# The sixth puts a strong buffer at each clock port and strengthens the
# output port buffers, so that the views match what the top drives and is
# driven by (flat timing on top-eco-6, runs/sixth_pass.rst). It repairs no
# timing: the clock port's new net has no extracted wire in the round's
# session, which then saw 0.3 ns of false skew and put 155 hold buffers in.
$(eval $(call eco_round,5_8_eco,5_7_eco,trk_cluster_eco5,ECO_CLOCK_PORTS='core_clk ring_clk' \
  ECO_OUTPUT_BUFFER=sg13g2_buf_8 ECO_NO_REPAIR=1))
# The seventh delays the two endpoints of the sixth's shift-mode hold misses,
# ring node registers into the register map, by 0.004 ns at most
# (cluster-eco-7, slack only). Their functional setup had 2.18 ns or more.
$(eval $(call shift_hold_misses,5_8_eco,trk_cluster_eco6))
$(eval $(call eco_round,5_9_eco,5_8_eco,trk_cluster_eco6,ECO_NO_REPAIR=1 \
  ECO_SHIFT_HOLD=$(BUILD)/signoff/trk_cluster_eco6/shift_hold_misses.rpt ECO_SHIFT_HOLD_PATHS=100000, \
  $(BUILD)/signoff/trk_cluster_eco6/shift_hold_misses.rpt))

# The eighth sizes for setup alone: the seventh's delay cell at the slot
# table's B_WEN took a ring node crossing 0.013 ns past its 7.299 ns bound
# (cluster-balance-1).
$(eval $(call eco_round,5_10_eco,5_9_eco,trk_cluster_eco7,ECO_SETUP_MARGIN=0.05))

# The last round buffers the SRAM outputs that sign-off's electrical check
# finds over their 64 fF, which the slack runs of the rounds before do not
# report (the dump memory's A_DOUT[37] at 64.08 fF on 5_10_eco of
# cluster-shared-1).
CLUSTER_CAP_REPORTS := $(foreach mode,func shift,$(BUILD)/signoff/trk_cluster_eco8_drv/timing/$(mode)/slow_1p08V_125C/max_capacitance.rpt)
$(CLUSTER_CAP_REPORTS) &: $(BUILD)/signoff/trk_cluster_eco8/parasitics/slow_1p08V_125C.spef
	-signoff run signoff/trk_cluster.toml --only electrical --out $(BUILD)/signoff/trk_cluster_eco8_drv
	for report in $(CLUSTER_CAP_REPORTS); do test -s $$report || exit 1; done
$(eval $(call eco_round,5_11_eco,5_10_eco,trk_cluster_eco8,ECO_NO_REPAIR=1 ECO_DRV_REPORTS='$(CLUSTER_CAP_REPORTS)', \
  $(CLUSTER_CAP_REPORTS)))

