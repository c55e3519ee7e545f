# Layout stages of both levels with laypnr, included from the Makefile.
# Each stage reads the database of the one before and writes its own .odb
# and a DEF (signoff and OpenROAD do not read laypnr's .odb).

PNR ?= laypnr
PNR_THREADS ?= 8
OPENROAD ?= openroad
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2

PART_DIR := $(BUILD)/psf_part
TOP_DIR := $(BUILD)/psf_top
PART_NETLIST ?= $(PART_DIR)/synth.v
TOP_NETLIST ?= $(TOP_DIR)/synth.v
PART_SDC ?= constraints/psf_part_func.sdc
TOP_SDC ?= constraints/psf_top_func.sdc
PART_CORNERS := slow typ fast
PART_CONSTRAINTS := $(PART_SDC) $(wildcard constraints/psf_part*.sdc)
TOP_CONSTRAINTS := $(TOP_SDC) $(wildcard constraints/psf_top*.sdc)

COMMON_FLOW := flow/common.tcl flow/scan.tcl
# each level's own settings, read by all of its stages
PART_SETUP := flow/psf_part/setup.tcl
TOP_SETUP := flow/psf_top/setup.tcl
PART_VIEWS := $(PART_DIR)/psf_part.lef $(foreach corner,$(PART_CORNERS),$(PART_DIR)/psf_part_$(corner).lib)

# $(1) block, $(2) stage script, $(3) results folder, $(4) netlist, $(5) SDC,
# $(6) extra variables, $(7) log name
define run_stage
	@mkdir -p $(3)
	env DESIGN_NAME=$(1) RESULTS_DIR=$(3) SYNTH_NETLIST_FILES=$(4) SDC_FILE=$(5) \
	  PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(PNR_THREADS) $(6) \
	  /usr/bin/time -a -o $(3)/times.txt -f '$(1) $(or $(7),$(notdir $(basename $(2)))): %e s, %M kB' \
	  $(PNR) -no_splash -threads $(PNR_THREADS) -exit -log $(3)/$(or $(7),$(notdir $(basename $(2)))).log $(2)
endef

.PHONY: floorplan place abstract pictures

floorplan: $(PART_DIR)/floorplan.def $(TOP_DIR)/floorplan.def
place: $(PART_DIR)/place.def $(TOP_DIR)/place.def
abstract: $(PART_VIEWS)

# partition
$(PART_DIR)/floorplan.odb $(PART_DIR)/floorplan.def &: flow/psf_part/floorplan.tcl $(PART_SETUP) $(COMMON_FLOW) $(PART_NETLIST)
	$(call run_stage,psf_part,flow/psf_part/floorplan.tcl,$(PART_DIR),$(PART_NETLIST),$(PART_SDC))

$(PART_DIR)/pdn.odb $(PART_DIR)/pdn.def &: flow/psf_part/pdn.tcl $(PART_SETUP) $(PART_DIR)/floorplan.odb
	$(call run_stage,psf_part,flow/psf_part/pdn.tcl,$(PART_DIR),$(PART_NETLIST),$(PART_SDC))

$(PART_DIR)/place.odb $(PART_DIR)/place.def &: flow/psf_part/place.tcl $(PART_SETUP) flow/spares.tcl $(PART_DIR)/pdn.odb $(PART_CONSTRAINTS)
	$(call run_stage,psf_part,flow/psf_part/place.tcl,$(PART_DIR),$(PART_NETLIST),$(PART_SDC))

# Views of the routed partition for the top. Each corner is written in a
# session of its own, from constraints without set_driving_cell, which would
# otherwise be counted into every arc.
$(PART_DIR)/abstract/psf_part_func.sdc: $(PART_CONSTRAINTS)
	@mkdir -p $(@D)
	for file in constraints/psf_part*.sdc; do grep -v set_driving_cell $$file > $(@D)/$$(basename $$file); done

