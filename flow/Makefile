include $(dir $(lastword $(MAKEFILE_LIST)))common.mk
include $(PROJECT_DIR)/flow/slice/slice.mk
include $(PROJECT_DIR)/flow/top/top.mk
