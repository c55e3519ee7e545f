rtl/psf_pkg.sv
rtl/psf_clock_gate.sv
rtl/psf_sync.sv
rtl/psf_reset_sync.sv
rtl/psf_sram_512x64.sv
rtl/psf_sram_256x32.sv
rtl/psf_ring_node.sv
rtl/psf_cfg.sv
rtl/psf_tpl_port.sv
rtl/psf_win_in.sv
rtl/psf_win_loader.sv
rtl/psf_fit_lane.sv
rtl/psf_fit_select.sv
rtl/psf_fit_energy.sv
rtl/psf_fit_engine.sv
rtl/psf_walk.sv
rtl/psf_out_fifo.sv
rtl/psf_march.sv
rtl/psf_part.sv
rtl/psf_merger.sv
rtl/psf_rbuf_fifo.sv
rtl/psf_top_regs.sv
rtl/psf_tap.sv
rtl/psf_top.sv
sim/sg13g2_slgcp_1.v
tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv
tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv
tb/psf_tb.sv
