export DESIGN_NAME = wcg_slice
export DESIGN_NICKNAME = wcg_slice
export PLATFORM = asap7

export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export SLICE_FLOW_DIR = $(PROJECT_DIR)/flow/slice
export SHARED_FLOW_DIR = $(PROJECT_DIR)/flow/scripts

include $(SLICE_FLOW_DIR)/synth.mk
include $(SLICE_FLOW_DIR)/floorplan.mk
include $(SLICE_FLOW_DIR)/place.mk
include $(SLICE_FLOW_DIR)/cts.mk
include $(SLICE_FLOW_DIR)/route.mk
