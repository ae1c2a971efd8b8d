# FOUR-STATE SIMULATION AFTER RESET
# Icarus runs the netlists with the kit's cell, pad and SRAM models. Any X or Z
# on an output after reset fails the run.
XSIM_DIR := $(BUILD)/xsim
XSIM_CLUSTER_NETLIST ?= $(BUILD)/trk_cluster/handoff/trk_cluster.v
XSIM_TOP_NETLIST ?= $(BUILD)/roseslug_trk/handoff/roseslug_trk.v
XSIM = $(PYTHON) tests/xsim/run_xsim.py
XSIM_BREAK = $(PYTHON) tests/xsim/break_reset.py

.PHONY: xsim xsim-cluster xsim-top xsim-cluster-bad xsim-top-bad
xsim: xsim-cluster xsim-top xsim-cluster-bad xsim-top-bad

xsim-cluster:
	$(XSIM) --level cluster --netlist $(XSIM_CLUSTER_NETLIST) --out $(XSIM_DIR)/cluster

xsim-top:
	$(XSIM) --level top --netlist $(XSIM_TOP_NETLIST) --cluster-netlist $(XSIM_CLUSTER_NETLIST) \
	  --out $(XSIM_DIR)/top

# The same runs must fail on a netlist whose output register has its reset
# tied inactive and its D unknown. The top's copy stops early, because the
# unknown shows at the first check. In the partition that is the ring node's
# output register, since result_valid comes from a multiplexer of registers.
xsim-cluster-bad:
	rm -rf $(XSIM_DIR)/cluster_bad
	mkdir -p $(XSIM_DIR)/cluster_bad
	$(XSIM_BREAK) $(XSIM_CLUSTER_NETLIST) $(XSIM_DIR)/cluster_bad/trk_cluster.v --port ring_out
	! $(XSIM) --level cluster --netlist $(XSIM_DIR)/cluster_bad/trk_cluster.v \
	  --out $(XSIM_DIR)/cluster_bad > $(XSIM_DIR)/cluster_bad/run.log 2>&1
	grep -q "XSIM ERROR at .* ns: ring_out is x" $(XSIM_DIR)/cluster_bad/xsim.log

xsim-top-bad:
	rm -rf $(XSIM_DIR)/top_bad
	mkdir -p $(XSIM_DIR)/top_bad
	$(XSIM_BREAK) $(XSIM_TOP_NETLIST) $(XSIM_DIR)/top_bad/roseslug_trk.v --port meas_frame
	! $(XSIM) --level top --netlist $(XSIM_DIR)/top_bad/roseslug_trk.v --cluster-netlist $(XSIM_CLUSTER_NETLIST) \
	  --out $(XSIM_DIR)/top_bad --cycles 600 > $(XSIM_DIR)/top_bad/run.log 2>&1
	grep -q "XSIM ERROR at .* ns: meas_frame is x" $(XSIM_DIR)/top_bad/xsim.log
