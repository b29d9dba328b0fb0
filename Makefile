# Pienzara-C2C implementation

SHELL   := /bin/bash
THREADS ?= 8
export THREADS
export TMPDIR := /tmp

# Kit
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
export PLATFORM
export KIT_TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
export KIT_CELL_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef
export KIT_SLOW_LIB := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export KIT_FAST_LIB := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export KIT_TYP_LIB  := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export KIT_GDS      := $(PLATFORM)/gds/sg13g2_stdcell.gds
export KIT_LYT      := $(PLATFORM)/sg13g2.lyt
export KIT_RC       := $(PLATFORM)/setRC.tcl
export KIT_RCX      := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Macro views of a level: kit SRAMs by name, hardened levels from their abstract
sram_corner = $(if $(filter slow,$(2)),slow_1p08V_125C,$(if $(filter fast,$(2)),fast_1p32V_m55C,typ_1p20V_25C))
# VIEWS_<block> can point a block's LEF and Liberty at other views, such as
# early ones from its placed stage.
block_views = $(or $(VIEWS_$(1)),build/$(1)/abstract)
macro_libs  = $(foreach m,$(MACROS_$(1)),build/kit/$(m)_$(call sram_corner,$(1),$(2)).lib) \
              $(foreach b,$(BLOCKS_$(1)),$(call block_views,$(b))/block_$(2).lib)
macro_lefs  = $(foreach m,$(MACROS_$(1)),$(PLATFORM)/lef/$(m).lef) \
              $(foreach b,$(BLOCKS_$(1)),$(call block_views,$(b))/block.lef)
macro_gds   = $(foreach m,$(MACROS_$(1)),$(PLATFORM)/gds/$(m).gds) \
              $(foreach b,$(BLOCKS_$(1)),build/$(b)/finish/final.gds)

# Run-time copies of the SRAM timing views
# The kit's SRAM views give the output capacitance limit in farads under a
# picofarad unit (6.4e-14), which no wire can meet; the copies state it as
# 0.064 pF, the largest load of their tables.
build/kit/%.lib: $(PLATFORM)/lib/%.lib
	mkdir -p build/kit
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : "0.064"/' $< > $@

# Content stamps
# Each step's output depends on its stamp, build/LEVEL/stamps/STEP.sha256,
# which holds the sha256 of every file that the step reads, of the stamp
# of the step before it, and a line of the settings that change its result:
# the thread count and the tools' versions, and the step's own. Every make
# call writes the stamps again but replaces one only when its content
# changes (scripts/stamp.sh), so touching a file redoes nothing and a change
# of content redoes the step and those after it. The step before is an
# order-only prerequisite: a deleted output is built again, and since the
# flow gives the same result at the same thread count, the steps after it
# stand. Views read from another level, such as the partition's, are hashed
# by content. The kit's files are hashed by content too, in one stamp that
# every step takes: the 15 files that the flow reads come to 7 MB and hash
# in about 15 ms, so a path and size would save nothing. Under make -n the
# stamps are worked out but not written: a dry run names each stamp whose
# own inputs changed, and lists a stage only where its output is missing.
# A step's inputs are inputs_STEP, or inputs_STEP_LEVEL where a level
# names its own, and its settings settings_STEP; a level's settings add
# their own steps to STAMP_STEPS.
STAMP_STEPS    := kit synth floorplan place cts route finish gds lef lib_slow lib_typ lib_fast
stamp_of       = build/$(1)/stamps/$(2).sha256
stamp_inputs   = $(call $(if $(value inputs_$(2)_$(1)),inputs_$(2)_$(1),inputs_$(2)),$(1))
stamp_settings = $(strip level=$(1) $(if $(filter kit src,$(2)),,top=$(TOP_$(1)) threads=$(THREADS) tools=$(TOOL_VERSIONS)) \
                 $(settings_$(2)))
# A dry run hashes a file that is not built yet as missing.
stamp_dry_run  = $(if $(findstring n,$(firstword -$(MAKEFLAGS))),--dry-run)

# The kit's files that the flow reads
inputs_kit = $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_SLOW_LIB) $(KIT_FAST_LIB) $(KIT_TYP_LIB) $(KIT_GDS) $(KIT_LYT) \
             $(PLATFORM)/sg13g2.map $(KIT_RC) $(KIT_RCX) $(sort $(foreach l,$(LEVELS),$(foreach m,$(MACROS_$(l)),\
             $(PLATFORM)/lef/$(m).lef $(PLATFORM)/gds/$(m).gds $(foreach c,slow typ fast,$(PLATFORM)/lib/$(m)_$(call sram_corner,,$(c)).lib))))

