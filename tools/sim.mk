# Project simulations with Poppy, included from the Makefile

SIM := poppy
SIM_DIR := build/sim
SIM_SEED ?= 1

.PHONY: sim xcheck

# every testbench run in the four-state simulator
sim:
	mkdir -p $(SIM_DIR)
	status=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed -e 's/^+//' -e 's/ +/,/g' | tr -c 'A-Za-z0-9=_.,\n-' '_'); \
	  $(SIM) sim -f tb/files.f --top psf_tb --seed $(SIM_SEED) $$args +period_ns=$(BENCH_PERIOD) > $(SIM_DIR)/$$name.log 2>&1 || true; \
	  last=$$(grep -v '^- ' $(SIM_DIR)/$$name.log | tail -n 1); \
	  printf '%-50s %s\n' "$$name" "$$last"; \
	  [[ $$last == "BENCH PASS" ]] || status=1; \
	done < <(python3 -c 'import json; print(*json.load(open("designs/psf_top.json"))["bench"]["plusargs"], sep="\n")'); \
	exit $$status

# no control output unknown after the resets, in four states
$(SIM_DIR)/xcheck.f: tb/files.f
	mkdir -p $(SIM_DIR)
	grep -v 'tb/psf_tb.sv' tb/files.f > $@
	echo tb/psf_xcheck_tb.sv >> $@

xcheck: $(SIM_DIR)/xcheck.f tb/psf_xcheck_tb.sv
	$(SIM) sim -f $(SIM_DIR)/xcheck.f --top psf_xcheck_tb --seed $(SIM_SEED) > $(SIM_DIR)/xcheck.log 2>&1 \
	  || { tail -n 20 $(SIM_DIR)/xcheck.log; exit 1; }
	grep 'XCHECK PASS' $(SIM_DIR)/xcheck.log
