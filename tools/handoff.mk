# Hand-off views of psf_top for chip integration, the check of its timing
# models against the routed layout, and a clean-session read of its SDCs.
# Included from the Makefile after pnr.mk.

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CORNERS := slow fast
HANDOFF_MODES := func shift bist
TOP_ABSTRACT_SDC := $(TOP_DIR)/abstract/psf_top_func.sdc

HANDOFF_VIEWS := $(HANDOFF_DIR)/psf_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/psf_top_$(corner).lib)
HANDOFF_MAPS := $(HANDOFF_DIR)/psf_top_spares.csv $(HANDOFF_DIR)/psf_top_pins.csv
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/psf_top_$(mode)_$(corner).sdc))
HANDOFF_FILES := $(HANDOFF_VIEWS) $(HANDOFF_MAPS) $(HANDOFF_DIR)/psf_top.gds \
  $(HANDOFF_DIR)/psf_top.v $(HANDOFF_DIR)/psf_part.v $(HANDOFF_DIR)/psf_top.spef $(HANDOFF_DIR)/psf_part.spef \
  $(HANDOFF_SDCS)

.PHONY: handoff views-check handoff-read-check
handoff: $(HANDOFF_FILES)

# The top's models, like the partition's, come from constraints without
# set_driving_cell, which would otherwise be counted into every arc.
$(TOP_ABSTRACT_SDC): $(TOP_CONSTRAINTS)
	@mkdir -p $(@D)
	for file in constraints/psf_top*.sdc; do grep -v set_driving_cell $$file > $(@D)/$$(basename $$file); done

.SECONDARY: $(TOP_DIR)/psf_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(TOP_DIR)/psf_top_$(corner).lib)

$(TOP_DIR)/psf_top.lef: flow/abstract.tcl $(TOP_DIR)/final.odb $(TOP_ABSTRACT_SDC) $(PART_VIEWS)
	$(call run_stage,psf_top,flow/abstract.tcl,$(TOP_DIR),$(TOP_NETLIST),$(TOP_ABSTRACT_SDC),$(TOP_VARS) ABSTRACT_VIEW=lef,abstract_lef)

$(TOP_DIR)/psf_top_%.lib: flow/abstract.tcl $(TOP_DIR)/final.odb $(TOP_DIR)/final_%.spef $(TOP_ABSTRACT_SDC) $(PART_VIEWS)
	$(call run_stage,psf_top,flow/abstract.tcl,$(TOP_DIR),$(TOP_NETLIST),$(TOP_ABSTRACT_SDC),$(TOP_VARS) ABSTRACT_VIEW=lib CORNER=$* SPEF_FILE=$(TOP_DIR)/final_$*.spef,abstract_$*)

# The router's own first line and its note on early arcs give way to the
# project's header.
$(HANDOFF_DIR)/psf_top.lef: $(TOP_DIR)/psf_top.lef
	@mkdir -p $(@D)
	{ echo "# generated-by: flow/abstract.tcl (make handoff) from $(TOP_DIR)/final.odb"; \
	  sed -e '1{/generated-by: laypnr/d}' $<; } > $@

$(HANDOFF_DIR)/psf_top_%.lib: $(TOP_DIR)/psf_top_%.lib
	@mkdir -p $(@D)
	{ echo "/* generated-by: flow/abstract.tcl (make handoff) from $(TOP_DIR)/final.odb, $(TOP_DIR)/final_$*.spef and $(TOP_ABSTRACT_SDC), corner $* */"; \
	  echo "/* Early (min) arcs are the timing groups that carry an sdf_cond. */"; \
	  sed -e '1{/generated-by: laypnr/d}' -e '/Early times stand in the groups with an sdf_cond/d' $<; } > $@

$(HANDOFF_DIR)/psf_top.gds: $(TOP_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/%.v: $(BUILD)/%/final.v
	@mkdir -p $(@D)
	cp $< $@

# The kit's extraction rules hold one model, so each level hands off its
# nominal SPEF, which serves the slow and the fast corner alike.
$(HANDOFF_DIR)/%.spef: $(BUILD)/%/final.spef
	@mkdir -p $(@D)
	cp $< $@

# Each mode as one file per corner, with the shared top constraints written in
# and the port delays as numbers measured on the flat routed top, so that no
# file of this machine is sourced. One session a corner writes every mode.
# The mode files without a corner, from earlier hand-offs, sourced the
# sign-off helper and are removed.
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/psf_top_$(mode)_%.sdc): flow/handoff_sdc.tcl \
  $(PART_DIR)/final.v $(TOP_DIR)/final.v $(PART_DIR)/final.spef $(TOP_DIR)/final.spef $(wildcard constraints/psf_top*.sdc)
	@mkdir -p $(@D)
	env DESIGN_NAME=psf_top RESULTS_DIR=$(TOP_DIR) PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(PNR_THREADS) CORNER=$* \
	  MODES="$(HANDOFF_MODES)" PART_NETLIST=$(PART_DIR)/final.v TOP_NETLIST=$(TOP_DIR)/final.v \
	  PART_SPEF=$(PART_DIR)/final.spef TOP_SPEF=$(TOP_DIR)/final.spef SDC_DIR=$(HANDOFF_DIR) \
	  $(PNR) -no_splash -threads $(PNR_THREADS) -exit -log $(TOP_DIR)/handoff_sdc_$*.log flow/handoff_sdc.tcl
	rm -f $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/psf_top_$(mode).sdc)

