# Hand-off views of both levels

HANDOFF         := build/handoff
HANDOFF_LEVELS  := c2c_strip pienzara_c2c
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := slow typ fast
HANDOFF_FLAT    := $(foreach m,$(FLAT_MODES),$(foreach c,$(FLAT_CORNERS),$(m)_$(c)))
HANDOFF_PYTHON  ?= $(or $(PYTHON_EXE),python3)

.PHONY: handoff views check-handoff check-bad-handoff

# The hand-off takes the released top, after its ECO, from its own build
# folder, and the manifest names the change on the top's files and the flat
# timing
handoff_build  = $(if $(filter pienzara_c2c,$(1)),$(RELEASED_TOP),$(1))
HANDOFF_CHANGE := ECO 1: rec_tdata reset to 0 on the core reset and s_axi_rdata on the AXI reset; ECO 2 in metal: REVISION at 0x018

# Constraints of each mode with every figure resolved
# As in the flat timing, the netlist stands for the finished database.
define constraints_rule
build/$(1)/sdc/%.sdc: build/$(1)/finish/final.v build/$(1)/finish/parasitics.slow.spef $(COMMON) flow/lib/constraints.tcl \
                      $(SDC_$(1)) $(foreach b,$(BLOCKS_$(1)),build/$(b)/abstract/block_slow.lib)
	$$(call layout,flow/lib/constraints.tcl,$(1),sdc,build/$(1)/sdc/$$*.log,CORNER=slow SIGNOFF_MODE=$$*)
endef
$(foreach l,$(HANDOFF_LEVELS),$(eval $(call constraints_rule,$(call handoff_build,$(l)))))

# Files of each level, named after the level
handoff_level_files = $(HANDOFF)/$(1)/$(1).lef $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(c).lib) \
                      $(HANDOFF)/$(1)/$(1).v $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1).$(c).spef) \
                      $(foreach m,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1).$(m).sdc) $(HANDOFF)/$(1)/$(1).spares.txt

define handoff_level_rule
$(HANDOFF)/$(1)/$(1).lef: build/$(2)/abstract/block.lef
	mkdir -p $$(@D) && cp $$< $$@
$(HANDOFF)/$(1)/$(1)_%.lib: build/$(2)/abstract/block_%.lib
	mkdir -p $$(@D) && cp $$< $$@
$(HANDOFF)/$(1)/$(1).v: build/$(2)/finish/final.v
	mkdir -p $$(@D) && cp $$< $$@
$(HANDOFF)/$(1)/$(1).%.spef: build/$(2)/finish/parasitics.%.spef
	mkdir -p $$(@D) && cp $$< $$@
$(HANDOFF)/$(1)/$(1).%.sdc: build/$(2)/sdc/%.sdc
	mkdir -p $$(@D) && cp $$< $$@
$(HANDOFF)/$(1)/$(1).spares.txt: build/$(2)/finish/final.odb
	mkdir -p $$(@D) && cp build/$(2)/finish/spares.txt $$@
endef
$(foreach l,$(HANDOFF_LEVELS),$(eval $(call handoff_level_rule,$(l),$(call handoff_build,$(l)))))

# The top's layout holds the partition's four times
$(HANDOFF)/pienzara_c2c/pienzara_c2c.gds: build/$(RELEASED_TOP)/finish/final.gds
	mkdir -p $(@D) && cp $< $@

# Flat timing and the budget table, as the last runs left them
$(HANDOFF)/flat/%/summary.txt: $(FLAT_OUT)/%/summary.txt
	mkdir -p $(@D) && cp $(FLAT_OUT)/$*/* $(@D)/

$(HANDOFF)/flat/budgets.txt: $(FLAT_OUT)/budgets.txt
	mkdir -p $(@D) && cp $< $@

handoff_files := $(foreach l,$(HANDOFF_LEVELS),$(call handoff_level_files,$(l))) \
                 $(HANDOFF)/pienzara_c2c/pienzara_c2c.gds \
                 $(foreach r,$(HANDOFF_FLAT),$(HANDOFF)/flat/$(r)/summary.txt) $(HANDOFF)/flat/budgets.txt

# Manifest of every file, written last
handoff: $(handoff_files) scripts/handoff_manifest.py
	$(HANDOFF_PYTHON) scripts/handoff_manifest.py $(HANDOFF) $(foreach l,pienzara_c2c flat,"$(l)=$(HANDOFF_CHANGE)") \
	  > $(HANDOFF)/manifest.csv.tmp
	mv $(HANDOFF)/manifest.csv.tmp $(HANDOFF)/manifest.csv
	@echo "handoff: $$(($$(wc -l < $(HANDOFF)/manifest.csv) - 1)) files in $(HANDOFF), listed in $(HANDOFF)/manifest.csv"

# Read-back check of the hand-off, as a chip team reads it
# The check needs no target of its own: a missing file fails it.
handoff_check = SRAM_LEF="$(strip $(call macro_lefs,c2c_strip))" SRAM_SLOW_LIB="$(strip $(call macro_libs,c2c_strip,slow))" \
                tclsh scripts/check_handoff.tcl $(1) $(1)_check

check-handoff: scripts/check_handoff.tcl scripts/handoff_session.tcl
	$(call handoff_check,$(HANDOFF))

# The check must fail on an abstract with a port renamed and the outline widened
HANDOFF_BAD := build/handoff_bad
check-bad-handoff: scripts/check_handoff.tcl scripts/handoff_session.tcl tests/cases/handoff_bad_lef.awk
	rm -rf $(HANDOFF_BAD) $(HANDOFF_BAD)_check && mkdir -p $(HANDOFF_BAD)/pienzara_c2c
	ln -s $(abspath $(HANDOFF))/c2c_strip $(abspath $(HANDOFF))/flat $(HANDOFF_BAD)/
	for file in $(HANDOFF)/pienzara_c2c/*; do ln -s $(abspath $(HANDOFF))/pienzara_c2c/$$(basename $$file) $(HANDOFF_BAD)/pienzara_c2c/; done
	rm $(HANDOFF_BAD)/pienzara_c2c/pienzara_c2c.lef
	awk -f tests/cases/handoff_bad_lef.awk $(HANDOFF)/pienzara_c2c/pienzara_c2c.lef > $(HANDOFF_BAD)/pienzara_c2c/pienzara_c2c.lef
	if $(call handoff_check,$(HANDOFF_BAD)) > $(HANDOFF_BAD)/check.log 2>&1; then \
	  cat $(HANDOFF_BAD)/check.log; echo "check-bad-handoff: the check passed a bad abstract"; exit 1; fi
	grep "^handoff: " $(HANDOFF_BAD)/check.log
	grep -q "^handoff: FAIL size " $(HANDOFF_BAD)/check.log
	grep -q "^handoff: FAIL ports-lef .*rec_tlast" $(HANDOFF_BAD)/check.log

# Committed copies of both levels' views
views: $(foreach l,$(HANDOFF_LEVELS),build/$(call handoff_build,$(l))/abstract/block.lef \
         $(foreach c,$(HANDOFF_CORNERS),build/$(call handoff_build,$(l))/abstract/block_$(c).lib))
	$(foreach l,$(HANDOFF_LEVELS),mkdir -p views/$(l) && cp build/$(call handoff_build,$(l))/abstract/block.lef \
	  $(foreach c,$(HANDOFF_CORNERS),build/$(call handoff_build,$(l))/abstract/block_$(c).lib) views/$(l)/;)
