SHELL := /bin/bash
DESIGN := delavan
BUILD := build/$(DESIGN)
export BUILD_DIR := $(BUILD)
THREADS ?= 4
# the thread count stays out of the stage stamps
export THREADS

STAGE := flow/scripts/stage.sh
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SETUP := flow/delavan/setup.tcl flow/lib/kit.tcl
ROUTE := flow/delavan/route.tcl
OPENROAD := openroad -no_init -exit

.PHONY: views views-b power-sources ci ci-model ci-function ci-early ci-xprop synth floorplan global-place resize place cts global-route route skew eco final gds signoff \
	ci-place check-constraints \
	check-floorplan check-floorplan-negative early clean

synth:
	@$(STAGE) $(STAMPS)/1_synth $(BUILD)/1_synth.v $(LOGS)/1_synth.log \
	  design.json $(RTL) flow/synth.tcl flow/delavan/setup.tcl flow/scripts/clock_gates.py -- \
	  env RTL_FILES="$(RTL)" yosys -c flow/synth.tcl

floorplan: synth
	@$(STAGE) $(STAMPS)/2_1_floorplan $(BUILD)/2_1_floorplan.odb $(LOGS)/2_1_floorplan.log \
	  $(STAMPS)/1_synth $(SETUP) flow/delavan/floorplan.tcl flow/scripts/floorplan.tcl -- \
	  $(OPENROAD) flow/scripts/floorplan.tcl
	@$(STAGE) $(STAMPS)/2_2_scan $(BUILD)/2_2_scan.odb $(LOGS)/2_2_scan.log \
	  $(STAMPS)/2_1_floorplan $(SETUP) flow/delavan/scan.tcl flow/scripts/scan.tcl -- \
	  $(OPENROAD) flow/scripts/scan.tcl
	@$(STAGE) $(STAMPS)/2_3_pdn $(BUILD)/2_3_pdn.odb $(LOGS)/2_3_pdn.log \
	  $(STAMPS)/2_2_scan $(SETUP) flow/delavan/pdn.tcl flow/scripts/pdn.tcl -- \
	  $(OPENROAD) flow/scripts/pdn.tcl

global-place: floorplan
	@$(STAGE) $(STAMPS)/3_1_gplace $(BUILD)/3_1_gplace.odb $(LOGS)/3_1_gplace.log \
	  $(STAMPS)/2_3_pdn $(SETUP) flow/delavan/func.sdc flow/scripts/global_place.tcl flow/scripts/scan_stitch.tcl -- \
	  $(OPENROAD) flow/scripts/global_place.tcl

resize: global-place
	@$(STAGE) $(STAMPS)/3_2_resize $(BUILD)/3_2_resize.odb $(LOGS)/3_2_resize.log \
	  $(STAMPS)/3_1_gplace $(SETUP) flow/delavan/func.sdc flow/delavan/spares.tcl flow/scripts/spare_cells.tcl flow/scripts/resize.tcl -- \
	  $(OPENROAD) flow/scripts/resize.tcl

place: resize
	@$(STAGE) $(STAMPS)/3_3_place $(BUILD)/3_3_place.odb $(LOGS)/3_3_place.log \
	  $(STAMPS)/3_2_resize $(SETUP) flow/delavan/func.sdc flow/lib/clock_tree.tcl flow/scripts/spare_fix.tcl flow/scripts/detail_place.tcl -- \
	  $(OPENROAD) flow/scripts/detail_place.tcl
	@$(STAGE) $(STAMPS)/placed_png $(BUILD)/reports/placed.png $(LOGS)/placed_png.log \
	  $(STAMPS)/3_3_place flow/scripts/layout_image.py -- \
	  openroad -python -no_init flow/scripts/layout_image.py $(BUILD)/3_3_place.odb $(BUILD)/reports/placed.png

cts: place
	@$(STAGE) $(STAMPS)/4_cts $(BUILD)/4_cts.odb $(LOGS)/4_cts.log \
	  $(STAMPS)/3_3_place $(SETUP) $(ROUTE) flow/delavan/func.sdc flow/delavan/clock.tcl flow/lib/clock_tree.tcl flow/scripts/clock_tree.tcl -- \
	  $(OPENROAD) flow/scripts/clock_tree.tcl
	@$(STAGE) $(STAMPS)/clock_tree_png $(BUILD)/reports/clock_tree.png $(LOGS)/clock_tree_png.log \
	  $(STAMPS)/4_cts flow/scripts/clock_tree_image.py -- \
	  openroad -python -no_init flow/scripts/clock_tree_image.py $(BUILD)/4_cts.odb $(BUILD)/reports/clock_tree.png

global-route: cts
	@$(STAGE) $(STAMPS)/5_1_grt $(BUILD)/5_1_grt.odb $(LOGS)/5_1_grt.log \
	  $(STAMPS)/4_cts $(SETUP) $(ROUTE) flow/delavan/func.sdc flow/lib/clock_tree.tcl flow/scripts/global_route.tcl -- \
	  $(OPENROAD) flow/scripts/global_route.tcl