# Each hand-off SDC read in a clean session from the hand-off files and the
# kit's views alone. Any error fails, and so does any warning but one: the
# resets' bounds up to the partitions' pins end at hierarchical pins in the
# flat netlist (STA-3440), as they do in the flat timing.
HANDOFF_READ_DIR := $(BUILD)/handoff_read
HANDOFF_READS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_READ_DIR)/psf_top_$(mode)_$(corner).txt))

handoff-read-check: $(HANDOFF_READS)
	cat $^

$(HANDOFF_READ_DIR)/psf_top_%.txt: flow/handoff_read.tcl $(HANDOFF_DIR)/psf_top_%.sdc $(HANDOFF_DIR)/psf_top.v $(HANDOFF_DIR)/psf_part.v \
  $(HANDOFF_DIR)/psf_top.spef $(HANDOFF_DIR)/psf_part.spef
	@mkdir -p $(@D)
	env DESIGN_NAME=psf_top RESULTS_DIR=$(HANDOFF_READ_DIR) PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(PNR_THREADS) \
	  MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) HANDOFF_DIR=$(HANDOFF_DIR) \
	  HANDOFF_SDC=$(HANDOFF_DIR)/psf_top_$*.sdc READ_REPORT=$@.part \
	  $(PNR) -no_splash -threads $(PNR_THREADS) -exit -log $(@:.txt=.log) flow/handoff_read.tcl > /dev/null 2>&1 \
	  || { grep -E 'ERROR|Error' $(@:.txt=.log); exit 1; }
	if grep -E 'ERROR|Error|WARNING' $(@:.txt=.log) | grep -vE "STA-3440\\] .* no path can end at 'u_part[0-3]/(ring_)?rst_n'"; then \
	  echo "$(HANDOFF_DIR)/psf_top_$*.sdc: the clean session reports the lines above"; exit 1; \
	fi
	mv $@.part $@

$(HANDOFF_MAPS) &: scripts/handoff_maps.py $(TOP_DIR)/final.def $(PART_DIR)/final.def
	@mkdir -p $(HANDOFF_DIR)
	python3 scripts/handoff_maps.py --top $(TOP_DIR)/final.def --part $(PART_DIR)/final.def \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --spares $(HANDOFF_DIR)/psf_top_spares.csv --pins $(HANDOFF_DIR)/psf_top_pins.csv

# Timing at each level's ports in the routed layout, the top flat with both
# levels' parasitics, one corner a session. The parasitics are the corner's,
# as in the views.
VIEWS_DIR := $(BUILD)/views
PORT_TIMING_VARS := PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(PNR_THREADS) RESULTS_DIR=$(VIEWS_DIR) \
  PART_NETLIST=$(PART_DIR)/final.v TOP_NETLIST=$(TOP_DIR)/final.v

$(VIEWS_DIR)/psf_top_%.txt: flow/port_timing.tcl $(TOP_ABSTRACT_SDC) $(PART_DIR)/final.v $(TOP_DIR)/final.v $(PART_DIR)/final_%.spef $(TOP_DIR)/final_%.spef
	@mkdir -p $(@D)
	env DESIGN_NAME=psf_top CORNER=$* SDC_FILE=$(TOP_ABSTRACT_SDC) PORT_REPORT=$@.part $(PORT_TIMING_VARS) \
	  PART_SPEF=$(PART_DIR)/final_$*.spef TOP_SPEF=$(TOP_DIR)/final_$*.spef \
	  $(PNR) -no_splash -threads $(PNR_THREADS) -exit -log $(VIEWS_DIR)/psf_top_$*.log flow/port_timing.tcl
	mv $@.part $@

$(VIEWS_DIR)/psf_part_%.txt: flow/port_timing.tcl $(PART_DIR)/abstract/psf_part_func.sdc $(PART_DIR)/final.v $(PART_DIR)/final_%.spef
	@mkdir -p $(@D)
	env DESIGN_NAME=psf_part CORNER=$* SDC_FILE=$(PART_DIR)/abstract/psf_part_func.sdc PORT_REPORT=$@.part $(PORT_TIMING_VARS) \
	  PART_SPEF=$(PART_DIR)/final_$*.spef \
	  $(PNR) -no_splash -threads $(PNR_THREADS) -exit -log $(VIEWS_DIR)/psf_part_$*.log flow/port_timing.tcl
	mv $@.part $@

VIEWS_LIB_DIR ?= $(HANDOFF_DIR)

views-check: $(foreach level,psf_top psf_part,$(foreach corner,$(HANDOFF_CORNERS),$(VIEWS_DIR)/$(level)_$(corner).txt)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/psf_top_$(corner).lib $(PART_DIR)/psf_part_$(corner).lib)
	status=0; \
	python3 scripts/check_views.py --sdc constraints/psf_top.sdc \
	  $(foreach corner,$(HANDOFF_CORNERS),$(VIEWS_LIB_DIR)/psf_top_$(corner).lib=$(VIEWS_DIR)/psf_top_$(corner).txt) || status=1; \
	python3 scripts/check_views.py --sdc constraints/psf_part.sdc \
	  $(foreach corner,$(HANDOFF_CORNERS),$(PART_DIR)/psf_part_$(corner).lib=$(VIEWS_DIR)/psf_part_$(corner).txt) || status=1; \
	exit $$status
