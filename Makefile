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

# Levels
include $(wildcard flow/*/level.mk)
include tools/tools.mk
-include tools/sim.mk
-include tools/netsim.mk
-include signoff.mk
-include ci.mk

# Scripts of each stage; a change reruns that stage and those after it
COMMON := flow/lib/common.tcl
level_files = $(wildcard flow/$(1)/*.tcl) $(SDC_$(1))

.PHONY: all FORCE area-% check-bad-floorplan check-bad-floorplan-top clean-% eco-% synth-% floorplan-% place-% cts-% route-% finish-% abstract-% check-%
.SECONDEXPANSION:
.DELETE_ON_ERROR:
.SECONDARY:

all: $(foreach l,$(LEVELS),finish-$(l))

synth-%: build/%/synth/netlist.v ;
floorplan-%: build/%/floorplan/floorplan.odb ;
place-%: build/%/place/place.odb ;
cts-%: build/%/cts/cts.odb ;
route-%: build/%/route/route.odb ;
finish-%: build/%/finish/final.odb build/%/finish/final.gds ;
abstract-%: build/%/abstract/block.lef build/%/abstract/block_slow.lib build/%/abstract/block_typ.lib build/%/abstract/block_fast.lib ;

# Synthesis, again whenever the list of sources changes
build/%/synth/sources.txt: FORCE
	mkdir -p $(dir $@)
	echo "$(RTL_$*)" | cmp -s - $@ || echo "$(RTL_$*)" > $@

build/%/synth/netlist.v: build/%/synth/sources.txt $$(RTL_$$*) $$(SDC_$$*) $$(call macro_libs,$$*,slow) tools/synth.tcl tools/tools.mk
	$(call synthesize,$*,build/$*/synth)

# Layout stages, each from the database of the one before
build/%/floorplan/floorplan.odb: build/%/synth/netlist.v $(COMMON) flow/lib/floorplan.tcl flow/lib/pdn.tcl scripts/scan_insert.tcl $$(call level_files,$$*) $$(call macro_libs,$$*,fast)
	$(call layout,flow/lib/floorplan.tcl,$*,floorplan,build/$*/floorplan/floorplan.log)

build/%/place/place.odb: build/%/floorplan/floorplan.odb $(COMMON) flow/lib/place.tcl flow/lib/ties.tcl scripts/scan_insert.tcl $$(call level_files,$$*)
	$(call layout,flow/lib/place.tcl,$*,place,build/$*/place/place.log)

build/%/cts/cts.odb: build/%/place/place.odb $(COMMON) flow/lib/cts.tcl $$(call level_files,$$*)
	$(call layout,flow/lib/cts.tcl,$*,cts,build/$*/cts/cts.log)

build/%/route/route.odb: build/%/cts/cts.odb $(COMMON) flow/lib/route.tcl $$(call level_files,$$*)
	$(call layout,flow/lib/route.tcl,$*,route,build/$*/route/route.log)

build/%/finish/final.odb: build/%/route/route.odb $(COMMON) flow/lib/finish.tcl flow/lib/ties.tcl $$(call level_files,$$*)
	$(call layout,flow/lib/finish.tcl,$*,finish,build/$*/finish/finish.log)

build/%/finish/final.gds: build/%/finish/final.odb scripts/write_gds.py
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
build/%/abstract/block.lef: build/%/finish/final.odb $(COMMON) flow/lib/abstract.tcl $$(call level_files,$$*)
	$(call layout,flow/lib/abstract.tcl,$*,abstract,build/$*/abstract/lef.log)

# One session for each corner, since a view written with several corners
# loaded takes the slow clock-to-output at every corner
build/%/abstract/block_slow.lib: build/%/finish/final.odb $(COMMON) flow/lib/abstract_timing.tcl flow/lib/view_clock.tcl $$(call level_files,$$*) $$(call macro_libs,$$*,slow)
	$(call layout,flow/lib/abstract_timing.tcl,$*,abstract,build/$*/abstract/slow.log,CORNER=slow)

build/%/abstract/block_typ.lib: build/%/finish/final.odb $(COMMON) flow/lib/abstract_timing.tcl flow/lib/view_clock.tcl $$(call level_files,$$*) $$(call macro_libs,$$*,typ)
	$(call layout,flow/lib/abstract_timing.tcl,$*,abstract,build/$*/abstract/typ.log,CORNER=typ)

build/%/abstract/block_fast.lib: build/%/finish/final.odb $(COMMON) flow/lib/abstract_timing.tcl flow/lib/view_clock.tcl $$(call level_files,$$*) $$(call macro_libs,$$*,fast)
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
