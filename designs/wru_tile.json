{
 "top": "wru_tile",
 "files": [
  "rtl/wru_pkg.sv",
  "rtl/wru_bank_arbiter.sv",
  "rtl/wru_bist_controller.sv",
  "rtl/wru_clock_gate.sv",
  "rtl/wru_collar.sv",
  "rtl/wru_divider.sv",
  "rtl/wru_emit.sv",
  "rtl/wru_engine.sv",
  "rtl/wru_engine_spill.sv",
  "rtl/wru_ingest_fifo.sv",
  "rtl/wru_offset_reader.sv",
  "rtl/wru_rank.sv",
  "rtl/wru_ratio.sv",
  "rtl/wru_ring.sv",
  "rtl/wru_sram_256x128.sv",
  "rtl/wru_sram_256x32.sv",
  "rtl/wru_tile.sv",
  "rtl/wru_tile_ports.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.7407,
   "target_ns": 0.7407
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "wru_tb",
  "files": [
   "rtl/wru.sv",
   "rtl/wru_clock_mux.sv",
   "rtl/wru_distributor.sv",
   "rtl/wru_merger.sv",
   "rtl/wru_registers.sv",
   "rtl/wru_reset_pipe.sv",
   "rtl/wru_spill_port.sv",
   "rtl/wru_spine_stage.sv",
   "tb/wru_tb_log.sv",
   "tb/wru_ref_model.sv",
   "tb/wru_fabric.sv",
   "tb/wru_axi4_monitor.sv",
   "tb/wru_csr_master.sv",
   "tb/wru_axil_monitor.sv",
   "tb/wru_scoreboard.sv",
   "tb/wru_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=overflow",
   "+test=sustained",
   "+test=spill,lanes,registers",
   "+test=readback,short",
   "+test=release,commit",
   "+test=mbist,bist_race",
   "+test=backpressure,bist_traffic,reset_core,reset_reg"
  ],
  "instance": "dut.u_tile_n0",
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": "tb/wru_ref_model.sv",
 "macros": [
  "fakeram_256x128",
  "fakeram7_256x32"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/wru_tile.sdc",
   "constraints/wru_tile_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_mbist_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
