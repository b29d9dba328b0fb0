# pienzara_c2c build settings

LEVELS += pienzara_c2c
TOP_pienzara_c2c    := pienzara_c2c
RTL_pienzara_c2c    ?= $(wildcard rtl/common/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/common/*.sv)) \
                       $(wildcard rtl/top/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/top/*.sv))
SDC_pienzara_c2c    := constraints/pienzara_c2c.sdc constraints/pienzara_c2c_drive.sdc
MACROS_pienzara_c2c := RM_IHPSG13_1P_256x64_c2_bm_bist
BLOCKS_pienzara_c2c := c2c_strip
CHECK_SCRIPT_pienzara_c2c := scripts/check_floorplan_top.tcl

RELEASE_TARGETS     += finish-pienzara_c2c

# Partition views
# The partition's RTL is left out above, so synthesis keeps c2c_strip as
# the cell of its timing view. The top takes the finished partition's
# views, build/c2c_strip/abstract, and make builds the partition to its
# finish and views first. PARTITION_VIEWS=early takes views written from
# the partition's clock tree stage instead (PARTITION_STAGE=place: from its
# placed stage), so that the top can be laid out before the partition is
# finished; VIEWS_c2c_strip=DIR names any other views.
PARTITION_VIEWS ?= finished
PARTITION_STAGE ?= cts
partition_views := build/pienzara_c2c/partition
partition_db    := build/c2c_strip/$(PARTITION_STAGE)/$(PARTITION_STAGE).odb
ifeq ($(PARTITION_VIEWS),early)
VIEWS_c2c_strip ?= $(partition_views)
else ifneq ($(PARTITION_VIEWS),finished)
$(error PARTITION_VIEWS is early or finished, not $(PARTITION_VIEWS))
endif

.PHONY: views-c2c_strip
views-c2c_strip: $(partition_views)/block.lef $(foreach c,slow typ fast,$(partition_views)/block_$(c).lib) ;

# The early views are written again when the partition's database, which
# is hashed but never a prerequisite, or their scripts change, since this
# level must never start the partition's own stages.
STAMP_STEPS         += partition
inputs_partition    = $(call stamp_of,kit,kit) tools/tools.mk $(foreach c,slow typ fast,$(call macro_libs,c2c_strip,$(c))) \
                      flow/pienzara_c2c/partition_views.tcl flow/lib/view_clock.tcl constraints/c2c_strip.sdc
hash_only_partition = $(partition_db)
settings_partition  = partition_stage=$(PARTITION_STAGE)

$(partition_views)/block.lef: $(partition_views)/block_slow.lib ;

$(partition_views)/block_%.lib: $(call stamp_of,pienzara_c2c,partition)
	$(call layout,flow/pienzara_c2c/partition_views.tcl,c2c_strip,views,$(partition_views)/$*.log,CORNER=$* VIEWS=$(partition_views) PARTITION_STAGE=$(PARTITION_STAGE))
