# Equivalence of each level's final netlist with its RTL, with gatesyn's reference and eqcheck

EQCHECK ?= eqcheck
GATESYN ?= gatesyn
EQCHECK_THREADS ?= 4
EQCHECK_WALL_S ?= 1800
EQCHECK_NETLIST_psf_part ?= build/psf_part/final.v
EQCHECK_NETLIST_psf_top ?= build/psf_top/final.v

# eqcheck refuses any path through a symbolic link, and build/ may be one.
EQCHECK_DIR ?= $(shell realpath -m build)/eqcheck

EQCHECK_KIT := $(realpath $(PDK_ROOT)/ihp-sg13g2/libs.ref)
EQCHECK_LIBERTY := $(EQCHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(EQCHECK_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(EQCHECK_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

clock_ports = $(shell python3 -c 'import json, sys; print(*[c["port"] for c in json.load(open(sys.argv[1]))["clocks"]])' designs/$(1).json)

.PHONY: eqcheck
.SECONDEXPANSION:

# reference from the RTL, without the scan outputs that only the layout drives
$(EQCHECK_DIR)/%/inputs/ref.v: designs/%.json tools/eqcheck.mk $$(call rtl_files,$$*)
	mkdir -p $(@D)
	$(GATESYN) ref --top $* $(addprefix --lib ,$(EQCHECK_LIBERTY)) $(addprefix --blackbox ,$(SYNTH_BLACKBOXES_$*)) \
	  --remove-port scan_out --threads $(EQCHECK_THREADS) --findings $(@D)/ref.findings -o $@ \
	  $(call rtl_files,$*) > $(@D)/ref.log 2>&1 || { tail -n 20 $(@D)/ref.log; exit 1; }

# copy of the final netlist with the scan outputs turned into wires
$(EQCHECK_DIR)/%/inputs/net.v: $$(EQCHECK_NETLIST_$$*) tools/drop_ports.py
	mkdir -p $(@D)
	python3 tools/drop_ports.py $< $@ --top $* scan_out

$(EQCHECK_DIR)/%/job.yaml: tools/eqcheck.yaml.in tools/eqcheck.mk designs/%.json
	mkdir -p $(@D)
	liberty=$$(printf "'%s', " $(EQCHECK_LIBERTY)); \
	clocks=$$(printf "'%s', " $(call clock_ports,$*)); \
	sed -e "s|@TOP@|$*|" -e "s|@LIBERTY@|$${liberty%, }|" -e "s|@CLOCKS@|$${clocks%, }|" \
	  -e "s|@THREADS@|$(EQCHECK_THREADS)|" -e "s|@WALL_S@|$(EQCHECK_WALL_S)|" $< > $@

# One level after the other, to stay within the thread budget. Only exit 0 is a
# pass: a real difference can also end as exit 2 (no answer).
eqcheck: $(foreach level,$(LEVELS),$(addprefix $(EQCHECK_DIR)/$(level)/,inputs/ref.v inputs/net.v job.yaml))
	@status=0; \
	for level in $(LEVELS); do \
	  start=$$SECONDS; \
	  code=0; \
	  (cd $(EQCHECK_DIR)/$$level && rm -f report.json eqcheck.log && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1) || code=$$?; \
	  verdict=$$(sed -n 's/.*Verdict: \([A-Z -]*[A-Z]\) (exit.*/\1/p' $(EQCHECK_DIR)/$$level/eqcheck.out); \
	  if ((code == 0)); then result=PASS; else result=FAIL; status=1; fi; \
	  printf '%-10s %s  %s, exit %d, %d s, %s\n' $$level $$result "$${verdict:-no verdict}" $$code $$((SECONDS - start)) \
	    $(EQCHECK_DIR)/$$level/eqcheck.out; \
	done; \
	exit $$status
