# Gate-level simulation of the routed netlists in Verilator, included from the Makefile

FLOW_HOME ?= /opt/orfs/flow
GLS_DIR ?= build/gls
GLS_PART ?= build/psf_part/final.v
GLS_TOP ?= build/psf_top/final.v
GLS_LIBERTY ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
GLS_SEED ?= 1
GLS_TESTS ?= mbist mbist_fault tap ring_release bist_reset bist_access
GLS_PLUSARGS ?=
GLS_PERIOD := $(shell python3 -c 'import json; print(json.load(open("designs/psf_top.json"))["clocks"][0]["period_ns"])')

# Cell models come from the Liberty file at build time. The clock gate has no function there, so it
# takes the project's own model.
GLS_MODELS := $(GLS_DIR)/cells.v sim/sg13g2_slgcp_1.v \
  tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv

GLS_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
  --x-initial unique --x-assign unique
GLS_RUN_OPTIONS := +verilator+rand+reset+2 +verilator+seed+$(GLS_SEED)

.PHONY: scan-sim gls gls-force

# The routed netlists are read where the layout left them, and a checksum stands in for them as a
# prerequisite, so that these checks never start a layout step.
$(GLS_DIR)/netlists.sum: gls-force
	mkdir -p $(@D)
	for file in $(GLS_PART) $(GLS_TOP); do [[ -f $$file ]] || { echo "$$file is missing, the layout has not run"; exit 1; }; done
	sha1sum $(GLS_PART) $(GLS_TOP) > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(GLS_DIR)/cells.v: $(GLS_LIBERTY)
	mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -p 'read_liberty -ignore_miss_func $<; write_verilog -noattr $@' > $(GLS_DIR)/cells.log 2>&1 \
	  || { tail -n 20 $(GLS_DIR)/cells.log; exit 1; }

# scan chains as laid out
$(GLS_DIR)/psf_part.chains: $(GLS_DIR)/netlists.sum scripts/scan_chains.py
	python3 scripts/scan_chains.py $(GLS_PART) -o $@

$(GLS_DIR)/psf_top.chains: $(GLS_DIR)/netlists.sum scripts/scan_chains.py
	python3 scripts/scan_chains.py $(GLS_TOP) $(GLS_PART) -o $@

# $(1) build folder, $(2) testbench top, $(3) netlists and testbench, $(4) more options
define gls_build
	mkdir -p $(1)
	$(GLS_VERILATOR) --top-module $(2) -Mdir $(1) -o V$(2) $(4) $(GLS_MODELS) rtl/psf_pkg.sv $(3) \
	  > $(1).build.log 2>&1 || { tail -n 40 $(1).build.log; exit 1; }
endef

$(GLS_DIR)/scan_part/Vpsf_scan_tb: $(GLS_MODELS) $(GLS_DIR)/netlists.sum rtl/psf_pkg.sv tb/psf_scan_tb.sv
	$(call gls_build,$(GLS_DIR)/scan_part,psf_scan_tb,$(GLS_PART) tb/psf_scan_tb.sv,-GTOP_LEVEL=0)

$(GLS_DIR)/scan_top/Vpsf_scan_tb: $(GLS_MODELS) $(GLS_DIR)/netlists.sum rtl/psf_pkg.sv tb/psf_scan_tb.sv
	$(call gls_build,$(GLS_DIR)/scan_top,psf_scan_tb,$(GLS_TOP) $(GLS_PART) tb/psf_scan_tb.sv,-GTOP_LEVEL=1)

$(GLS_DIR)/bench/Vpsf_tb: $(GLS_MODELS) $(GLS_DIR)/netlists.sum rtl/psf_pkg.sv tb/psf_tb.sv
	$(call gls_build,$(GLS_DIR)/bench,psf_tb,$(GLS_TOP) $(GLS_PART) tb/psf_tb.sv)

# every chain of both levels shifted with scan_en and test_mode high
scan-sim: $(GLS_DIR)/psf_part.chains $(GLS_DIR)/psf_top.chains $(GLS_DIR)/scan_part/Vpsf_scan_tb $(GLS_DIR)/scan_top/Vpsf_scan_tb
	status=0; \
	for level in psf_part psf_top; do \
	  short=$${level#psf_}; \
	  $(GLS_DIR)/scan_$$short/Vpsf_scan_tb +chains=$(GLS_DIR)/$$level.chains +seed=$(GLS_SEED) $(GLS_RUN_OPTIONS) \
	    > $(GLS_DIR)/scan_$$short.log 2>&1 || true; \
	  last=$$(grep -E '^SCAN (PASS|FAIL)' $(GLS_DIR)/scan_$$short.log | tail -n 1 || true); \
	  printf '%-50s %s\n' "scan $$level" "$${last:-SCAN FAIL: no result, see $(GLS_DIR)/scan_$$short.log}"; \
	  [[ $$last == "SCAN PASS"* ]] || status=1; \
	done; \
	exit $$status

# the bench's plusargs entries for the tests named in GLS_TESTS
GLS_SELECT := import json, sys, tomllib; \
  runs = json.load(open("designs/psf_top.json"))["bench"]["plusargs"]; \
  runs += [args for bench in tomllib.load(open("signoff/psf_top.toml", "rb")).get("extra_bench", []) for args in bench["plusargs"]]; \
  print(*[args for args in runs if args.split()[0][6:] in sys.argv[1:]], sep="\n")

# self-test, TAP and reset runs of the testbench on the routed top with its four partitions
gls: $(GLS_DIR)/bench/Vpsf_tb
	status=0; \
	runs=0; \
	while read -r args; do \
	  [[ -n $$args ]] || continue; \
	  runs=$$((runs + 1)); \
	  name=$$(echo "$$args" | sed -e 's/^+//' -e 's/ +/,/g' | tr -c 'A-Za-z0-9=_.,\n-' '_'); \
	  $(GLS_DIR)/bench/Vpsf_tb $$args $(GLS_PLUSARGS) +period_ns=$(GLS_PERIOD) $(GLS_RUN_OPTIONS) \
	    > $(GLS_DIR)/bench/$$name.log 2>&1 || true; \
	  last=$$(grep -E '^BENCH (PASS|FAIL)' $(GLS_DIR)/bench/$$name.log | tail -n 1 || true); \
	  printf '%-50s %s\n' "gls $$name" "$${last:-BENCH FAIL: no result, see $(GLS_DIR)/bench/$$name.log}"; \
	  [[ $$last == "BENCH PASS" ]] || status=1; \
	done < <(python3 -c '$(GLS_SELECT)' $(GLS_TESTS)); \
	if [[ $$runs == 0 ]]; then echo "gls: no bench entry for $(GLS_TESTS)"; status=1; fi; \
	exit $$status
