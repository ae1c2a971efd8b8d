# UNIT BENCHES OF THE TOP
# The frame unit against the reference model, and the hop 0 ring node under core resets.
UNIT_TOP_DIR := $(BUILD)/unit_top
UNIT_TOP_FRAME = $(PYTHON) tests/unit/frame_check.py --build $(UNIT_TOP_DIR)/frame_unit
UNIT_TOP_RING = tests/unit/run_top_ring_node.sh $(UNIT_TOP_DIR)/ring

.PHONY: unit-top unit-top-frame unit-top-ring

# Both benches run, even after one has failed.
unit-top:
	@status=0; \
	$(UNIT_TOP_FRAME) || status=1; \
	$(UNIT_TOP_RING) || status=1; \
	if [ $$status -eq 0 ]; then echo "UNIT TOP PASS"; else echo "UNIT TOP FAIL"; fi; \
	exit $$status

unit-top-frame:
	$(UNIT_TOP_FRAME)

unit-top-ring:
	$(UNIT_TOP_RING)
