# pienzara_c2c ECO 1 build settings
#
# The ECO resets the record and read data registers of the released top.
# Its patches apply to a copy of the frozen RTL and bench, so the frozen
# top still builds from rtl/ and tb/ as released.

ECO1        := pienzara_c2c_eco1
ECO1_SRC    := build/$(ECO1)/src
ECO1_PATCHES := eco/eco1_rtl.patch eco/eco1_bench.patch
ECO1_START  := build/pienzara_c2c/finish/final.odb
ECO1_START_DEF := build/pienzara_c2c/finish/final.def

TOP_$(ECO1)          := pienzara_c2c
RTL_$(ECO1)           = $(addprefix $(ECO1_SRC)/,$(RTL_pienzara_c2c))
SDC_$(ECO1)           = $(SDC_pienzara_c2c)
MACROS_$(ECO1)        = $(MACROS_pienzara_c2c)
BLOCKS_$(ECO1)        = $(BLOCKS_pienzara_c2c)
CHECK_SCRIPT_$(ECO1)  = $(CHECK_SCRIPT_pienzara_c2c)
# The ECO's settings source the top's
LEVEL_FILES_$(ECO1)   = flow/pienzara_c2c/setup.tcl
RELEASE_TARGETS      += eco1 abstract-$(ECO1)
STAMP_LEVELS         += $(ECO1)

# Bench files and runs of the patched copy
ECO1_TOP_BENCH_FILES = $(foreach file,$(TOP_BENCH_FILES),$(if $(filter rtl/% tb/% model/%,$(file)),$(ECO1_SRC)/$(file),$(file)))
ECO1_TOP_RUNS        = $(TOP_RUNS)

.PHONY: eco1 eco1-src

eco1: build/$(ECO1)/finish/final.odb build/$(ECO1)/finish/final.gds

# Patched copy of the RTL, bench and model
eco1-src: $(ECO1_SRC)/patches.txt

# The copy is made again when a patch or a file of rtl/, tb/ or model/
# changes in content.
STAMP_STEPS += src
inputs_src = $(ECO1_PATCHES) $(sort $(shell find rtl tb model -type f))

$(ECO1_SRC)/patches.txt: $(call stamp_of,$(ECO1),src)
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r rtl tb model $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	  echo "eco1: applying $$patch"; patch -p1 --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || exit 1; \
	done
	sha256sum $(ECO1_PATCHES) > $@

$(ECO1_SRC)/rtl/%: $(ECO1_SRC)/patches.txt ;
$(ECO1_SRC)/tb/%: $(ECO1_SRC)/patches.txt ;
$(ECO1_SRC)/model/%: $(ECO1_SRC)/patches.txt ;

# The ECO on the top's finished database, as the patched synthesis shows it
# Its stamp takes those of the top's finish, which holds the frozen
# synthesis, and of the patched synthesis.
inputs_finish_$(ECO1) = $(call layout_inputs,$(ECO1)) scripts/corner_parasitics.tcl \
                        $(call stamp_of,pienzara_c2c,finish) $(call stamp_of,$(ECO1),synth)

build/$(ECO1)/finish/final.odb: $(call stamp_of,$(ECO1),finish) | $(ECO1_START) build/pienzara_c2c/synth/netlist.v build/$(ECO1)/synth/netlist.v
	$(call layout,flow/$(ECO1)/eco1.tcl,$(ECO1),finish,build/$(ECO1)/finish/eco1.log,START_DB=$(ECO1_START) START_DEF=$(ECO1_START_DEF) \
	  FROZEN_NETLIST=build/pienzara_c2c/synth/netlist.v PATCHED_NETLIST=build/$(ECO1)/synth/netlist.v)
	grep "^eco:\|^flow: step" build/$(ECO1)/finish/eco1.log

build/$(ECO1)/finish/final.def build/$(ECO1)/finish/final.v: build/$(ECO1)/finish/final.odb ;

# Floorplan and scan check of the ECO's finished layout
check-$(ECO1): build/$(ECO1)/finish/final.odb $(CHECK_SCRIPT_pienzara_c2c)
	$(call layout,$(CHECK_SCRIPT_pienzara_c2c),$(ECO1),check,build/$(ECO1)/check/check.log,DEF=build/$(ECO1)/finish/final.def)
	grep "^check:" build/$(ECO1)/check/check.log
