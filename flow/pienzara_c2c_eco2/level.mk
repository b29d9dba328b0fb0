# pienzara_c2c ECO 2 build settings
#
# The ECO adds the read-only register REVISION at AXI4-Lite offset 0x018
# (specification, "Revision") in metal alone, on spare cells of ECO 1's
# finished top. Its patches apply, after ECO 1's, to a copy of the frozen
# RTL, bench and model, so the frozen top still builds from rtl/ and tb/ as
# released.

ECO2         := pienzara_c2c_eco2
ECO2_SRC     := build/$(ECO2)/src
ECO2_PATCHES := eco/eco1_rtl.patch eco/eco1_bench.patch eco/eco2_rtl.patch eco/eco2_bench.patch

TOP_$(ECO2)          := pienzara_c2c
RTL_$(ECO2)           = $(addprefix $(ECO2_SRC)/,$(RTL_pienzara_c2c))
SDC_$(ECO2)           = $(SDC_pienzara_c2c)
MACROS_$(ECO2)        = $(MACROS_pienzara_c2c)
BLOCKS_$(ECO2)        = $(BLOCKS_pienzara_c2c)
CHECK_SCRIPT_$(ECO2)  = $(CHECK_SCRIPT_pienzara_c2c)
# The ECO's settings source the top's
LEVEL_FILES_$(ECO2)   = flow/pienzara_c2c/setup.tcl
RELEASE_TARGETS      += eco2 abstract-$(ECO2)
STAMP_LEVELS         += $(ECO2)

# The released top, which the own checks and the hand-off take
RELEASED_TOP := $(ECO2)

# Bench files and runs of the patched copy
ECO2_TOP_BENCH_FILES = $(foreach file,$(TOP_BENCH_FILES),$(if $(filter rtl/% tb/% model/%,$(file)),$(ECO2_SRC)/$(file),$(file)))
ECO2_TOP_RUNS        = $(TOP_RUNS)

.PHONY: eco2 eco2-src

eco2: build/$(ECO2)/synth/netlist.v build/$(ECO2)/finish/final.odb build/$(ECO2)/finish/final.gds

# Patched copy of the RTL, bench and model: ECO 1's patches, then ECO 2's
# The copy is made again when a patch or a file of rtl/, tb/ or model/
# changes in content.
eco2-src: $(ECO2_SRC)/patches.txt

inputs_src_$(ECO2) = $(ECO2_PATCHES) $(sort $(shell find rtl tb model -type f))

$(ECO2_SRC)/patches.txt: $(call stamp_of,$(ECO2),src)
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp -r rtl tb model $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do \
	  echo "eco2: applying $$patch"; patch -p1 --no-backup-if-mismatch -d $(ECO2_SRC) < $$patch || exit 1; \
	done
	sha256sum $(ECO2_PATCHES) > $@

$(ECO2_SRC)/rtl/%: $(ECO2_SRC)/patches.txt ;
$(ECO2_SRC)/tb/%: $(ECO2_SRC)/patches.txt ;
$(ECO2_SRC)/model/%: $(ECO2_SRC)/patches.txt ;

# The ECO on ECO 1's finished layout, in metal alone
# The stage routes the changed nets with every other wire held. Where the
# router finds no legal way into a spare's pin beside a held wire, the
# attempt names that spare (exit status 3) and the next attempt takes
# another one.
ECO2_START_DEF := build/$(ECO1)/finish/final.def
ECO2_ATTEMPTS  := 4

inputs_finish_$(ECO2) = $(call layout_inputs,$(ECO2)) flow/lib/spares.tcl scripts/corner_parasitics.tcl scripts/splice_def.py \
                        $(call stamp_of,$(ECO1),finish)

# GDS of the top and of ECO 1
# Only their databases lay on this stage's path, and in release 1.4's
# working build two record runs of ECO 2 failed on a top GDS older than
# the top's database. The stage waits for both GDS, each built by its own
# rule, and the ECO's GDS stamp takes their stamps as the stage takes ECO
# 1's database.
ECO2_START_GDS := build/pienzara_c2c/finish/final.gds build/$(ECO1)/finish/final.gds
inputs_gds_$(ECO2) = $(inputs_gds) $(call stamp_of,pienzara_c2c,gds) $(call stamp_of,$(ECO1),gds)

build/$(ECO2)/finish/final.odb: $(call stamp_of,$(ECO2),finish) | build/$(ECO1)/finish/final.odb $(ECO2_START_GDS)
	rm -f build/$(ECO2)/finish/avoided.txt build/$(ECO2)/finish/eco2_*.log
	for attempt in $$(seq $(ECO2_ATTEMPTS)); do \
	  $(call layout_attempt,flow/$(ECO2)/eco2.tcl,$(ECO2),finish,build/$(ECO2)/finish/eco2_$$attempt.log,START_DEF=$(ECO2_START_DEF)); \
	  status=$$?; grep "^eco: round\|^eco: avoiding\|^eco: the violations\|^eco: .* routed$$" build/$(ECO2)/finish/eco2_$$attempt.log; \
	  [ $$status -eq 3 ] || break; \
	done; \
	[ $$status -eq 0 ] || { tail -20 build/$(ECO2)/finish/eco2_$$attempt.log; exit 1; }; \
	cp build/$(ECO2)/finish/eco2_$$attempt.log build/$(ECO2)/finish/eco2.log
	python3 scripts/splice_def.py $(ECO2_START_DEF) build/$(ECO2)/finish/changes.def build/$(ECO2)/finish/nets.txt \
	  build/$(ECO2)/finish/final.def
	$(call layout,flow/$(ECO2)/finish.tcl,$(ECO2),finish,build/$(ECO2)/finish/finish.log)
	grep "^eco:\|^flow: step\|^spares:" build/$(ECO2)/finish/finish.log

build/$(ECO2)/finish/final.def build/$(ECO2)/finish/final.v: build/$(ECO2)/finish/final.odb ;

# Floorplan and scan check of the ECO's finished layout
check-$(ECO2): build/$(ECO2)/finish/final.odb $(CHECK_SCRIPT_pienzara_c2c)
	$(call layout,$(CHECK_SCRIPT_pienzara_c2c),$(ECO2),check,build/$(ECO2)/check/check.log,DEF=build/$(ECO2)/finish/final.def)
	grep "^check:" build/$(ECO2)/check/check.log
