GATESIM_SDF_OPENROAD ?= timeout 1800 openroad -no_init -no_splash -threads 4 -exit
GATESIM_SDF_JOBS ?= 6
GATESIM_SDF_RUNS ?= workload config dr2 erasures backpressure core_reset out_reset bist scan_shift
GATESIM_SDF_CORNERS ?= slow fast
GATESIM_SDF_LIB := $$FLOW_HOME/platforms/ihp-sg13g2/lib
GATESIM_SDF_SRAM := $$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
GATESIM_SDF_LIBS_slow := $(GATESIM_SDF_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(GATESIM_SDF_SRAM)/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib \
	$(GATESIM_SDF_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
GATESIM_SDF_LIBS_fast := $(GATESIM_SDF_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(GATESIM_SDF_SRAM)/RM_IHPSG13_2P_256x16_c2_bm_bist_fast_1p32V_m55C.lib \
	$(GATESIM_SDF_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
GATESIM_SDF_SPEF_slow := slow_1p08V_125C.spef
GATESIM_SDF_SPEF_fast := fast_1p32V_m40C.spef

.PHONY: gatesim-sdf gatesim-sdf-b gatesim-sdf-negative

# one SDF a stepping, mode and corner, from the signed-off database and the parasitics sign-off extracted
# $(1) build folder, $(2) layout folder, $(3) sign-off folder, $(4) constraint folder
define gatesim_sdf_views
$(1)/sdf/func_%.sdf: $(2)/6_final.odb $(4)/func.sdc scripts/gatesim_sdf/write_sdf.tcl
	@mkdir -p $$(dir $$@)
	@LIBS="$$(GATESIM_SDF_LIBS_$$*)" ODB=$(2)/6_final.odb SPEF=$(3)/parasitics/$$(GATESIM_SDF_SPEF_$$*) \
	  SDC=$(4)/func.sdc SDF=$$@ $$(GATESIM_SDF_OPENROAD) scripts/gatesim_sdf/write_sdf.tcl \
	  > $$(basename $$@).log 2>&1 || { tail -n 5 $$(basename $$@).log; exit 1; }

$(1)/sdf/shift_%.sdf: $(2)/6_final.odb $(4)/shift.sdc scripts/gatesim_sdf/write_sdf.tcl
	@mkdir -p $$(dir $$@)
	@LIBS="$$(GATESIM_SDF_LIBS_$$*)" ODB=$(2)/6_final.odb SPEF=$(3)/parasitics/$$(GATESIM_SDF_SPEF_$$*) \
	  SDC=$(4)/shift.sdc SDF=$$@ $$(GATESIM_SDF_OPENROAD) scripts/gatesim_sdf/write_sdf.tcl \
	  > $$(basename $$@).log 2>&1 || { tail -n 5 $$(basename $$@).log; exit 1; }
endef

$(eval $(call gatesim_sdf_views,build/gatesim_sdf,build/delavan,build/signoff/delavan,flow/delavan))
$(eval $(call gatesim_sdf_views,build/gatesim_sdf_b,build/delavan_b,build/signoff/delavan_b,eco/stepping_b))

# $(1) stepping, $(2) build folder, $(3) layout folder
define gatesim_sdf_run
	@mkdir -p $(2)
	@timeout 14400 python3 scripts/gatesim_sdf/gatesim_sdf.py --stepping $(1) --netlist $(3)/6_final.v --build $(2) --views $(3)/views \
	  --jobs $(GATESIM_SDF_JOBS) --runs "$(GATESIM_SDF_RUNS)" \
	  $(foreach corner,$(GATESIM_SDF_CORNERS),--sdf $(corner) $(2)/sdf/func_$(corner).sdf --shift-sdf $(corner) $(2)/sdf/shift_$(corner).sdf) \
	  > $(2)/gatesim_sdf.log 2>&1; status=$$?; cat $(2)/gatesim_sdf.log; echo "exit status $$status, log $(2)/gatesim_sdf.log"; exit $$status
endef

gatesim-sdf: $(foreach corner,$(GATESIM_SDF_CORNERS),build/gatesim_sdf/sdf/func_$(corner).sdf build/gatesim_sdf/sdf/shift_$(corner).sdf)
	$(call gatesim_sdf_run,A,build/gatesim_sdf,build/delavan)

gatesim-sdf-b: $(foreach corner,$(GATESIM_SDF_CORNERS),build/gatesim_sdf_b/sdf/func_$(corner).sdf build/gatesim_sdf_b/sdf/shift_$(corner).sdf)
	$(call gatesim_sdf_run,B,build/gatesim_sdf_b,build/delavan_b)

# stepping A at the slow corner with clk_core at 5 ns against the specification's 7.1428 ns, which must fail on setup
gatesim-sdf-negative: build/gatesim_sdf/sdf/func_slow.sdf
	@mkdir -p build/gatesim_sdf/negative
	@timeout 3600 python3 scripts/gatesim_sdf/gatesim_sdf.py --stepping A --netlist build/delavan/6_final.v \
	  --views build/delavan/views --build build/gatesim_sdf/negative --runs workload --sdf slow build/gatesim_sdf/sdf/func_slow.sdf \
	  --period-ns 5.0 --stop-ns 4000 > build/gatesim_sdf/negative/gatesim_sdf.log 2>&1; status=$$?; \
	  grep '^FAIL\|^PASS\|violation' build/gatesim_sdf/negative/gatesim_sdf.log | head -n 20; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL gatesim_sdf: A slow workload: .*timing-check violations (first .* setup at' build/gatesim_sdf/negative/gatesim_sdf.log; then \
	    echo "negative run passed: the checks failed on the shortened period, log build/gatesim_sdf/negative/gatesim_sdf.log"; \
	  else \
	    echo "negative run failed: exit status $$status, log build/gatesim_sdf/negative/gatesim_sdf.log"; exit 1; \
	  fi
