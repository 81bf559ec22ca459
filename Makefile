# Havelock NIC build
.DEFAULT_GOAL := help
SHELL := /bin/bash

include mk/common.mk
-include $(filter-out mk/common.mk,$(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "make test      lint, unit tests, top-level testbench, synthesis and pack, planted-bug checks"
	@echo "make model     Murphi models (outside CI)"
	@echo "make full      full-size runs (outside CI)"
