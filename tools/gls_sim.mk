# Four-state reset check of the routed netlists with Poppy, included from the Makefile

PDK_ROOT ?= /opt/pdk
GLS_SIM ?= poppy
GLS_SIM_DIR := build/gls/sim
GLS_SIM_SEED ?= 1
GLS_PART ?= build/psf_part/final.v
GLS_TOP ?= build/psf_top/final.v
GLS_CELL_MODELS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
GLS_XCHECK_PLUSARGS ?=

.PHONY: gls-xcheck

# The kit's cell models run from X without their specify blocks. Given with -v, the kit's clock
# gate gives way to the project's own model. The routed netlists are no prerequisites, so that the
# check never starts a layout step.
gls-xcheck:
	mkdir -p $(GLS_SIM_DIR)
	for file in $(GLS_PART) $(GLS_TOP); do [[ -f $$file ]] || { echo "$$file is missing, the layout has not run"; exit 1; }; done
	status=0; \
	$(GLS_SIM) sim -nospecify --timescale 1ns/1ps --threads 4 --build-threads 4 --seed $(GLS_SIM_SEED) \
	  sim/sg13g2_slgcp_1.v -v $(GLS_CELL_MODELS)/sg13g2_stdcell.v -v $(GLS_CELL_MODELS)/sg13g2_udp.v \
	  tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv \
	  $(GLS_TOP) $(GLS_PART) rtl/psf_pkg.sv tb/psf_xcheck_tb.sv --top psf_xcheck_tb $(GLS_XCHECK_PLUSARGS) \
	  > $(GLS_SIM_DIR)/xcheck.log 2>&1 || status=1; \
	last=$$(grep -E '^XCHECK (PASS|FAIL)' $(GLS_SIM_DIR)/xcheck.log | tail -n 1 || true); \
	printf '%-50s %s\n' "gls-xcheck psf_top" "$${last:-XCHECK FAIL: no result, see $(GLS_SIM_DIR)/xcheck.log}"; \
	[[ $$status == 0 && $$last == "XCHECK PASS"* ]]
