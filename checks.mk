SHELL := /bin/bash
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

FLOW_VARIANT ?= base
RESULTS := $(ROOT)/build/flow/results/asap7/marimba_htll/$(FLOW_VARIANT)
PLATFORM_COPY := $(ROOT)/build/platform/asap7
CHECK_DB ?= $(RESULTS)/6_final.odb
CHECK_GDS ?= $(RESULTS)/6_final.gds
CHECK_THREADS ?= 4
PYTHON_EXE ?= python3
export CHECK_THREADS

OPENROAD_CHECK := cd $(ROOT) && CHECK_DB=$(CHECK_DB) RESULTS=$(RESULTS) PLATFORM_COPY=$(PLATFORM_COPY) \
	timeout 30m openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit

CHECKS := scan-flush gds-layers grid clock-report idle-power

.PHONY: checks $(CHECKS) ir-drop

# ALL CHECKS
# Every check runs, and the target fails if any of them failed.
checks:
	@failed=""; \
	for check in $(CHECKS); do \
	  $(MAKE) --no-print-directory -f $(ROOT)/checks.mk $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "CHECKS PASS $(CHECKS)"

# ONE CHECK EACH
scan-flush:
	$(ROOT)/scripts/scan_flush.sh $(CHECK_DB)

gds-layers:
	$(PYTHON_EXE) $(ROOT)/scripts/check_gds_layers.py $(CHECK_GDS) $(PLATFORM_COPY)

grid:
	$(OPENROAD_CHECK) scripts/check_grid.tcl

clock-report:
	$(OPENROAD_CHECK) scripts/clock_report.tcl

idle-power:
	$(ROOT)/scripts/idle_power.sh $(CHECK_DB)

# Static drop with the SRAMs at the specification's powers, on the full-load dump of idle-power.
# Sign-off's ir check judges the drop, so this stays a floorplan tool outside the checks.
ir-drop:
	$(ROOT)/scripts/ir_drop.sh $(CHECK_DB)
