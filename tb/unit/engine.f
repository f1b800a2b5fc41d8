rtl/wru_pkg.sv
models/wru_sim_fault.sv
models/fakeram_256x128.sv
models/fakeram7_256x32.sv
models/ICGx1_ASAP7_75t_R.sv
rtl/wru_clock_gate.sv
rtl/wru_sram_256x128.sv
rtl/wru_sram_256x32.sv
rtl/wru_collar.sv
rtl/wru_ingest_fifo.sv
rtl/wru_rank.sv
rtl/wru_bank_arbiter.sv
rtl/wru_ring.sv
rtl/wru_offset_reader.sv
rtl/wru_divider.sv
rtl/wru_ratio.sv
rtl/wru_emit.sv
rtl/wru_engine_spill.sv
rtl/wru_engine.sv
tb/unit/wru_engine_tb.sv
