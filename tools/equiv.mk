# Equivalence of a routed netlist with the RTL: eqcheck, on a reference
# written by gatesyn and the netlist of the routing stage

EQUIV_CLOCKS_c2c_strip      := clk
EQUIV_RESETS_c2c_strip      := rst_n: 0
EQUIV_BOXES_c2c_strip       := RM_IHPSG13_1P_256x64_c2_bm_bist
EQUIV_CLOCKS_pienzara_c2c   := clk, axi_clk
EQUIV_RESETS_pienzara_c2c   := rst_n: 0, axi_rst_n: 0
EQUIV_BOXES_pienzara_c2c    := RM_IHPSG13_1P_256x64_c2_bm_bist c2c_strip

# eqcheck refuses paths through a link, so it runs in the real build folder
equiv_dir = $(realpath build)/$(1)/equiv

.PHONY: equiv-%
equiv-%: build/%/route/route.odb tools/equiv.mk scripts/write_netlist.tcl scripts/strip_ports.tcl
	rm -rf $(call equiv_dir,$*)
	mkdir -p $(call equiv_dir,$*)/in
	@echo "equiv: netlist of the routed $*"
	NETLIST_DB=$< NETLIST_OUT=$(call equiv_dir,$*)/in/net_full.v laypnr -exit scripts/write_netlist.tcl > $(call equiv_dir,$*)/netlist.log 2>&1
	tclsh scripts/strip_ports.tcl $(call equiv_dir,$*)/in/net_full.v $(call equiv_dir,$*)/in/net.v $(TOP_$*) scan_out
	@echo "equiv: reference of $*"
	gatesyn ref --top $(TOP_$*) --lib $(KIT_SLOW_LIB) $(addprefix --lib ,$(call macro_libs,$*,slow)) --blackbox $(EQUIV_BOXES_$*) \
	  --remove-port scan_out -o $(call equiv_dir,$*)/in/ref.v --findings $(call equiv_dir,$*)/in/findings.txt \
	  $(RTL_$*) > $(call equiv_dir,$*)/ref.log 2>&1
	@echo "equiv: proof of $*"
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(TOP_$*)'" \
	  "verilog_design2_top: '$(TOP_$*)'" \
	  "liberty_files: [$$(printf "'%s', " $(abspath $(KIT_SLOW_LIB) $(call macro_libs,$*,slow)) | sed 's/, $$//')]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "control_rule: off" \
	  "clock: [$(EQUIV_CLOCKS_$*)]" \
	  "reset: {$(EQUIV_RESETS_$*)}" \
	  "reset_cycles: 4" \
	  "constants: {scan_en: 0, test_mode: 0}" \
	  "hints: ['$(realpath build)/$*/synth/stages']" \
	  "budget_wall_s: 1800" \
	  "threads: $(THREADS)" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" > $(call equiv_dir,$*)/job.yaml
	cd $(call equiv_dir,$*) && eqcheck --config job.yaml > run.log 2>&1 \
	  || { tail -5 $(call equiv_dir,$*)/run.log; echo "equiv: $* FAILED"; exit 1; }
	tail -2 $(call equiv_dir,$*)/run.log
	@echo "equiv: $* proved equal to the RTL"
