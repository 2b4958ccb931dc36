# Courser-FFT implementation flow
#
# A stage runs again only when the content of its inputs changes: the hash of
# its scripts, settings and the previous stage's output is kept in a stamp
# file beside its database.

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

BUILD := build/flow
REPORTS := $(BUILD)/reports
export FLOW_BUILD := $(BUILD)
OPENROAD := openroad -no_init -no_splash -threads 4 -exit
YOSYS := yosys

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC_LONG_RANGE ?= constraints/long_range.sdc
export RTL_FILES SDC_LONG_RANGE

SETTINGS := flow/setup.tcl
OPENROAD_SETTINGS := $(SETTINGS) flow/load.tcl flow/shared.tcl
CONSTRAINTS = $(SDC_LONG_RANGE) $(filter-out $(SDC_LONG_RANGE),$(wildcard constraints/*.sdc constraints/*.tcl))

SYNTH_INPUTS = $(RTL_FILES) $(SETTINGS) flow/synth.tcl
FLOORPLAN_INPUTS = $(BUILD)/synth/courser_fft.v $(OPENROAD_SETTINGS) flow/floorplan.tcl flow/scan.tcl \
  flow/scan_exclude.txt flow/macros.tcl flow/pins.tcl flow/pdn.tcl
GLOBAL_PLACE_INPUTS = $(BUILD)/floorplan/2_floorplan.odb $(OPENROAD_SETTINGS) flow/scan.tcl \
  flow/electrical.tcl flow/global_place.tcl $(CONSTRAINTS)
PLACE_INPUTS = $(BUILD)/place/3_1_global_place.odb $(OPENROAD_SETTINGS) flow/place.tcl flow/picture.py $(CONSTRAINTS)
CTS_INPUTS = $(BUILD)/place/3_place.odb $(OPENROAD_SETTINGS) flow/shared.tcl flow/electrical.tcl flow/cts.tcl flow/hold.tcl \
  flow/clock_report.tcl flow/timing_report.tcl flow/timing_reports.sh $(CONSTRAINTS)
ROUTE_INPUTS = $(BUILD)/cts/4_cts.odb $(OPENROAD_SETTINGS) flow/shared.tcl flow/route.tcl $(CONSTRAINTS)
ECO_INPUTS = $(BUILD)/route/5_route.odb $(OPENROAD_SETTINGS) flow/shared.tcl flow/signoff_order.tcl flow/eco.tcl flow/electrical.tcl $(CONSTRAINTS)
VT_SWAP_INPUTS = $(BUILD)/eco/5_eco.odb $(OPENROAD_SETTINGS) flow/shared.tcl flow/signoff_order.tcl flow/vt_swap.tcl $(CONSTRAINTS)
FINAL_INPUTS = $(BUILD)/vt_swap/5_vt_swap.odb $(OPENROAD_SETTINGS) flow/final.tcl flow/stream.py flow/picture.py \
  flow/timing_report.tcl flow/timing_reports.sh $(CONSTRAINTS)

# run_stage name, inputs, command
define run_stage
	@mkdir -p $(BUILD)/logs $(REPORTS)
	@hash=$$( { printf '%s\n' "$(2)" "$(3)"; cat $(2); } | sha256sum | cut -d' ' -f1 ); \
	stamp=$(BUILD)/$(1).stamp; \
	if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $$stamp; \
	  echo "$(1): running, log in $(BUILD)/logs/$(1).log"; \
	  start=$$(date +%s); \
	  if ! { $(3); } > $(BUILD)/logs/$(1).log 2>&1; then \
	    grep -E '^\[ERROR|^ERROR|^Error' $(BUILD)/logs/$(1).log | tail -5; \
	    echo "$(1): failed"; exit 1; \
	  fi; \
	  seconds=$$(( $$(date +%s) - start )); \
	  sed -i "/^$(1) /d" $(REPORTS)/runtimes.txt 2>/dev/null; \
	  echo "$(1) $$seconds s" >> $(REPORTS)/runtimes.txt; \
	  echo "$$hash" > $$stamp; \
	  echo "$(1): done in $$seconds s"; \
	fi
endef

.PHONY: synth floorplan global_place place cts route eco vt_swap final ci-flow clean-flow

synth:
	$(call run_stage,synth,$(SYNTH_INPUTS),$(YOSYS) -c flow/synth.tcl)

floorplan: synth
	$(call run_stage,floorplan,$(FLOORPLAN_INPUTS),$(OPENROAD) flow/floorplan.tcl)

global_place: floorplan
	$(call run_stage,global_place,$(GLOBAL_PLACE_INPUTS),$(OPENROAD) flow/global_place.tcl)

place: global_place
	$(call run_stage,place,$(PLACE_INPUTS),$(OPENROAD) flow/place.tcl)

# Both rate modes are reported after the tree, each in a session of its own.
cts: place
	$(call run_stage,cts,$(CTS_INPUTS),$(OPENROAD) flow/cts.tcl \
	  && for mode in long_range short_range scan_shift; do HOLD_MODE=$$mode $(OPENROAD) flow/hold.tcl || exit 1; done \
	  && for mode in long_range short_range; do CLOCK_MODE=$$mode $(OPENROAD) flow/clock_report.tcl || exit 1; done \
	  && flow/timing_reports.sh cts)

route: cts
	$(call run_stage,route,$(ROUTE_INPUTS),$(OPENROAD) flow/route.tcl)

# Hold repair in every mode at the fast corner and the far-register repair on
# the routed database, with a routing round of its own; the final stage reads
# its database.
eco: route
	$(call run_stage,eco,$(ECO_INPUTS),$(OPENROAD) flow/eco.tcl)

# Hold paths that the ECO's new routing left below a small margin, mended by
# swapping their launching registers to a slower threshold flavour, which
# changes no wire
vt_swap: eco
	$(call run_stage,vt_swap,$(VT_SWAP_INPUTS),$(OPENROAD) flow/vt_swap.tcl)

final: vt_swap
	$(call run_stage,final,$(FINAL_INPUTS),$(OPENROAD) flow/final.tcl && flow/timing_reports.sh final)

# Synthesis through global placement. The floorplan stage stops on an illegal
# macro or a floating supply pin, and this target on any constraint problem.
ci-flow: global_place
	@cat $(REPORTS)/global_place_checks.txt
	@! grep -q '^FAIL' $(REPORTS)/global_place_checks.txt

clean-flow:
	rm -rf $(BUILD)

# Picture of the final layout for the README, from the database as it
# stands. The README caption names the run that built it.
PICTURE_DB ?= $(BUILD)/final/6_final.odb
PICTURE_OUT ?= doc/images/layout.png
PICTURE_BOXES := build/picture/layout_boxes.txt

.PHONY: picture

picture:
	@mkdir -p $(dir $(PICTURE_BOXES))
	rm -f $(PICTURE_BOXES)
	PICTURE_DB=$(PICTURE_DB) PICTURE_BOXES=$(PICTURE_BOXES) openroad -no_init -no_splash -threads 1 -exit flow/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/layout_picture.py -rd boxes=$(PICTURE_BOXES) -rd out=$(PICTURE_OUT)

# Continuous integration
SIGNOFF := signoff run signoff/courser_fft.toml
SIGNOFF_JOBS ?= 8
CI_STEPS := ci-vectors ci-function ci-flow ci-early ci-floorplan check-own

.PHONY: ci $(filter-out ci-flow check-own,$(CI_STEPS))

# run_steps name, steps: every step runs, the last line counts them, and the
# target fails if any step failed
define run_steps
	@passed=0; failed=0; \
	for step in $(2); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "$(1): $$step failed"; fi; \
	done; \
	echo "$(1): $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

ci:
	$(call run_steps,ci,$(CI_STEPS))

ci-vectors:
	python3 tests/gen_cases.py --check

ci-function:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff/ci_function

ci-early: ci-flow
	$(SIGNOFF) --early $(BUILD)/place/3_1_global_place.odb -j $(SIGNOFF_JOBS)

ci-floorplan: ci-flow
	python3 scripts/check_floorplan.py $(BUILD)/place/3_1_global_place.odb --chains --planned

# Sign-off: the flow to GDS, the whole sign-off run and the project's own
# checks of the final layout. Every step runs, as in ci. The sign-off run
# goes on beside the own checks, since each takes half an hour or more; its
# output is kept in build/signoff_run.log and its last lines are shown.
SIGNOFF_STEPS := check-clock check-scan-final check-slvt-final check-layout check-own check-switch-netlist handoff check-handoff check-model-table

.PHONY: signoff signoff-run signoff-checks check-scan-final check-slvt-final check-layout

signoff: final
	@mkdir -p build
	@$(MAKE) --no-print-directory signoff-run > build/signoff_run.log 2>&1 & run=$$!; \
	$(MAKE) --no-print-directory signoff-checks; checks=$$?; \
	wait $$run; status=$$?; \
	tail -n 5 build/signoff_run.log; \
	[ $$status -eq 0 ] || echo "signoff: signoff-run failed"; \
	[ $$checks -eq 0 ] && [ $$status -eq 0 ]

signoff-checks:
	$(call run_steps,signoff,$(SIGNOFF_STEPS))

signoff-run:
	$(SIGNOFF) -j $(SIGNOFF_JOBS)

check-scan-final:
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(BUILD)/final/courser_fft.v

check-slvt-final:
	$(MAKE) --no-print-directory check-slvt SLVT_DB=$(BUILD)/final/6_final.odb

check-layout:
	python3 scripts/check_floorplan.py $(BUILD)/final/6_final.odb --chains

# Hand-off views of the final layout as it stands in $(BUILD)/final. These
# targets never run the flow. LAYOUT_RUN names the run and commit that built
# the layout in the views, the pin order and the model tables; by default the
# commit checked out, marked when the work tree differs from it.
LAYOUT_RUN ?= commit $(shell git rev-parse --short HEAD 2>/dev/null || echo unknown)$(shell git diff --quiet HEAD -- 2>/dev/null || echo ' with local changes')
HANDOFF := build/handoff

.PHONY: handoff pins model-table

handoff:
	LAYOUT_RUN="$(LAYOUT_RUN)" flow/handoff.sh $(BUILD)/final $(HANDOFF)

# doc/pins.csv and doc/pins.rst from the last hand-off
pins:
	python3 scripts/pin_order.py $(HANDOFF)/pin_shapes.csv doc --run "$(LAYOUT_RUN)"

# doc/model_table.rst from the last hand-off's timing models
model-table:
	python3 scripts/model_table.py $(HANDOFF)/lib doc/model_table.rst --run "$(LAYOUT_RUN)"

include tests/checks.mk