# What every step of a level reads: the kit, the tools' commands and the
# macro views, the partition's among them
level_inputs = $(call stamp_of,kit,kit) tools/tools.mk $(call macro_lefs,$(1)) \
               $(foreach c,slow typ fast,$(call macro_libs,$(1),$(c)))
layout_inputs = $(call level_inputs,$(1)) $(COMMON) $(call level_files,$(1))

inputs_synth     = $(call level_inputs,$(1)) $(RTL_$(1)) $(SDC_$(1)) tools/synth.tcl
inputs_floorplan = $(call layout_inputs,$(1)) flow/lib/floorplan.tcl flow/lib/pdn.tcl scripts/scan_insert.tcl $(call stamp_of,$(1),synth)
inputs_place     = $(call layout_inputs,$(1)) flow/lib/place.tcl flow/lib/ties.tcl flow/lib/spares.tcl flow/lib/ports.tcl scripts/scan_insert.tcl $(call stamp_of,$(1),floorplan)
inputs_cts       = $(call layout_inputs,$(1)) flow/lib/cts.tcl $(call stamp_of,$(1),place)
inputs_route     = $(call layout_inputs,$(1)) flow/lib/route.tcl scripts/corner_parasitics.tcl $(call stamp_of,$(1),cts)
inputs_finish    = $(call layout_inputs,$(1)) flow/lib/finish.tcl flow/lib/ties.tcl flow/lib/spares.tcl scripts/corner_parasitics.tcl $(call stamp_of,$(1),route)
inputs_gds       = $(call stamp_of,kit,kit) scripts/write_gds.py $(call macro_lefs,$(1)) $(call macro_gds,$(1)) $(call stamp_of,$(1),finish)
inputs_lef       = $(call layout_inputs,$(1)) flow/lib/abstract.tcl $(call stamp_of,$(1),finish)
inputs_lib       = $(call layout_inputs,$(1)) flow/lib/abstract_timing.tcl flow/lib/view_clock.tcl $(call stamp_of,$(1),finish)
inputs_lib_slow  = $(inputs_lib)
inputs_lib_typ   = $(inputs_lib)
inputs_lib_fast  = $(inputs_lib)

# Levels
# Each level's settings add the targets that the release signs to
# RELEASE_TARGETS, which plain make builds.
RELEASE_TARGETS :=
include $(wildcard flow/*/level.mk)
include tools/tools.mk
-include tools/sim.mk
-include tools/netsim.mk
-include tools/compare.mk
-include signoff.mk
-include ci.mk

# Scripts of each level
COMMON := flow/lib/common.tcl
level_files = $(wildcard flow/$(1)/*.tcl) $(LEVEL_FILES_$(1)) $(SDC_$(1))

# What the release builds and signs stands on the finished partition's
# views, so those targets stop when other views are asked for.
release_goals := all signoff% ci% handoff views
ifneq ($(filter-out build/c2c_strip/abstract,$(VIEWS_c2c_strip)),)
ifneq ($(filter $(release_goals),$(or $(MAKECMDGOALS),all)),)
$(error $(filter $(release_goals),$(or $(MAKECMDGOALS),all)) takes the finished partition's views, not $(VIEWS_c2c_strip))
endif
endif

.PHONY: all FORCE area-% check-bad-floorplan check-bad-floorplan-top check-bad-utilization clean-% eco-% synth-% floorplan-% place-% cts-% route-% finish-% abstract-% check-% power-% power-bad
.SECONDEXPANSION:
.DELETE_ON_ERROR:

# No file under build/ is an intermediate. Each level's stamps and stage
# outputs are named too, so that make takes them for files that ought to
# exist: it takes no pattern rule twice in a chain, and the top's steps
# reach the partition's by the same rules. A level that builds by these
# rules but is not in LEVELS adds itself to STAMP_LEVELS.
level_outputs = $(foreach s,$(STAMP_STEPS),$(call stamp_of,$(1),$(s))) build/$(1)/synth/netlist.v \
                $(foreach s,floorplan place cts route,build/$(1)/$(s)/$(s).odb) build/$(1)/finish/final.odb \
                build/$(1)/finish/final.gds build/$(1)/abstract/block.lef \
                $(foreach c,slow typ fast,build/$(1)/abstract/block_$(c).lib $(call macro_libs,$(1),$(c)))
.NOTINTERMEDIATE: build/% $(call stamp_of,kit,kit) $(foreach l,$(LEVELS) $(STAMP_LEVELS),$(call level_outputs,$(l)))
.DEFAULT_GOAL := all

all: $(RELEASE_TARGETS)

synth-%: build/%/synth/netlist.v ;
floorplan-%: build/%/floorplan/floorplan.odb ;
place-%: build/%/place/place.odb ;
cts-%: build/%/cts/cts.odb ;
route-%: build/%/route/route.odb ;
finish-%: build/%/finish/final.odb build/%/finish/final.gds ;
abstract-%: build/%/abstract/block.lef build/%/abstract/block_slow.lib build/%/abstract/block_typ.lib build/%/abstract/block_fast.lib ;

# A stamp of each step, build/LEVEL/stamps/STEP.sha256, by a rule of its
# own, since make takes no pattern rule twice in a chain
define stamp_rule
build/%/stamps/$(1).sha256: FORCE $$$$(call stamp_inputs,$$$$*,$(1))
	+@scripts/stamp.sh $$(stamp_dry_run) $$@ "$$(call stamp_settings,$$*,$(1))" $$(call stamp_inputs,$$*,$(1)) $$(hash_only_$(1))
endef
$(foreach step,$(STAMP_STEPS),$(eval $(call stamp_rule,$(step))))

# Synthesis
build/%/synth/netlist.v: build/%/stamps/synth.sha256
	$(call synthesize,$*,build/$*/synth)

