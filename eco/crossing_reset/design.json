{
 "top": "uoc",
 "files": [
  "build/crossing_reset/source/rtl/uoc_pkg.sv",
  "build/crossing_reset/source/rtl/uoc.sv",
  "build/crossing_reset/source/rtl/uoc_apb_registers.sv",
  "build/crossing_reset/source/rtl/uoc_clock_gate.sv",
  "build/crossing_reset/source/rtl/uoc_data_read.sv",
  "build/crossing_reset/source/rtl/uoc_dependence_scan.sv",
  "build/crossing_reset/source/rtl/uoc_fill_path.sv",
  "build/crossing_reset/source/rtl/uoc_idiom_recognizer.sv",
  "build/crossing_reset/source/rtl/uoc_output_stage.sv",
  "build/crossing_reset/source/rtl/uoc_pipeline_control.sv",
  "build/crossing_reset/source/rtl/uoc_replacement.sv",
  "build/crossing_reset/source/rtl/uoc_sram_256x64.sv",
  "build/crossing_reset/source/rtl/uoc_sram_64x256.sv",
  "build/crossing_reset/source/rtl/uoc_synchronizer.sv",
  "build/crossing_reset/source/rtl/uoc_tag_lookup.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.176,
   "target_ns": 1.176
  },
  {
   "port": "apb_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "apb_rst_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "uoc_tb",
  "files": [
   "build/crossing_reset/source/tb/uoc_tb_pkg.sv",
   "build/crossing_reset/source/tb/uoc_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=idle",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=invalidate",
   "+test=fill_lookup",
   "+test=resets",
   "+test=apb",
   "+test=scan",
   "+test=miss_flush",
   "+test=defeature +seed=1",
   "+test=freeze +seed=1"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "build/crossing_reset/source/model/uoc_model.py",
 "macros": [
  "fakeram_256x64",
  "fakeram7_64x256"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/uoc_func.sdc"
  ]
 },
 "goal": {
  "figure": "area",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