route: global-route
	@$(STAGE) $(STAMPS)/5_2_route $(BUILD)/5_2_route.odb $(LOGS)/5_2_route.log \
	  $(STAMPS)/5_1_grt $(SETUP) $(ROUTE) flow/scripts/detail_route.tcl -- \
	  $(OPENROAD) flow/scripts/detail_route.tcl

# the clk_core skew narrowed by swapping tree buffers, timed on the routed database's extraction
skew: route
	@$(STAGE) $(STAMPS)/5_3_skew $(BUILD)/5_3_skew.odb $(LOGS)/5_3_skew.log \
	  $(STAMPS)/5_2_route $(SETUP) $(ROUTE) flow/delavan/func.sdc flow/scripts/extract.tcl flow/scripts/clock_skew.tcl flow/scripts/clock_skew.sh -- \
	  flow/scripts/clock_skew.sh

eco: skew
	@$(STAGE) $(STAMPS)/5_4_eco $(BUILD)/5_4_eco.odb $(LOGS)/5_4_eco.log \
	  $(STAMPS)/5_3_skew $(SETUP) $(ROUTE) flow/delavan/func.sdc flow/scripts/extract.tcl flow/scripts/eco.tcl flow/scripts/eco.sh -- \
	  flow/scripts/eco.sh

final: eco
	@$(STAGE) $(STAMPS)/6_final $(BUILD)/6_final.odb $(LOGS)/6_final.log \
	  $(STAMPS)/5_4_eco $(SETUP) flow/delavan/func.sdc flow/scripts/final.tcl -- \
	  env FINAL_INPUT=$(BUILD)/5_4_eco.odb FINAL_DIR=$(BUILD) $(OPENROAD) flow/scripts/final.tcl

# the platform's technology and layer map are read where they are installed
KIT_LEFS := $$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef \
	$$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
KIT_LAYOUTS := $$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
	$$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_256x16_c2_bm_bist.gds \
	$$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds
gds: final
	@$(STAGE) $(STAMPS)/6_gds $(BUILD)/6_final.gds $(LOGS)/6_gds.log \
	  $(STAMPS)/6_final flow/scripts/stream_gds.py -- \
	  klayout -b -r flow/scripts/stream_gds.py -rd tech_file=$$FLOW_HOME/platforms/ihp-sg13g2/sg13g2.lyt \
	  -rd def_file=$(BUILD)/6_final.def -rd gds_file=$(BUILD)/6_final.gds -rd top=$(DESIGN) \
	  -rd lefs="$(KIT_LEFS)" -rd layouts="$(KIT_LAYOUTS)"
	@$(STAGE) $(STAMPS)/routed_png $(BUILD)/reports/routed.png $(LOGS)/routed_png.log \
	  $(STAMPS)/6_gds flow/scripts/routed_image.py -- \
	  klayout -b -r flow/scripts/routed_image.py -rd gds=$(BUILD)/6_final.gds \
	  -rd layer_properties=$$FLOW_HOME/platforms/ihp-sg13g2/sg13g2.lyp -rd image=$(BUILD)/reports/routed.png
	@$(STAGE) $(STAMPS)/routed_clock_tree_png $(BUILD)/reports/routed_clock_tree.png $(LOGS)/routed_clock_tree_png.log \
	  $(STAMPS)/6_final flow/scripts/clock_tree_image.py -- \
	  openroad -python -no_init flow/scripts/clock_tree_image.py $(BUILD)/6_final.odb $(BUILD)/reports/routed_clock_tree.png

# hand-off views: each timing view and its parasitics in a session with only its own corner
# $(1) stepping, $(2) log folder, $(3) view folder
VIEWS := slow typ fast shift layout
define write_views
	@for view in $(VIEWS); do \
	  STEPPING=$(1) VIEW=$$view $(OPENROAD) flow/scripts/views.tcl > $(2)/views_$$view.log 2>&1 \
	    || { tail -n 20 $(2)/views_$$view.log; echo "view $$view failed, see $(2)/views_$$view.log"; exit 1; }; \
	done
	@ls -l $(3)
endef

views: gds
	$(call write_views,a,$(LOGS),$(BUILD)/views)

# sign-off feed points from the chip's straps, written into both configurations
power-sources: floorplan
	python3 scripts/power_sources.py signoff/$(DESIGN).toml signoff/$(DESIGN)_b.toml

