rtl/sync_2ff.v
rtl/reset_sync.v
rtl/clock_gate.v
rtl/sram_256x48.v
rtl/sram_256x64.v
rtl/mbist_collar.v
rtl/pass_pipe.v
rtl/luma_if.v
rtl/proj_acc.v
rtl/proj_store.v
rtl/spec_fetch.v
rtl/spec_lane.v
rtl/peak_pick.v
rtl/map_store.v
rtl/constrainer.v
rtl/ctrl_regs.v
rtl/ahb_if.v
rtl/jtag_tap.v
rtl/mbist.v
rtl/pdc.v
