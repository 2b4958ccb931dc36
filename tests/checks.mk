# Own checks of what sign-off does not measure: clock switching, resets,
# scan shift, SLVT share, the clk_eng tree, the hand-off views and the
# latency at another LANE_GROUPS. Each fails when an input is missing.

CHECKS_BUILD := build/checks

# Seeds of the clock switching test (random clock phases and request times)
SWITCH_SEEDS ?= 1 2 3 4

# Final netlist for the same test at gate level, and its seeds
SWITCH_NETLIST ?= build/flow/final/courser_fft.v
SWITCH_NETLIST_SEEDS ?= 1 2 3 4

# Stitched netlist (.v) or database (.odb, written out as Verilog first), and
# the chain report of the same flow run
SCAN_NETLIST ?= build/flow/place/3_place.odb
SCAN_CHAINS ?= build/flow/reports/scan_chains.txt

# Seeds of the reset sweep (clock phases, start state and reset phases)
SWEEP_SEEDS ?= 1 2 3

# Routed database for the clk_eng insertion and skew check
CLOCK_DB ?= build/flow/final/6_final.odb

# Placed or routed database, or a netlist
SLVT_DB ?= build/flow/place/3_place.odb
SLVT_LIMIT ?= 32

# LANE_GROUPS of the DUT in the latency check
LATENCY_GROUPS ?= 3

# Hand-off views, as make handoff writes them
HANDOFF_VIEWS ?= build/handoff

.PHONY: check-own check-switch check-switch-netlist check-reset-x check-segment-marks check-scan check-slvt check-clock check-reset-sweep check-handoff check-model-table check-latency-groups

check-own: check-switch check-reset-x check-reset-sweep check-segment-marks check-latency-groups

check-switch:
	tests/clock_switch/run.sh $(CHECKS_BUILD)/clock_switch $(SWITCH_SEEDS)

check-switch-netlist:
	NETLIST=$(SWITCH_NETLIST) tests/clock_switch/run.sh $(CHECKS_BUILD)/clock_switch_netlist $(SWITCH_NETLIST_SEEDS)

check-reset-x:
	tests/reset_x/run.sh $(CHECKS_BUILD)/reset_x

check-segment-marks:
	tests/segment_marks/run.sh $(CHECKS_BUILD)/segment_marks

check-latency-groups:
	tests/latency_groups/run.sh $(CHECKS_BUILD)/latency_groups $(LATENCY_GROUPS)

check-scan:
	tests/scan_shift/run.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(CHECKS_BUILD)/scan

check-slvt:
	python3 scripts/slvt_share.py $(SLVT_DB) --limit $(SLVT_LIMIT)

check-clock:
	tests/clock_tree/run.sh $(CLOCK_DB) $(CHECKS_BUILD)/clock

check-reset-sweep:
	tests/reset_sweep/run.sh $(CHECKS_BUILD)/reset_sweep $(SWEEP_SEEDS)

check-handoff:
	tests/handoff/run.sh $(HANDOFF_VIEWS) $(CHECKS_BUILD)/handoff

check-model-table:
	tests/handoff/model_table.sh $(HANDOFF_VIEWS)/lib $(CHECKS_BUILD)/model_table "$(LAYOUT_RUN)"
