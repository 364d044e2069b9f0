# Kemnay-TSU build

BUILD ?= build
export BUILD

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "targets: see README"
