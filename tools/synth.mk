# Synthesis of both levels with gatesyn, at the slow corner

SYNTH_BLACKBOXES_psf_part :=
SYNTH_BLACKBOXES_psf_top := psf_part

.SECONDEXPANSION:
build/%/synth.v: tools/synth.tcl designs/%.json constraints/%_func.sdc constraints/%.sdc $$(call rtl_files,$$*)
	mkdir -p $(@D)
	gatesyn tools/synth.tcl $* $(@D) constraints/$*_func.sdc "$(call reset_ports,$*)" "$(SYNTH_BLACKBOXES_$*)" \
	  $(call rtl_files,$*) > $(@D)/synth.log 2>&1 || { tail -n 40 $(@D)/synth.log; exit 1; }
	grep -h "FLOW-040" $(@D)/synth.log
	cat $(@D)/synth_summary.txt
