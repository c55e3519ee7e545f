# Power of the last sign-off run of each level, totalled by design unit, included from the Makefile

POWER_DIR := build/power
POWER_LIBERTY := --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  --liberty $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
  --liberty $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib

.PHONY: power-table
power-table: $(POWER_DIR)/psf_part.rst $(POWER_DIR)/psf_top.rst
	cat $(POWER_DIR)/psf_part.txt $(POWER_DIR)/psf_top.txt

# The sign-off run's own netlist and power report; the top's partitions are read through their view.
$(POWER_DIR)/%.rst: scripts/power_by_unit.py scripts/power_units_%.tsv build/signoff/%/power/instances.tsv
	@mkdir -p $(@D)
	python3 scripts/power_by_unit.py --instances build/signoff/$*/power/instances.tsv \
	  --netlist build/signoff/$*/layout/final.v $(POWER_LIBERTY) \
	  $(if $(filter psf_top,$*),--liberty $(PART_DIR)/psf_part_typ.lib) \
	  --units scripts/power_units_$*.tsv --report build/signoff/$*/report.json \
	  --out $@ --tsv $(POWER_DIR)/$*.tsv > $(POWER_DIR)/$*.txt
