# Metal revision 2 of release 1.3: the base chip's configuration, with the
# patched RTL for the reference netlist and no final-stage hook, because the
# base's final ECO repairs, resizes and refills, which a metal-only change
# must not do.
include $(dir $(DESIGN_CONFIG))../mrc_chip/config.mk

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.v)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/fill/*.v)) \
                       $(sort $(wildcard $(PROJECT_DIR)/build/eco/rev2/src/rtl/chip/*.v))

export PRE_FINAL_REPORT_TCL =
