# Wrong-RTL patches and the layout pictures, included from the Makefile.

# Each wrong-RTL patch in tests/faults, applied on a copy of the committed tree, must make the bench
# fail; the run record of the register changes' bench gives the line that each one gave. Outside CI
# and the sign-off, at about two minutes a patch.
FAULTS_DIR := build/faults
FAULTS ?= $(wildcard tests/faults/*.patch)

.PHONY: faults
faults:
	status=0; \
	for patch in $(FAULTS); do \
	  name=$$(basename $$patch .patch); \
	  rm -rf $(FAULTS_DIR)/$$name; \
	  mkdir -p $(FAULTS_DIR)/$$name; \
	  git ls-files -z | grep -zv '^build$$' | tar --null -T - -cf - | tar -C $(FAULTS_DIR)/$$name -xf -; \
	  patch -s -p1 -d $(FAULTS_DIR)/$$name -i $(CURDIR)/$$patch || { echo "$$name: does not apply"; status=1; continue; }; \
	  if $(MAKE) --no-print-directory -C $(FAULTS_DIR)/$$name bench > $(FAULTS_DIR)/$$name.log 2>&1; then \
	    echo "$$name: the bench passes, so the patch is not caught"; status=1; \
	  else \
	    echo "$$name: caught by $$(grep '^test=' $(FAULTS_DIR)/$$name.log | grep -v 'BENCH PASS$$' | cut -d' ' -f1 | tr '\n' ' ')"; \
	  fi; \
	done; \
	exit $$status

# Pictures of the finished layouts, drawn from their DEFs, since the power grids would cover the
# cells in a picture of the shapes.
PICTURE_LEFS := --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  --lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

doc/layout_psf_part.png: flow/layout_picture.py $(PART_DIR)/final.def
	$(or $(PYTHON_EXE),python3) flow/layout_picture.py $(PART_DIR)/final.def $@ $(PICTURE_LEFS) --width 1000

doc/layout_psf_top.png: flow/layout_picture.py $(TOP_DIR)/final.def $(PART_DIR)/psf_part.lef
	$(or $(PYTHON_EXE),python3) flow/layout_picture.py $(TOP_DIR)/final.def $@ \
	  $(PICTURE_LEFS) --lef $(PART_DIR)/psf_part.lef --width 1000