$(PART_DIR)/psf_part.lef: flow/abstract.tcl $(PART_DIR)/final.odb $(PART_DIR)/abstract/psf_part_func.sdc
	$(call run_stage,psf_part,flow/abstract.tcl,$(PART_DIR),$(PART_NETLIST),$(PART_DIR)/abstract/psf_part_func.sdc,ABSTRACT_VIEW=lef,abstract_lef)

$(PART_DIR)/psf_part_%.lib: flow/abstract.tcl $(PART_DIR)/final.odb $(PART_DIR)/final_%.spef $(PART_DIR)/abstract/psf_part_func.sdc
	$(call run_stage,psf_part,flow/abstract.tcl,$(PART_DIR),$(PART_NETLIST),$(PART_DIR)/abstract/psf_part_func.sdc,ABSTRACT_VIEW=lib CORNER=$* SPEF_FILE=$(PART_DIR)/final_$*.spef,abstract_$*)

# top
TOP_VARS = ADDITIONAL_LEFS=$(PART_DIR)/psf_part.lef PART_LATENCY=$(PART_DIR)/psf_part_slow_latency.txt \
  ADDITIONAL_SLOW_LIBS=$(PART_DIR)/psf_part_slow.lib \
  ADDITIONAL_TYP_LIBS=$(PART_DIR)/psf_part_typ.lib \
  ADDITIONAL_FAST_LIBS=$(PART_DIR)/psf_part_fast.lib

$(TOP_DIR)/floorplan.odb $(TOP_DIR)/floorplan.def &: flow/psf_top/floorplan.tcl $(TOP_SETUP) $(COMMON_FLOW) $(TOP_NETLIST) $(PART_VIEWS)
	$(call run_stage,psf_top,flow/psf_top/floorplan.tcl,$(TOP_DIR),$(TOP_NETLIST),$(TOP_SDC),$(TOP_VARS))

$(TOP_DIR)/pdn.odb $(TOP_DIR)/pdn.def &: flow/psf_top/pdn.tcl $(TOP_SETUP) $(TOP_DIR)/floorplan.odb
	$(call run_stage,psf_top,flow/psf_top/pdn.tcl,$(TOP_DIR),$(TOP_NETLIST),$(TOP_SDC),$(TOP_VARS))

$(TOP_DIR)/place.odb $(TOP_DIR)/place.def &: flow/psf_top/place.tcl $(TOP_SETUP) flow/spares.tcl $(TOP_DIR)/pdn.odb $(TOP_CONSTRAINTS)
	$(call run_stage,psf_top,flow/psf_top/place.tcl,$(TOP_DIR),$(TOP_NETLIST),$(TOP_SDC),$(TOP_VARS))

# pictures of the finished levels
pictures: doc/layout_psf_part.png doc/layout_psf_top.png

# Stages after placement: clock tree, routing, finishing and the GDS. The
# tree and the repairs read the layout constraints, which leave scan_en free.
.PHONY: cts route eco gds

KLAYOUT ?= klayout
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PART_LAYOUT_SDC ?= constraints/psf_part_layout.sdc
TOP_LAYOUT_SDC ?= constraints/psf_top_layout.sdc
STAGE_FLOW := flow/common.tcl flow/stages.tcl

cts: $(PART_DIR)/cts.def $(TOP_DIR)/cts.def
# each level's global-route overflow, read from the router's log for the project's route check
ROUTE_FIGURES := $(PART_DIR)/route_overflow.txt $(TOP_DIR)/route_overflow.txt
$(PART_DIR)/route_overflow.txt $(TOP_DIR)/route_overflow.txt: $(BUILD)/%/route_overflow.txt: $(BUILD)/%/route.def tools/route_overflow.py
	python3 tools/route_overflow.py $(@D)/route.log > $@.tmp
	mv $@.tmp $@
