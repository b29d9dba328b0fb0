# pienzara_c2c ECO 2 build settings
#
# The ECO adds the read-only register REVISION at AXI4-Lite offset 0x018
# (specification, "Revision"). Its patches apply, after ECO 1's, to a copy
# of the frozen RTL, bench and model, so the frozen top still builds from
# rtl/ and tb/ as released.

# ---------------------------------------------------------------------------
# Function part: the patched copy, its level variables and bench runs.
# Self-contained; it sets no released top and no layout rule. The layout
# part of the ECO goes below this part, in a section of its own.
# ---------------------------------------------------------------------------

ECO2         := pienzara_c2c_eco2
ECO2_SRC     := build/$(ECO2)/src
ECO2_PATCHES := eco/eco1_rtl.patch eco/eco1_bench.patch eco/eco2_rtl.patch eco/eco2_bench.patch

TOP_$(ECO2)          := pienzara_c2c
RTL_$(ECO2)           = $(addprefix $(ECO2_SRC)/,$(RTL_pienzara_c2c))
SDC_$(ECO2)           = $(SDC_pienzara_c2c)
MACROS_$(ECO2)        = $(MACROS_pienzara_c2c)
BLOCKS_$(ECO2)        = $(BLOCKS_pienzara_c2c)
CHECK_SCRIPT_$(ECO2)  = $(CHECK_SCRIPT_pienzara_c2c)

# Bench files and runs of the patched copy
ECO2_TOP_BENCH_FILES = $(foreach file,$(TOP_BENCH_FILES),$(if $(filter rtl/% tb/% model/%,$(file)),$(ECO2_SRC)/$(file),$(file)))
ECO2_TOP_RUNS        = $(TOP_RUNS)

.PHONY: eco2-src

# The patched copy's synthesis takes the finished partition's views, as
# ECO 1's does
build/$(ECO2)/synth/%: VIEWS_c2c_strip = build/c2c_strip/abstract

# Patched copy of the RTL, bench and model: ECO 1's patches, then ECO 2's
eco2-src: $(ECO2_SRC)/patches.txt

$(ECO2_SRC)/patches.txt: $(ECO2_PATCHES) $(shell find rtl tb model -type f)
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp -r rtl tb model $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do \
	  echo "eco2: applying $$patch"; patch -p1 --no-backup-if-mismatch -d $(ECO2_SRC) < $$patch || exit 1; \
	done
	sha256sum $(ECO2_PATCHES) > $@

$(ECO2_SRC)/rtl/%: $(ECO2_SRC)/patches.txt ;
$(ECO2_SRC)/tb/%: $(ECO2_SRC)/patches.txt ;
$(ECO2_SRC)/model/%: $(ECO2_SRC)/patches.txt ;

# ---------------------------------------------------------------------------
# End of the function part
# ---------------------------------------------------------------------------