# Layout stages, each from the database of the one before
build/%/floorplan/floorplan.odb: build/%/stamps/floorplan.sha256 | build/%/synth/netlist.v
	$(call layout,flow/lib/floorplan.tcl,$*,floorplan,build/$*/floorplan/floorplan.log)

build/%/place/place.odb: build/%/stamps/place.sha256 | build/%/floorplan/floorplan.odb
	$(call layout,flow/lib/place.tcl,$*,place,build/$*/place/place.log)

build/%/cts/cts.odb: build/%/stamps/cts.sha256 | build/%/place/place.odb
	$(call layout,flow/lib/cts.tcl,$*,cts,build/$*/cts/cts.log)

build/%/route/route.odb: build/%/stamps/route.sha256 | build/%/cts/cts.odb
	$(call layout,flow/lib/route.tcl,$*,route,build/$*/route/route.log)

build/%/finish/final.odb: build/%/stamps/finish.sha256 | build/%/route/route.odb
	$(call layout,flow/lib/finish.tcl,$*,finish,build/$*/finish/finish.log)

build/%/finish/final.gds: build/%/stamps/gds.sha256 | build/%/finish/final.odb
	klayout -zz -r scripts/write_gds.py -rd def_file=build/$*/finish/final.def -rd gds=$@ \
	  -rd lyt=$(KIT_LYT) -rd top=$(TOP_$*) -rd lefs="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(call macro_lefs,$*)" \
	  -rd cells="$(KIT_GDS) $(call macro_gds,$*)" > build/$*/finish/gds.log 2>&1 || { tail build/$*/finish/gds.log; exit 1; }
	grep "^gds:" build/$*/finish/gds.log

# ECO round on the finished layout, from the level's eco_edit
eco-%: build/%/finish/final.odb $(COMMON) flow/lib/eco.tcl
	$(call layout,flow/lib/eco.tcl,$*,eco,build/$*/eco/eco.log)
	grep "^eco:\|^flow: step" build/$*/eco/eco.log

# Standard-cell area and count by class, after placement and at the finish
build/%/area.rst: build/%/place/place.odb build/%/finish/final.odb scripts/area_table.py
	python3 scripts/area_table.py $(KIT_CELL_LEF) build/$*/synth/netlist.v \
	  place=build/$*/place/place.def finish=build/$*/finish/final.def > $@

area-%: build/%/area.rst
	cat $<

# Layout picture
build/%/finish/layout.png: build/%/finish/final.odb scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=build/$*/finish/final.def IMAGE=$@ MACRO_LEFS="$(call macro_lefs,$*)" \
	  openroad -exit scripts/layout_picture.tcl > build/$*/finish/picture.log 2>&1

