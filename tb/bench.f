+incdir+tb
rtl/ctc_cell_sync.sv
rtl/ctc_cell_rstsync.sv
rtl/ctc_cell_icg.sv
rtl/ctc_cell_clkmux.sv
rtl/ctc_sram_2p.sv
rtl/ctc_clock.sv
rtl/ctc_reset.sv
rtl/ctc_ahb.sv
rtl/ctc_ingress.sv
rtl/ctc_wbuf.sv
rtl/ctc_addrgen.sv
rtl/ctc_sched.sv
rtl/ctc_phy_if.sv
rtl/ctc_rbuf.sv
rtl/ctc_egress.sv
rtl/uvite_ctc.sv
tb/uvite_ctc_tb_pkg.sv
tb/sdram_model.sv
tb/ahb_master.sv
tb/west_source.sv
tb/east_sink.sv
tb/scoreboard.sv
tb/uvite_ctc_tb.sv
