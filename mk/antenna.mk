# Antenna check of the merged top level against the strict reading of the kit's deck

ANTENNA_GDS ?= build/psf_top/final.gds
ANTENNA_TOP ?= psf_top
ANTENNA_THREADS ?= 4
ANTENNA_TIMEOUT ?= 5400

.PHONY: antenna-check

# The GDS is not a prerequisite, so the check never starts the layout flow.
# A missing GDS fails the check.
antenna-check:
	python3 scripts/check_antenna.py --gds $(ANTENNA_GDS) --top $(ANTENNA_TOP) \
	  --out build/antenna --threads $(ANTENNA_THREADS) --timeout $(ANTENNA_TIMEOUT)
