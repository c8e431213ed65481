rtl/sch_pkg.sv
rtl/sch_sync.sv
rtl/sch_reset_sync.sv
rtl/sch_clock_gate.sv
rtl/sch_clock_mux.sv
rtl/sch_occ.sv
rtl/sch_test_clock_switch.sv
rtl/sch_sram_256x256.sv
rtl/sch_regfile_128x64.sv
rtl/sch_async_fifo.sv
rtl/sch_pass_through.sv
rtl/sch_enqueue.sv
rtl/sch_fetch.sv
rtl/sch_cxl_port.sv
rtl/sch_channel_arbiter.sv
rtl/sch_class_stage.sv
rtl/sch_queue_stage.sv
rtl/sch_queue_state.sv
rtl/sch_head_cache.sv
rtl/sch_shaper.sv
rtl/sch_credits.sv
rtl/sch_grant_output.sv
rtl/sch_ahb_slave.sv
rtl/sch_register_bridge.sv
rtl/sch_registers.sv
rtl/sch_core.sv
rtl/copperhead_sch.sv
tb/macros/fakeram7_256x256.sv
tb/macros/fakeregfile_128x64.sv
tb/cells/AO21x1_ASAP7_75t_R.sv
tb/cells/AND2x2_ASAP7_75t_R.sv
tb/cells/AO22x1_ASAP7_75t_R.sv
tb/cells/DFFASRHQNx1_ASAP7_75t_R.sv
tb/cells/DFFHQNx1_ASAP7_75t_R.sv
tb/cells/ICGx1_ASAP7_75t_R.sv
tb/cells/NAND2x1_ASAP7_75t_R.sv
tests/reset_xcheck/reset_xcheck_tb.sv
