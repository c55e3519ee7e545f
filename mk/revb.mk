# Revision B, a metal-only change of release 1.0, included from the Makefile.
# Release 1.0 is built in build/ as before. Revision B is built in build/revb, a copy of the
# committed tree with eco/revb.patch applied, whose own build folder is build/revb/build. Its
# ECO stage starts from the 1.0 layout in build/.

REVB := build/revb
REVB_BUILD := $(REVB)/build
REVB_MAKE = $(MAKE) --no-print-directory -C $(REVB) REVISION=b BASE_BUILD=$(CURDIR)/build

.PHONY: revb-tree revb-synth revb-layout revb-handoff revb-checks revb-bench eco-plan

revb-tree: $(REVB)/.tree

$(REVB)/.tree: eco/revb.patch scripts/revb_tree.py $(wildcard $(filter-out %.png,$(shell git ls-files --cached --others --exclude-standard 2>/dev/null)))
	python3 scripts/revb_tree.py --patch eco/revb.patch --tree $(REVB)
	touch $@

revb-synth: $(REVB)/.tree
	$(REVB_MAKE) synth

revb-bench: $(REVB)/.tree
	$(REVB_MAKE) bench

# The 1.0 layouts that the ECO starts from are made here, so that the copy never builds them.
revb-layout: $(REVB)/.tree $(PART_DIR)/eco.odb $(TOP_DIR)/eco.odb
	$(REVB_MAKE) build/psf_part/synth.v build/psf_top/synth.v \
	  build/psf_part/final.def build/psf_part/final.gds build/psf_part/psf_part.gds \
	  build/psf_top/final.def build/psf_top/final.gds

revb-handoff: revb-layout
	$(REVB_MAKE) handoff

# The project's own checks of revision B's finished layouts, as for 1.0
revb-checks: revb-layout
	status=0; \
	for level in $(LEVELS); do \
	  python3 scripts/check_floorplan.py $$level --def $(REVB_BUILD)/$$level/final.def \
	    --floorplan build/$$level/floorplan.def --final || status=1; \
	  python3 scripts/check_route.py $$level --eco $(REVB_BUILD)/$$level || status=1; \
	done; \
	$(REVB_MAKE) flat-timing eqcheck antenna-check offgrid-check views-check handoff-read-check || status=1; \
	$(REVB_MAKE) scan-sim gls gls-xcheck || status=1; \
	exit $$status

# The committed change lists are what scripts/eco_plan.py writes from the 1.0 layouts as
# they are rebuilt here.
ECO_PLAN_DIR := build/eco-plan
ECO_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

eco-plan: $(PART_DIR)/final.def $(TOP_DIR)/final.def
	@mkdir -p $(ECO_PLAN_DIR)
	status=0; \
	for level in $(LEVELS); do \
	  python3 scripts/eco_plan.py $$level --netlist build/$$level/final.v --def build/$$level/final.def \
	    --liberty $(ECO_LIBERTY) -o $(ECO_PLAN_DIR)/$${level}_revb.eco || status=1; \
	  if cmp -s $(ECO_PLAN_DIR)/$${level}_revb.eco eco/$${level}_revb.eco; then \
	    echo "eco-plan: eco/$${level}_revb.eco is what the 1.0 layout gives"; \
	  else \
	    echo "eco-plan: eco/$${level}_revb.eco differs from $(ECO_PLAN_DIR)/$${level}_revb.eco"; \
	    diff eco/$${level}_revb.eco $(ECO_PLAN_DIR)/$${level}_revb.eco | head -n 20; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# the layouts alone, without the GDS, for CI
.PHONY: revb-layout-def
revb-layout-def: $(REVB)/.tree $(PART_DIR)/eco.odb $(TOP_DIR)/eco.odb
	$(REVB_MAKE) build/psf_part/final.def build/psf_top/final.def

# Pictures of revision B's layouts, drawn from their DEFs with the spare cells that the change
# lists use marked, since the power grids would cover the cells in a picture of the shapes.
PICTURE_LEFS := --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  --lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

doc/layout_psf_part.png: flow/layout_picture.py eco/psf_part_revb.eco revb-layout
	$(or $(PYTHON_EXE),python3) flow/layout_picture.py $(REVB_BUILD)/psf_part/final.def $@ \
	  $(PICTURE_LEFS) --used eco/psf_part_revb.eco --width 1000

doc/layout_psf_top.png: flow/layout_picture.py eco/psf_top_revb.eco revb-layout
	$(or $(PYTHON_EXE),python3) flow/layout_picture.py $(REVB_BUILD)/psf_top/final.def $@ \
	  $(PICTURE_LEFS) --lef $(REVB_BUILD)/psf_part/psf_part.lef --used eco/psf_top_revb.eco --width 1000

# Each wrong-RTL patch in eco/faults, applied on a copy of revision B's tree, must make the bench
# fail; the run record of revision B's bench gives the line that each one gave. Outside CI and
# the sign-off, at about two minutes a patch.
REVB_FAULTS_DIR := build/revb-faults
REVB_FAULTS ?= $(wildcard eco/faults/*.patch)

.PHONY: revb-faults
revb-faults: $(REVB)/.tree
	status=0; \
	for patch in $(REVB_FAULTS); do \
	  name=$$(basename $$patch .patch); \
	  rm -rf $(REVB_FAULTS_DIR)/$$name; \
	  mkdir -p $(REVB_FAULTS_DIR)/$$name; \
	  tar -C $(REVB) --exclude=./build -cf - . | tar -C $(REVB_FAULTS_DIR)/$$name -xf -; \
	  patch -s -p1 -d $(REVB_FAULTS_DIR)/$$name -i $(CURDIR)/$$patch || { echo "$$name: does not apply"; status=1; continue; }; \
	  if $(MAKE) --no-print-directory -C $(REVB_FAULTS_DIR)/$$name bench > $(REVB_FAULTS_DIR)/$$name.log 2>&1; then \
	    echo "$$name: the bench passes, so the patch is not caught"; status=1; \
	  else \
	    echo "$$name: caught by $$(grep '^test=' $(REVB_FAULTS_DIR)/$$name.log | grep -v 'BENCH PASS$$' | cut -d' ' -f1 | tr '\n' ' ')"; \
	  fi; \
	done; \
	exit $$status
