# Pulse-timing back end: synthesis, layout, simulation and sign-off of psf_part and psf_top

SHELL := bash
.SHELLFLAGS := -euo pipefail -c
.DEFAULT_GOAL := synth

LEVELS := psf_part psf_top

# design.json fields
rtl_files = $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' designs/$(1).json)
reset_ports = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(*[r["port"] for r in [d["reset"]] + (d.get("more_resets") or [])])' designs/$(1).json)

.PHONY: synth place bench test signoff offgrid-check clean

include tools/synth.mk
-include tools/pnr.mk
-include tools/handoff.mk
-include tools/sim.mk
-include tools/eqcheck.mk
-include tools/gls_sim.mk
include mk/gls.mk
include mk/antenna.mk
include mk/faults.mk
include mk/power.mk

synth: $(foreach level,$(LEVELS),build/$(level)/synth.v)

# The layout include adds its steps here.
place:

# bench in Verilator, one run for each plusargs entry of the top's design.json
BENCH_DIR := build/bench
BENCH_PERIOD := $(shell python3 -c 'import json; print(json.load(open("designs/psf_top.json"))["clocks"][0]["period_ns"])')
BENCH_FILES = $(shell python3 -c 'import json; print(*json.load(open("designs/psf_top.json"))["bench"]["files"])')
# The testbench's SRAM models, which sign-off simulates too, can also plant a self-test fault.
SRAM_MODELS := tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv

$(BENCH_DIR)/Vpsf_tb: $(call rtl_files,psf_top) $(BENCH_FILES) $(SRAM_MODELS) sim/sg13g2_slgcp_1.v
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 \
	  --top-module psf_tb -Mdir $(BENCH_DIR) -o Vpsf_tb \
	  $(SRAM_MODELS) sim/sg13g2_slgcp_1.v $(call rtl_files,psf_top) $(BENCH_FILES) > $(BENCH_DIR).build.log 2>&1 \
	  || { tail -n 40 $(BENCH_DIR).build.log; exit 1; }

# The twelve runs of design.json, and the further runs of the same testbench that the top's
# sign-off configuration lists as extra benches
BENCH_RUNS := import json, tomllib; \
  runs = json.load(open("designs/psf_top.json"))["bench"]["plusargs"]; \
  runs += [args for bench in tomllib.load(open("signoff/psf_top.toml", "rb")).get("extra_bench", []) for args in bench["plusargs"]]; \
  print(*runs, sep="\n")

bench: $(BENCH_DIR)/Vpsf_tb
	status=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed -e 's/^+//' -e 's/ +/,/g' | tr -c 'A-Za-z0-9=_.,\n-' '_'); \
	  $(BENCH_DIR)/Vpsf_tb $$args +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$name.log 2>&1 || true; \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$name.log | tail -n 1); \
	  printf '%-50s %s\n' "$$name" "$$last"; \
	  [[ $$last == "BENCH PASS" ]] || status=1; \
	done < <(python3 -c '$(BENCH_RUNS)'); \
	exit $$status

# CI: sources, bench, mutants and coverage at both levels, then the layout of both levels through
# detailed routing, with each level's constraints on its placed database and the own checks of the
# routed levels. Without the layout steps, the constraints are judged on the netlists alone.
ifneq ($(wildcard tools/pnr.mk),)
EARLY_DB_psf_part ?= build/psf_part/place.def
EARLY_DB_psf_top ?= build/psf_top/place.def
LAYOUT_CHECKS ?= $(LEVELS)
LAYOUT_RESULTS ?= build/psf_part/final.def build/psf_top/final.def $(ROUTE_FIGURES)
endif
EARLY_DB_psf_part ?= build/psf_part/synth.v
EARLY_DB_psf_top ?= build/psf_top/synth.v
LAYOUT_CHECKS ?=
LAYOUT_RESULTS ?=

test: $(EARLY_DB_psf_part) $(EARLY_DB_psf_top) $(LAYOUT_RESULTS)
	status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,mutants,coverage --out build/ci/$$level \
	    > build/ci.$$level.log 2>&1 & \
	done; \
	for level in $(LEVELS); do \
	  wait -n || status=1; \
	done; \
	cat $(foreach level,$(LEVELS),build/ci.$(level).log); \
	signoff run signoff/psf_part.toml --early $(EARLY_DB_psf_part) || status=1; \
	signoff run signoff/psf_top.toml --early $(EARLY_DB_psf_top) || status=1; \
	for level in $(LAYOUT_CHECKS); do \
	  python3 scripts/check_floorplan.py $$level --def build/$$level/final.def --floorplan build/$$level/floorplan.def \
	    --final || status=1; \
	  python3 scripts/check_route.py $$level || status=1; \
	done; \
	if [[ -n "$(LAYOUT_CHECKS)" ]]; then \
	  $(MAKE) --no-print-directory flat-timing || status=1; \
	fi; \
	if [[ -n "$(wildcard tools/eqcheck.mk)" && -n "$(LAYOUT_CHECKS)" ]]; then \
	  $(MAKE) --no-print-directory eqcheck || status=1; \
	fi; \
	if [[ -n "$(wildcard tools/sim.mk)" ]]; then \
	  $(MAKE) --no-print-directory sim xcheck || status=1; \
	fi; \
	exit $$status

