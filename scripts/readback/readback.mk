READBACK_STA := timeout 1800 sta -no_init -exit -threads 4

.PHONY: readback readback-b readback-negative

# the chip netlist, its parasitics at each corner, then the black box and the flat block at each corner
# $(1) stepping, $(2) view folder, $(3) build folder, $(4) corners, $(5) Liberty view for the black box
define readback_sessions
	@mkdir -p $(3)
	@python3 scripts/readback/top_netlist.py $(2)/delavan.v $(3)/delavan_chip.v
	@for corner in $(4); do \
	  python3 scripts/readback/chip_spef.py $(2)/delavan_$$corner.spef $(3)/delavan_chip.v $(3)/delavan_chip_$$corner.spef || exit 1; \
	  for mode in blackbox flat; do \
	    READBACK_MODE=$$mode CORNER=$$corner STEPPING=$(1) VIEWS=$(2) BLOCK_LIBERTY=$(or $(5),$(2)/delavan_$$corner.lib) \
	      TOP=$(3)/delavan_chip.v CHIP_SPEF=$(3)/delavan_chip_$$corner.spef RESULT=$(3)/$${mode}_$$corner.txt \
	      $(READBACK_STA) scripts/readback/readback.tcl > $(3)/$${mode}_$$corner.log 2>&1 \
	      || { tail -n 20 $(3)/$${mode}_$$corner.log; echo "FAIL readback: $$mode run at $$corner, see $(3)/$${mode}_$$corner.log"; exit 1; }; \
	  done; \
	done
endef

# $(1) view folder, $(2) build folder, $(3) corners
define readback_compare
	python3 scripts/readback/compare.py --lef $(1)/delavan.lef --netlist $(1)/delavan.v \
	  $(foreach corner,$(3),--liberty $(1)/delavan_$(corner).lib) \
	  $(foreach corner,$(3),--run $(corner) $(2)/blackbox_$(corner).txt $(2)/flat_$(corner).txt) \
	  --report $(2)/readback.rpt
endef

readback:
	$(call readback_sessions,a,build/delavan/views,build/readback,slow fast)
	@$(call readback_compare,build/delavan/views,build/readback,slow fast)

readback-b:
	$(call readback_sessions,b,build/delavan_b/views,build/readback_b,slow fast)
	@$(call readback_compare,build/delavan_b/views,build/readback_b,slow fast)

# the slow view read at the fast corner, as a session with both corners would write it, must fail
readback-negative:
	$(call readback_sessions,a,build/delavan/views,build/readback/negative,fast,build/delavan/views/delavan_slow.lib)
	@if $(call readback_compare,build/delavan/views,build/readback/negative,fast) > build/readback/negative/compare.log 2>&1; then \
	  cat build/readback/negative/compare.log; echo "readback passed the slow view at the fast corner"; exit 1; fi
	@grep "^FAIL" build/readback/negative/compare.log
	@grep -q "^FAIL readback: fast: [0-9]* checks beyond" build/readback/negative/compare.log \
	  && ! grep -q "^FAIL readback: pins" build/readback/negative/compare.log \
	  || { echo "readback failed the slow view at the fast corner for another reason, see build/readback/negative/compare.log"; exit 1; }
	@echo "readback failed the slow view at the fast corner, as it must"