route: $(PART_DIR)/route.def $(TOP_DIR)/route.def
eco: $(PART_DIR)/eco.odb $(TOP_DIR)/eco.odb
gds: $(PART_DIR)/final.gds $(PART_DIR)/psf_part.gds $(PART_VIEWS) $(TOP_DIR)/final.gds

# partition
$(PART_DIR)/cts.odb $(PART_DIR)/cts.def &: flow/psf_part/cts.tcl $(PART_SETUP) $(STAGE_FLOW) $(PART_DIR)/place.odb $(PART_CONSTRAINTS)
	$(call run_stage,psf_part,flow/psf_part/cts.tcl,$(PART_DIR),$(PART_NETLIST),$(PART_LAYOUT_SDC))

$(PART_DIR)/route.odb $(PART_DIR)/route.def &: flow/psf_part/route.tcl $(PART_SETUP) $(STAGE_FLOW) $(PART_DIR)/cts.odb
	$(call run_stage,psf_part,flow/psf_part/route.tcl,$(PART_DIR),$(PART_NETLIST),$(PART_LAYOUT_SDC))

# The ECO stage times the routed level on extracted parasitics and repairs
# only what fails, so with nothing to fix its database is the routed one.
ECO_FLOW := flow/eco_steps.tcl

$(PART_DIR)/eco.odb $(PART_DIR)/eco.def $(PART_DIR)/eco.rpt &: flow/psf_part/eco.tcl $(ECO_FLOW) $(PART_SETUP) $(STAGE_FLOW) $(PART_DIR)/route.odb
	$(call run_stage,psf_part,flow/psf_part/eco.tcl,$(PART_DIR),$(PART_NETLIST),$(PART_LAYOUT_SDC))

$(PART_DIR)/final.odb $(PART_DIR)/final.def $(PART_DIR)/final.v $(PART_DIR)/final.spef &: flow/finish.tcl flow/fill.json $(STAGE_FLOW) $(PART_DIR)/eco.odb
	$(call run_stage,psf_part,flow/finish.tcl,$(PART_DIR),$(PART_NETLIST),$(PART_LAYOUT_SDC),,finish)

# The kit's cells and memories are merged into the streamed DEF, and at the
# top the partition's own GDS as well.
CELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
  $(SRAM_DIR)/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds
CELL_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

# $(1) block, $(2) extra LEF views, $(3) GDS of hardened blocks, $(4) names of those blocks
# The streamed GDS gets its Activ fill outside the hardened blocks, which hold their own.
define stream_gds
	$(KLAYOUT) -b -r flow/stream_gds.py -rd def=$(BUILD)/$(1)/final.def -rd top=$(1) \
	  -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(abspath $(CELL_LEFS) $(2))" -rd cells="$(CELL_GDS)" -rd blocks="$(3)" \
	  -rd out=$(BUILD)/$(1)/stream.gds > $(BUILD)/$(1)/stream.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/stream.log; exit 1; }
	$(KLAYOUT) -b -r flow/active_fill.py -rd gds=$(BUILD)/$(1)/stream.gds -rd top=$(1) -rd blocks="$(4)" \
	  -rd out=$(BUILD)/$(1)/final.gds > $(BUILD)/$(1)/active_fill.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/active_fill.log; exit 1; }
	grep -h "squares," $(BUILD)/$(1)/active_fill.log
endef

$(PART_DIR)/final.gds: flow/stream_gds.py flow/active_fill.py $(PART_DIR)/final.def
	$(call stream_gds,psf_part)

$(PART_DIR)/psf_part.gds: $(PART_DIR)/final.gds
	cp $< $@

# top
$(TOP_DIR)/cts.odb $(TOP_DIR)/cts.def &: flow/psf_top/cts.tcl $(TOP_SETUP) $(STAGE_FLOW) $(TOP_DIR)/place.odb $(TOP_CONSTRAINTS) $(PART_VIEWS)
	$(call run_stage,psf_top,flow/psf_top/cts.tcl,$(TOP_DIR),$(TOP_NETLIST),$(TOP_LAYOUT_SDC),$(TOP_VARS))