# both steppings to the layout, the whole sign-off runs of both side by side, then the project's own checks
# (SIGNOFF_ARGS=--record writes both steppings' figures to runs/signoff.csv, one run after the other since both write the file)
signoff: gds gds-b
	@status=0; \
	signoff run signoff/$(DESIGN).toml --out build/signoff/$(DESIGN) -j $(THREADS) $(SIGNOFF_ARGS) > build/signoff_a.log 2>&1 & a=$$!; \
	$(if $(findstring --record,$(SIGNOFF_ARGS)),wait $$a || status=1; a=;) \
	signoff run signoff/$(DESIGN)_b.toml --out build/signoff/$(DESIGN)_b -j $(THREADS) $(SIGNOFF_ARGS) > build/signoff_b.log 2>&1 & b=$$!; \
	if [ -n "$$a" ]; then wait $$a || status=1; fi; cat build/signoff_a.log; \
	wait $$b || status=1; cat build/signoff_b.log; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	$(MAKE) --no-print-directory -k checks-b || status=1; \
	exit $$status

# a release: both sign-offs, the views of both steppings, each sign-off against the release bars,
# then the views read back against the flat block (make -j2 writes the views while sign-off runs)
.PHONY: release release-a release-b
release: release-a release-b

release-a: signoff views
	signoff run signoff/$(DESIGN).toml --release --out build/signoff/$(DESIGN)_release -j $(THREADS)
	@$(MAKE) --no-print-directory readback

release-b: signoff views-b
	signoff run signoff/$(DESIGN)_b.toml --release --out build/signoff/$(DESIGN)_b_release -j $(THREADS)
	@$(MAKE) --no-print-directory readback-b

ci-place: global-place
	@$(MAKE) --no-print-directory check-constraints ODB=$(BUILD)/3_1_gplace.odb
	@$(MAKE) --no-print-directory check-floorplan-run ODB=$(BUILD)/3_1_gplace.odb

# constraints read with warnings fatal and every endpoint constrained, in both modes
ODB ?= $(BUILD)/3_3_place.odb
check-constraints:
	@for sdc in flow/delavan/func.sdc flow/delavan/shift.sdc; do \
	  log=$(LOGS)/check_$$(basename $$sdc .sdc).log; \
	  ODB=$(ODB) SDC=$$sdc $(OPENROAD) flow/scripts/check_constraints.tcl > $$log 2>&1 \
	    || { tail -n 30 $$log; echo "$$sdc: constraint check failed, see $$log"; exit 1; }; \
	  tail -n 1 $$log; \
	done

check-floorplan: place
	@$(MAKE) --no-print-directory check-floorplan-run ODB=$(BUILD)/3_3_place.odb

.PHONY: check-floorplan-run
check-floorplan-run:
	@ODB=$(ODB) NETLIST=$(BUILD)/1_synth.v \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log | grep -v "^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components"; \
	  exit $${PIPESTATUS[0]}

# the check must fail on a moved bank and on a changed routing setting
NEGATIVE := build/flow/negative
check-floorplan-negative: global-place
	@mkdir -p $(NEGATIVE)
	@if MOVE_MACRO=fs5 ODB=$(BUILD)/3_1_gplace.odb NETLIST=$(BUILD)/1_synth.v \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(NEGATIVE)/moved_bank.log 2>&1; then \
	  echo "check_floorplan passed a moved bank"; exit 1; fi
	@grep -h "^FAIL" $(NEGATIVE)/moved_bank.log
	@grep -q "^FAIL  fs1 above fs5" $(NEGATIVE)/moved_bank.log
	@sed 's/^set signal_layers .*/set signal_layers Metal2-Metal5/' flow/delavan/setup.tcl > $(NEGATIVE)/setup.tcl
	@if ODB=$(BUILD)/3_1_gplace.odb NETLIST=$(BUILD)/1_synth.v SETUP=$(NEGATIVE)/setup.tcl \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(NEGATIVE)/layers.log 2>&1; then \
	  echo "check_floorplan passed a changed routing setting"; exit 1; fi
	@grep -h "^FAIL" $(NEGATIVE)/layers.log
	@grep -q "^FAIL  signal routing on Metal1 to Metal5" $(NEGATIVE)/layers.log
	@echo "check_floorplan failed both bad inputs, as it must"

early: place
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/3_3_place.odb

clean:
	rm -rf $(BUILD) $(NEGATIVE)

# the test command of the repository: every step runs, and the last line counts them
CI_STEPS := model function place floorplan-negative early xprop
ci:
	@pass=0; fail=0; \
	for step in $(CI_STEPS); do \
	  echo "== ci step $$step"; \
	  if $(MAKE) --no-print-directory ci-$$step; then pass=$$((pass + 1)); else fail=$$((fail + 1)); echo "== ci step $$step failed"; fi; \
	done; \
	echo "ci: $$pass passed, $$fail failed"; test $$fail -eq 0

ci-model:
	python3 model/check_model.py

ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

ci-early: global-place
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/3_1_gplace.odb

ci-xprop: synth
	@$(MAKE) --no-print-directory check-xprop CHECK_XPROP_NETLIST=$(BUILD)/1_synth.v

include scripts/checks.mk
include scripts/spares.mk
include scripts/power_profile/power_profile.mk
include eco/stepping_b/stepping_b.mk
include scripts/readback/readback.mk
include scripts/gatesim_sdf/gatesim_sdf.mk

ci-floorplan-negative: check-floorplan-negative
