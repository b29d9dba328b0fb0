# c2c_strip build settings

LEVELS += c2c_strip
TOP_c2c_strip    := c2c_strip
RTL_c2c_strip    ?= $(wildcard rtl/common/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/common/*.sv)) \
                    $(wildcard rtl/strip/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/strip/*.sv))
SDC_c2c_strip    := constraints/c2c_strip.sdc constraints/c2c_strip_drive.sdc
MACROS_c2c_strip := RM_IHPSG13_1P_256x64_c2_bm_bist
RELEASE_TARGETS  += finish-c2c_strip abstract-c2c_strip