$(TOP_DIR)/route.odb $(TOP_DIR)/route.def &: flow/psf_top/route.tcl $(TOP_SETUP) $(STAGE_FLOW) $(TOP_DIR)/cts.odb
	$(call run_stage,psf_top,flow/psf_top/route.tcl,$(TOP_DIR),$(TOP_NETLIST),$(TOP_LAYOUT_SDC),$(TOP_VARS))

$(TOP_DIR)/eco.odb $(TOP_DIR)/eco.def $(TOP_DIR)/eco.rpt &: flow/psf_top/eco.tcl $(ECO_FLOW) $(TOP_SETUP) $(STAGE_FLOW) $(TOP_DIR)/route.odb
	$(call run_stage,psf_top,flow/psf_top/eco.tcl,$(TOP_DIR),$(TOP_NETLIST),$(TOP_LAYOUT_SDC),$(TOP_VARS))

$(TOP_DIR)/final.odb $(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.spef &: flow/finish.tcl flow/fill.json $(STAGE_FLOW) $(TOP_DIR)/eco.odb
	$(call run_stage,psf_top,flow/finish.tcl,$(TOP_DIR),$(TOP_NETLIST),$(TOP_LAYOUT_SDC),$(TOP_VARS),finish)

$(TOP_DIR)/final.gds: flow/stream_gds.py flow/active_fill.py $(TOP_DIR)/final.def $(PART_DIR)/psf_part.gds $(PART_DIR)/psf_part.lef
	$(call stream_gds,psf_top,$(PART_DIR)/psf_part.lef,$(PART_DIR)/psf_part.gds,psf_part)

# Each level's parasitics at each corner. The kit's extraction rules are
# nominal only, so the corners scale the nominal capacitance.
CORNER_SPEFS := $(foreach corner,$(PART_CORNERS),$(PART_DIR)/final_$(corner).spef $(TOP_DIR)/final_$(corner).spef)
.SECONDARY: $(CORNER_SPEFS)

$(PART_DIR)/final_%.spef: $(PART_DIR)/final.spef flow/corner_spef.py
	python3 flow/corner_spef.py $* $< $@.part
	mv $@.part $@

$(TOP_DIR)/final_%.spef: $(TOP_DIR)/final.spef flow/corner_spef.py
	python3 flow/corner_spef.py $* $< $@.part
	mv $@.part $@

# Flat timing of the whole top, one corner a session, with each level's own
# parasitics at that corner, and the clk budgets over every sink
FLAT_DIR := $(BUILD)/flat
FLAT_CORNERS := slow fast
FLAT_INPUTS := flow/flat_timing.tcl $(PART_DIR)/final.v $(TOP_DIR)/final.v $(wildcard constraints/psf_top*.sdc)

.PHONY: flat-timing
flat-timing: $(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(corner).txt)
	python3 scripts/check_clock.py --reports $(FLAT_DIR)

$(FLAT_DIR)/%.txt: $(FLAT_INPUTS) $(PART_DIR)/final_%.spef $(TOP_DIR)/final_%.spef
	@mkdir -p $(@D)
	env DESIGN_NAME=psf_top RESULTS_DIR=$(FLAT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(PNR_THREADS) CORNER=$* \
	  MODES="func shift bist" PART_NETLIST=$(PART_DIR)/final.v TOP_NETLIST=$(TOP_DIR)/final.v \
	  PART_SPEF=$(PART_DIR)/final_$*.spef TOP_SPEF=$(TOP_DIR)/final_$*.spef FLAT_REPORT=$@.part \
	  $(PNR) -no_splash -threads $(PNR_THREADS) -exit -log $(FLAT_DIR)/$*.log flow/flat_timing.tcl
	mv $@.part $@