# Picture of the top without its supply grid, for the README
build/pienzara_c2c/finish/top.png: build/pienzara_c2c/finish/final.odb scripts/top_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=build/pienzara_c2c/finish/final.def IMAGE=$@ RESOLUTION=5 \
	  MACRO_LEFS="$(call macro_lefs,pienzara_c2c)" openroad -exit scripts/top_picture.tcl > build/pienzara_c2c/finish/top_picture.log 2>&1

# Partition views
build/%/abstract/block.lef: build/%/stamps/lef.sha256 | build/%/finish/final.odb
	$(call layout,flow/lib/abstract.tcl,$*,abstract,build/$*/abstract/lef.log)

# One session for each corner, since a view written with several corners
# loaded takes the slow clock-to-output at every corner
build/%/abstract/block_slow.lib: build/%/stamps/lib_slow.sha256 | build/%/finish/final.odb
	$(call layout,flow/lib/abstract_timing.tcl,$*,abstract,build/$*/abstract/slow.log,CORNER=slow)

build/%/abstract/block_typ.lib: build/%/stamps/lib_typ.sha256 | build/%/finish/final.odb
	$(call layout,flow/lib/abstract_timing.tcl,$*,abstract,build/$*/abstract/typ.log,CORNER=typ)

build/%/abstract/block_fast.lib: build/%/stamps/lib_fast.sha256 | build/%/finish/final.odb
	$(call layout,flow/lib/abstract_timing.tcl,$*,abstract,build/$*/abstract/fast.log,CORNER=fast)

# Floorplan and scan check of the placed layout, by the level's own script
# where its settings name one
check_script = $(or $(CHECK_SCRIPT_$(1)),scripts/check_floorplan.tcl)

check-%: build/%/place/place.odb $$(call check_script,$$*)
	$(call layout,$(call check_script,$*),$*,check,build/$*/check/check.log,DEF=build/$*/place/place.def)
	grep "^check:" build/$*/check/check.log

# The same check must fail on a floorplan that breaks the targets
check-bad-floorplan: scripts/check_floorplan.tcl tests/cases/c2c_strip_bad_floorplan.def
	mkdir -p build/c2c_strip/check
	if $(call layout_command,scripts/check_floorplan.tcl,c2c_strip,check,build/c2c_strip/check/bad.log,DEF=tests/cases/c2c_strip_bad_floorplan.def); then \
	  echo "check-bad-floorplan: the check passed a bad floorplan"; exit 1; fi
	grep "^check:" build/c2c_strip/check/bad.log
	grep -q "^check: FAIL" build/c2c_strip/check/bad.log

# A utilization over the window stands as a listed miss only up to the
# figure of its pending row: a row that records less must fail the check
check-bad-utilization: build/c2c_strip/place/place.odb scripts/check_floorplan.tcl tests/cases/utilization_pending
	mkdir -p build/c2c_strip/check
	if $(call layout_command,scripts/check_floorplan.tcl,c2c_strip,check,build/c2c_strip/check/bad_utilization.log,DEF=build/c2c_strip/place/place.def PENDING=tests/cases/utilization_pending); then \
	  echo "check-bad-utilization: the check passed a utilization over its listed figure"; exit 1; fi
	grep "^check: FAIL utilization" build/c2c_strip/check/bad_utilization.log

# The top's check must fail on its placed layout with a partition flipped,
# a channel widened, a queue SRAM moved and scan chains crossed, and fail
# each of those items, since the good layout may fail others
bad_top_def := build/pienzara_c2c/check/bad.def
check-bad-floorplan-top: build/pienzara_c2c/place/place.odb $(call check_script,pienzara_c2c) tests/cases/pienzara_c2c_bad_floorplan.awk
	mkdir -p build/pienzara_c2c/check
	awk -f tests/cases/pienzara_c2c_bad_floorplan.awk build/pienzara_c2c/place/place.def > $(bad_top_def)
	if $(call layout_command,$(call check_script,pienzara_c2c),pienzara_c2c,check,build/pienzara_c2c/check/bad.log,DEF=$(bad_top_def)); then \
	  echo "check-bad-floorplan-top: the check passed a bad floorplan"; exit 1; fi
	grep "^check:" build/pienzara_c2c/check/bad.log
	for item in partitions channels "queue SRAMs" keep-outs chains "strip chains"; do \
	  grep -q "^check: FAIL $$item " build/pienzara_c2c/check/bad.log \
	    || { echo "check-bad-floorplan-top: $$item did not fail"; exit 1; }; \
	done

