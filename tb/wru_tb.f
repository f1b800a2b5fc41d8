rtl/wru_pkg.sv
models/wru_sim_fault.sv
models/ICGx1_ASAP7_75t_R.sv
models/fakeram7_256x32.sv
models/fakeram_256x128.sv
rtl/wru.sv
rtl/wru_bank_arbiter.sv
rtl/wru_bist_controller.sv
rtl/wru_clock_gate.sv
rtl/wru_clock_mux.sv
rtl/wru_collar.sv
rtl/wru_distributor.sv
rtl/wru_divider.sv
rtl/wru_emit.sv
rtl/wru_engine.sv
rtl/wru_engine_spill.sv
rtl/wru_ingest_fifo.sv
rtl/wru_merger.sv
rtl/wru_offset_reader.sv
rtl/wru_rank.sv
rtl/wru_ratio.sv
rtl/wru_registers.sv
rtl/wru_reset_pipe.sv
rtl/wru_ring.sv
rtl/wru_spill_port.sv
rtl/wru_spine_stage.sv
rtl/wru_sram_256x128.sv
rtl/wru_sram_256x32.sv
rtl/wru_tile.sv
rtl/wru_tile_ports.sv
tb/wru_tb_log.sv
tb/wru_ref_model.sv
tb/wru_fabric.sv
tb/wru_axi4_monitor.sv
tb/wru_csr_master.sv
tb/wru_axil_monitor.sv
tb/wru_scoreboard.sv
tb/wru_tb.sv
