# Mullingar-IFMA build
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

YOSYS ?= yosys
OPENROAD ?= openroad

# A stage reruns when the content of its inputs changes. Its stamp is named by a
# hash of those files and of the key of the stage before it, so file dates never
# matter and a build folder from another checkout is reused where it still fits.
stage_key = $(firstword $(shell { echo '$(1)'; cat $(2); } 2>&1 | sha1sum))

help:
	@echo "make synth-LEVEL floorplan-LEVEL global-place-LEVEL repair-LEVEL place-LEVEL"
	@echo "make check-design-LEVEL check-floorplan-LEVEL picture-LEVEL ci-LEVEL clean-LEVEL"

.PHONY: help

include flow/ifma_lane/block.mk
-include flow/ifma/block.mk

# Landing checks (what CI runs)
ci:
	bash tests/ci.sh

.PHONY: ci
-include scripts/checks.mk

# Whole sign-off: both levels to GDS, the command at each level, then the project's own checks
# The tile's landings and the top's bumps are generated from the layouts and committed, so
# they are written again here and must come out as committed. Every step runs, and the
# target fails at the end if any did.
SIGNOFF_JOBS ?= 8
signoff: views-ifma_lane landings-ifma_lane final-ifma bumps-ifma
	status=0; \
	git diff --exit-code --stat flow/ifma_lane/landings.toml flow/ifma/bumps.toml \
	  || { echo "generated feed points differ from the committed ones"; status=1; }; \
	signoff run signoff/ifma_lane.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/ifma_lane \
	  | tee build/signoff_ifma_lane.log || status=1; \
	signoff run signoff/ifma.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/ifma \
	  | tee build/signoff_ifma.log || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status

.PHONY: signoff