# full sign-off of both levels, the partition first, then the top beside the project's own checks
# of the finished layouts: floorplan, scan, spares and decap, routing, flat timing and clk, the
# die's extent, equivalence, the strict antenna deck, the Metal1 pin grid, the hand-off timing
# models against the routed layout, the hand-off SDCs read in a clean session, scan shift,
# self-test and TAP on the routed netlists, and the four-state reset check.
# The top's DRC runs the kit's decks side by side over the whole die, at 8 to 27 GB each, so its
# sign-off gets three cores: with all of them, the machine's 47 GB ran out in run top-3. With
# swap beside the memory, SIGNOFF_CORES_psf_top=4 shortens it. The project's own checks read only
# the finished layouts, so they run beside the top's sign-off, whose report follows theirs.
SIGNOFF_CORES_psf_top ?= 3
SIGNOFF_CORES_psf_part ?= 12

# Recording is a deliberate step: make signoff RECORD=1 writes the run's main figures into
# runs/signoff.csv, after a change that is meant to move them. Without it, the sign-off
# command's record check holds the run to the recorded figures.
RECORD ?=
SIGNOFF_RECORD := $(if $(RECORD),--record)

signoff: build/psf_part/final.def build/psf_part/final.gds build/psf_part/psf_part.gds build/psf_top/final.def build/psf_top/final.gds \
  $(ROUTE_FIGURES) $(HANDOFF_VIEWS) $(HANDOFF_MAPS)
	status=0; \
	signoff run signoff/psf_part.toml $(SIGNOFF_RECORD) -j $(SIGNOFF_CORES_psf_part) > build/signoff.psf_part.log 2>&1 || status=1; \
	cat build/signoff.psf_part.log; \
	signoff run signoff/psf_top.toml $(SIGNOFF_RECORD) -j $(SIGNOFF_CORES_psf_top) > build/signoff.psf_top.log 2>&1 & \
	top=$$!; \
	for level in $(LEVELS); do \
	  python3 scripts/check_floorplan.py $$level --def build/$$level/final.def --floorplan build/$$level/floorplan.def \
	    --final || status=1; \
	  python3 scripts/check_route.py $$level || status=1; \
	done; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	$(MAKE) --no-print-directory die-extent || status=1; \
	$(MAKE) --no-print-directory eqcheck || status=1; \
	$(MAKE) --no-print-directory antenna-check || status=1; \
	$(MAKE) --no-print-directory offgrid-check || status=1; \
	$(MAKE) --no-print-directory views-check handoff-read-check || status=1; \
	$(MAKE) --no-print-directory scan-sim gls gls-xcheck || status=1; \
	wait $$top || status=1; \
	cat build/signoff.psf_top.log; \
	exit $$status

# No shape of either level's GDS, and no box of its abstract, outside its die
.PHONY: die-extent
die-extent: build/psf_part/final.gds build/psf_part/psf_part.lef build/psf_top/final.gds $(HANDOFF_DIR)/psf_top.lef
	status=0; \
	python3 scripts/check_die_extent.py psf_part --def build/psf_part/final.def --gds build/psf_part/final.gds \
	  --lef build/psf_part/psf_part.lef || status=1; \
	python3 scripts/check_die_extent.py psf_top --def build/psf_top/final.def --gds build/psf_top/final.gds \
	  --lef $(HANDOFF_DIR)/psf_top.lef || status=1; \
	exit $$status

# The kit's memories have Metal1 pins off the 5 nm grid, and the top's DRC takes the partitions,
# which hold 16 of them, as black boxes once they pass their own sign-off. This check holds every
# other Metal1 pin of the merged GDS to that grid.
offgrid-check: build/psf_top/final.gds
	python3 scripts/check_offgrid.py build/psf_top/final.gds --top psf_top

clean:
	rm -rf $(foreach level,$(LEVELS),build/$(level)) $(BENCH_DIR) $(BENCH_DIR).build.log build/ci build/signoff build/signoff.psf_top.log
