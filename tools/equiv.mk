# Equivalence proof of a routed level

EQUIV_CLOCKS_c2c_strip          := clk
EQUIV_RESETS_c2c_strip          := rst_n: 0
EQUIV_BOXES_c2c_strip           := RM_IHPSG13_1P_256x64_c2_bm_bist
EQUIV_CONTROL_RULE_c2c_strip    := on
EQUIV_CLOCKS_pienzara_c2c       := clk, axi_clk
EQUIV_RESETS_pienzara_c2c       := rst_n: 0, axi_rst_n: 0
EQUIV_BOXES_pienzara_c2c        := RM_IHPSG13_1P_256x64_c2_bm_bist c2c_strip

# The control rule leaves a design with two clocks undecided, so the top's
# proof runs without it and does not look for pulses on clocks and resets.
EQUIV_CONTROL_RULE_pienzara_c2c := off

# The top's reference declares the strip box from the strip's RTL, so the
# proof reads no partition view and the box pins are those of the RTL.
EQUIV_RTL_pienzara_c2c          := rtl/strip/c2c_strip.sv

# The ECO's top is proved from the netlist that its stage writes, against
# the patched RTL
EQUIV_CLOCKS_pienzara_c2c_eco1       := $(EQUIV_CLOCKS_pienzara_c2c)
EQUIV_RESETS_pienzara_c2c_eco1       := $(EQUIV_RESETS_pienzara_c2c)
EQUIV_BOXES_pienzara_c2c_eco1        := $(EQUIV_BOXES_pienzara_c2c)
EQUIV_CONTROL_RULE_pienzara_c2c_eco1 := $(EQUIV_CONTROL_RULE_pienzara_c2c)
EQUIV_RTL_pienzara_c2c_eco1          := $(ECO1_SRC)/rtl/strip/c2c_strip.sv
EQUIV_NETLIST_pienzara_c2c_eco1      := build/pienzara_c2c_eco1/finish/final.v

# ECO 2's top likewise, against the RTL with both patches
EQUIV_CLOCKS_pienzara_c2c_eco2       := $(EQUIV_CLOCKS_pienzara_c2c)
EQUIV_RESETS_pienzara_c2c_eco2       := $(EQUIV_RESETS_pienzara_c2c)
EQUIV_BOXES_pienzara_c2c_eco2        := $(EQUIV_BOXES_pienzara_c2c)
EQUIV_CONTROL_RULE_pienzara_c2c_eco2 := $(EQUIV_CONTROL_RULE_pienzara_c2c)
EQUIV_RTL_pienzara_c2c_eco2          := $(ECO2_SRC)/rtl/strip/c2c_strip.sv
EQUIV_NETLIST_pienzara_c2c_eco2      := build/pienzara_c2c_eco2/finish/final.v

# A proof that runs longer than this ends undecided, which fails
EQUIV_WALL_S := 1200

# Bad case: the AND gate in front of the register of flag_hit[0] turned
# into an OR, which shows at a port one clock later. The first NAND of the
# netlist, swapped before, lay too deep: eqcheck ended undecided after
# 1120 s on the strip of release 1.0.
EQUIV_BAD_CELLS    := sg13g2_and2_1 sg13g2_or2_1
EQUIV_BAD_REGISTER := flag_hit[0]$$_DFF_PN0_

# eqcheck refuses paths through a link, so it runs in the real build folder
equiv_build = $(or $(realpath build),$(abspath build))
equiv_dir   = $(equiv_build)/$(1)/$(2)
equiv_libs  = $(KIT_SLOW_LIB) $(abspath $(filter build/kit/%,$(call macro_libs,$(1),slow)))

