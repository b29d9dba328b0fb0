# pienzara_c2c build settings

LEVELS += pienzara_c2c
TOP_pienzara_c2c    := pienzara_c2c
RTL_pienzara_c2c    ?= $(wildcard rtl/common/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/common/*.sv)) \
                       $(wildcard rtl/top/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/top/*.sv))
SDC_pienzara_c2c    := constraints/pienzara_c2c.sdc constraints/pienzara_c2c_drive.sdc
MACROS_pienzara_c2c := RM_IHPSG13_1P_256x64_c2_bm_bist
BLOCKS_pienzara_c2c := c2c_strip
CHECK_SCRIPT_pienzara_c2c := scripts/check_floorplan_top.tcl

# Early partition views
# The partition's RTL is left out above, so synthesis keeps c2c_strip as
# the cell of its timing view. Until the partition is finished, the top
# works on views written from its clock tree stage (PARTITION_STAGE=place
# takes the placed one); make VIEWS_c2c_strip=build/c2c_strip/abstract
# takes the finished views.
PARTITION_STAGE ?= cts
VIEWS_c2c_strip ?= build/pienzara_c2c/partition
partition_views := build/pienzara_c2c/partition
partition_db    := build/c2c_strip/$(PARTITION_STAGE)/$(PARTITION_STAGE).odb

.PHONY: views-c2c_strip partition-stamp
views-c2c_strip: $(partition_views)/block.lef $(foreach c,slow typ fast,$(partition_views)/block_$(c).lib) ;

# Note the partition's database without making it a prerequisite, since
# this level must never start the partition's own stages.
$(partition_views)/source.txt: partition-stamp
	mkdir -p $(dir $@)
	test -f $(partition_db) || { echo "views: $(partition_db) is missing"; exit 1; }
	ls -l --time-style=full-iso $(partition_db) | cmp -s - $@ || ls -l --time-style=full-iso $(partition_db) > $@

$(partition_views)/block.lef: $(partition_views)/block_slow.lib ;

$(partition_views)/block_%.lib: $(partition_views)/source.txt $(foreach c,slow typ fast,$(call macro_libs,c2c_strip,$(c))) flow/pienzara_c2c/partition_views.tcl flow/lib/view_clock.tcl constraints/c2c_strip.sdc
	$(call layout,flow/pienzara_c2c/partition_views.tcl,c2c_strip,views,$(partition_views)/$*.log,CORNER=$* VIEWS=$(partition_views) PARTITION_STAGE=$(PARTITION_STAGE))