clean-%:
	rm -rf build/$*

# Equivalence
include tools/equiv.mk

# Flat timing, port budgets and TopMetal2 spacing
-include flow/flat.mk

# Hand-off views, which copy the flat timing
-include handoff.mk

# Edges and loads of a level's tie nets on sign-off's slow parasitics
tie-edges-%: build/%/finish/final.def
	test -f $(SIGNOFF_OUT)/$*/parasitics/slow_1p08V_125C.spef || { echo "tie-edges-$*: run sign-off of $* first"; exit 1; }
	DEF=build/$*/finish/final.def SPEF=$(SIGNOFF_OUT)/$*/parasitics/slow_1p08V_125C.spef \
	  MACRO_LEFS="$(call macro_lefs,$*)" MACRO_SLOW_LIBS="$(call macro_libs,$*,slow)" \
	  openroad -no_splash -exit scripts/tie_net_edges.tcl > build/$*/finish/tie_edges.log 2>&1 \
	  || { tail build/$*/finish/tie_edges.log; exit 1; }
	grep "^tie edges:" build/$*/finish/tie_edges.log

# Power of a level by group from its sign-off run, a top's partitions
# counted at the power of the partition's own run
power-%: scripts/power_table.py
	mkdir -p build/$*
	python3 scripts/power_table.py $(SIGNOFF_OUT)/$* \
	  $(foreach block,$(BLOCKS_$*),--partition $(block)=$(SIGNOFF_OUT)/$(block)/report.json) \
	  > build/$*/power_table.rst || { rm -f build/$*/power_table.rst; exit 1; }
	cat build/$*/power_table.rst

# The power table must pass on a copy of the partition's outputs and fail
# on each broken copy for its own reason
power_bad := build/power_bad
# Each broken copy and the message that it must fail with
power_bad_cases := "header:header is" "cut:no line end" "columns:columns, not 6" "text:not a finite number" \
                   "nan:not a finite number" "drop:placed cells" "sum:add up to" "figure:no figure power_mw" \
                   "missing:can't read"
power-bad: scripts/power_table.py
	rm -rf $(power_bad)
	mkdir -p $(power_bad)/good/power
	cp $(SIGNOFF_OUT)/c2c_strip/report.json $(power_bad)/good/
	cp $(SIGNOFF_OUT)/c2c_strip/power/instances.tsv $(power_bad)/good/power/
	python3 scripts/power_table.py $(power_bad)/good > /dev/null
	for item in $(power_bad_cases); do cp -r $(power_bad)/good $(power_bad)/$${item%%:*}; done
	sed -i '1s/total_w/power_w/' $(power_bad)/header/power/instances.tsv
	head -c -9 $(power_bad)/good/power/instances.tsv > $(power_bad)/cut/power/instances.tsv
	sed -i '100s/\t[^\t]*$$//' $(power_bad)/columns/power/instances.tsv
	sed -i '$$s/\t[^\t]*$$/\t3.9e-6W/' $(power_bad)/text/power/instances.tsv
	sed -i '$$s/\t[^\t]*$$/\tnan/' $(power_bad)/nan/power/instances.tsv
	sed -i '$$d' $(power_bad)/drop/power/instances.tsv
	awk -F '\t' -v OFS='\t' 'NR > 1 && !done && $$6 > 1e-6 { $$6 *= 2; done = 1 } 1' \
	  $(power_bad)/good/power/instances.tsv > $(power_bad)/sum/power/instances.tsv
	sed -i '0,/"power_mw"/{/"power_mw"/d}' $(power_bad)/figure/report.json
	rm $(power_bad)/missing/power/instances.tsv
	for item in $(power_bad_cases); do \
	  case=$${item%%:*}; \
	  if python3 scripts/power_table.py $(power_bad)/$$case > /dev/null 2> $(power_bad)/$$case.log; then \
	    echo "power-bad: the table passed the $$case case"; exit 1; fi; \
	  grep "FAIL" $(power_bad)/$$case.log; \
	  grep -q "FAIL.*$${item#*:}" $(power_bad)/$$case.log || { echo "power-bad: the $$case case failed for another reason"; exit 1; }; \
	done
	@echo "power-bad: every broken copy failed for its own reason"