# Netlist, reference and job of a level in a folder
# $(call equiv_inputs,LEVEL,FOLDER)
define equiv_inputs
	rm -rf $(2)
	mkdir -p $(2)/in
	@echo "equiv: netlist of the routed $(1)"
	$(if $(EQUIV_NETLIST_$(1)),cp $(EQUIV_NETLIST_$(1)) $(2)/in/net_full.v,NETLIST_DB=build/$(1)/route/route.odb \
	  NETLIST_OUT=$(2)/in/net_full.v laypnr -exit scripts/write_netlist.tcl > $(2)/netlist.log 2>&1 || { tail -5 $(2)/netlist.log; exit 1; })
	tclsh scripts/strip_ports.tcl $(2)/in/net_full.v $(2)/in/net.v $(TOP_$(1)) scan_out
	@echo "equiv: reference of $(1)"
	gatesyn ref --top $(TOP_$(1)) $(addprefix --lib ,$(call equiv_libs,$(1))) $(addprefix --blackbox ,$(EQUIV_BOXES_$(1))) \
	  --remove-port scan_out -o $(2)/in/ref.v --findings $(2)/in/findings.txt \
	  $(RTL_$(1)) $(EQUIV_RTL_$(1)) > $(2)/ref.log 2>&1 || { tail -5 $(2)/ref.log; exit 1; }
	sed -n '/^\(wire\|module\|file\|memory\) /!s/^/equiv: finding: /p' $(2)/in/findings.txt
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(TOP_$(1))'" \
	  "verilog_design2_top: '$(TOP_$(1))'" \
	  "liberty_files: [$$(printf "'%s', " $(call equiv_libs,$(1)) | sed 's/, $$//')]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "control_rule: $(EQUIV_CONTROL_RULE_$(1))" \
	  "clock: [$(EQUIV_CLOCKS_$(1))]" \
	  "reset: {$(EQUIV_RESETS_$(1))}" \
	  "reset_cycles: 4" \
	  "constants: {scan_en: 0, test_mode: 0}" \
	  "hints: ['$(equiv_build)/$(1)/synth/stages']" \
	  "budget_wall_s: $(EQUIV_WALL_S)" \
	  "threads: $(THREADS)" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" > $(2)/job.yaml
endef

# Run the proof in a folder and keep its exit code
# $(call equiv_run,LEVEL,FOLDER)
define equiv_run
	@echo "equiv: proof of $(1) at $(THREADS) threads, at most $(EQUIV_WALL_S) s"
	cd $(2) && { eqcheck --config job.yaml > run.log 2>&1; echo $$? > exit_code; }
	grep -h "Verdict:" $(2)/run.log | sed 's/.*Verdict: /equiv: /' || true
endef

# The proof must have ended with this exit code and this verdict in its report
# $(call equiv_expect,LEVEL,FOLDER,EXIT,VERDICT)
define equiv_expect
	test -s $(2)/report.json || { echo "equiv: $(1) FAILED, no report"; exit 1; }
	code=$$(cat $(2)/exit_code); \
	verdict=$$(grep -o '"verdict":"[A-Z_-]*"' $(2)/report.json | cut -d'"' -f4); \
	wall=$$(grep -o '"wall_s":[0-9.]*' $(2)/report.json | head -1 | cut -d: -f2); \
	echo "equiv: $(1) ended with exit $$code, verdict $$verdict, after $${wall%.*} s"; \
	test "$$code" = "$(3)" -a "$$verdict" = "$(4)" \
	  || { tail -5 $(2)/run.log; echo "equiv: $(1) FAILED, expected exit $(3) and verdict $(4)"; exit 1; }
endef

.PHONY: equiv-% equiv-bad-%

# Prove a routed level equal to its RTL
equiv-%: $$(or $$(EQUIV_NETLIST_$$*),build/$$*/route/route.odb) $$(RTL_$$*) $$(filter build/kit/%,$$(call macro_libs,$$*,slow)) \
         tools/equiv.mk scripts/write_netlist.tcl scripts/strip_ports.tcl
	$(call equiv_inputs,$*,$(call equiv_dir,$*,equiv))
	$(call equiv_run,$*,$(call equiv_dir,$*,equiv))
	$(call equiv_expect,$*,$(call equiv_dir,$*,equiv),0,EQUIVALENT)
	@echo "equiv: $* proved equal to the RTL"

# The same proof must find the difference in a netlist with one cell swapped
equiv-bad-%: build/%/route/route.odb $$(filter build/kit/%,$$(call macro_libs,$$*,slow)) \
             tools/equiv.mk scripts/write_netlist.tcl scripts/strip_ports.tcl scripts/swap_cell.tcl
	$(call equiv_inputs,$*,$(call equiv_dir,$*,equiv_bad))
	mv $(call equiv_dir,$*,equiv_bad)/in/net.v $(call equiv_dir,$*,equiv_bad)/in/net_good.v
	tclsh scripts/swap_cell.tcl $(call equiv_dir,$*,equiv_bad)/in/net_good.v $(call equiv_dir,$*,equiv_bad)/in/net.v $(EQUIV_BAD_CELLS) '$(EQUIV_BAD_REGISTER)'
	$(call equiv_run,$*,$(call equiv_dir,$*,equiv_bad))
	$(call equiv_expect,$*,$(call equiv_dir,$*,equiv_bad),1,NOT-EQUIVALENT)
	grep -h -m 3 "difference for\|suspect:" $(call equiv_dir,$*,equiv_bad)/run.log | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] /equiv: /'
	@echo "equiv: the proof of $* found the swapped cell"
