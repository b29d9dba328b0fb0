# Tool commands

# Synthesis: gatesyn, with the script of this folder
SYNTH_DONT_USE := sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold \
                  sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dl* \
                  sg13g2_antennanp
export SYNTH_DONT_USE

# $(call synthesize,LEVEL,OUTDIR)
define synthesize
	mkdir -p $(2)
	SYNTH_TOP=$(TOP_$(1)) SYNTH_OUT=$(abspath $(2)) \
	SYNTH_RTL="$(abspath $(RTL_$(1)))" SYNTH_SDC="$(abspath $(SDC_$(1)))" \
	MACRO_SLOW_LIBS="$(call macro_libs,$(1),slow)" MACRO_LEFS="$(call macro_lefs,$(1))" \
	gatesyn --run-record $(2)/record.json tools/synth.tcl > $(2)/synth.log 2>&1 \
	  || { tail -20 $(2)/synth.log; exit 1; }
	grep -E "FLOW-040|FLOW-042|ERROR" $(2)/synth.log || true
endef

# Layout: laypnr, one session a stage
# $(call layout,SCRIPT,LEVEL,STAGE,LOG)
define layout
	mkdir -p $(dir $(4))
	LEVEL=$(2) STAGE=$(3) $(5) \
	MACRO_SLOW_LIBS="$(call macro_libs,$(2),slow)" MACRO_FAST_LIBS="$(call macro_libs,$(2),fast)" \
	MACRO_TYP_LIBS="$(call macro_libs,$(2),typ)" MACRO_LEFS="$(call macro_lefs,$(2))" \
	MACRO_GDS="$(call macro_gds,$(2))" \
	laypnr -exit $(1) > $(4) 2>&1 || { tail -30 $(4); exit 1; }
endef

# The same as one shell command, for use inside a test
# $(call layout_command,SCRIPT,LEVEL,STAGE,LOG,ENV)
layout_command = LEVEL=$(2) STAGE=$(3) $(5) MACRO_LEFS="$(call macro_lefs,$(2))" laypnr -exit $(1) > $(4) 2>&1

# A whole session as one shell command that gives the tool's exit status,
# for a stage that runs again on a status of its own
# $(call layout_attempt,SCRIPT,LEVEL,STAGE,LOG,ENV)
layout_attempt = mkdir -p $(dir $(4)) && LEVEL=$(2) STAGE=$(3) $(5) \
	MACRO_SLOW_LIBS="$(call macro_libs,$(2),slow)" MACRO_FAST_LIBS="$(call macro_libs,$(2),fast)" \
	MACRO_TYP_LIBS="$(call macro_libs,$(2),typ)" MACRO_LEFS="$(call macro_lefs,$(2))" \
	MACRO_GDS="$(call macro_gds,$(2))" laypnr -exit $(1) > $(4) 2>&1

# Versions of the tools that write the layout, for the build's content
# stamps; asked once a make call, and only when a stamp that runs a tool is
# written (about 0.4 s)
TOOL_VERSIONS = $(eval TOOL_VERSIONS := $(shell gatesyn --version 2>&1 | head -1; laypnr -version 2>&1 | head -1; \
                  openroad -version 2>&1 | head -1; klayout -v 2>&1 | head -1))$(TOOL_VERSIONS)
