# ============================================================================
# Makefile : engine and tile builds, synthesis to hand-off views
# ============================================================================

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: FORCE

include tools/tools.mk
include flow/tile.mk
include flow/engine.mk

FORCE:
