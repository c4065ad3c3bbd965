{
  "top": "cpi",
  "files": [
    "rtl/cpi_pkg.sv",
    "rtl/cpi.sv",
    "rtl/cpi_aligner.sv",
    "rtl/cpi_back_end.sv",
    "rtl/cpi_clock_control.sv",
    "rtl/cpi_clock_gate.sv",
    "rtl/cpi_code_correlator.sv",
    "rtl/cpi_config_sync.sv",
    "rtl/cpi_copy_fifo.sv",
    "rtl/cpi_copy_read.sv",
    "rtl/cpi_copy_write.sv",
    "rtl/cpi_correlator.sv",
    "rtl/cpi_derotator.sv",
    "rtl/cpi_farrow.sv",
    "rtl/cpi_fold.sv",
    "rtl/cpi_fold_control.sv",
    "rtl/cpi_fold_lane.sv",
    "rtl/cpi_front_end.sv",
    "rtl/cpi_lane_tags.sv",
    "rtl/cpi_offset_in.sv",
    "rtl/cpi_phase_accumulator.sv",
    "rtl/cpi_registers.sv",
    "rtl/cpi_reset_sync.sv",
    "rtl/cpi_response.sv",
    "rtl/cpi_sample_in.sv",
    "rtl/cpi_sram_512x32.sv",
    "rtl/cpi_sync.sv",
    "rtl/cpi_tap_accumulator.sv",
    "rtl/cpi_tap_output.sv",
    "rtl/cpi_test_control.sv",
    "rtl/cpi_timing_loop.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 12.0192,
      "target_ns": 12.0192
    },
    {
      "port": "clk_sys",
      "period_ns": 15.625,
      "target_ns": 15.625
    },
    {
      "port": "clk_reg",
      "period_ns": 62.5,
      "target_ns": 62.5
    },
    {
      "port": "clk_shift",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_sys_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cpi_tb",
    "files": [
      "tb/cpi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=ppm +seed=2",
      "+test=level +seed=10",
      "+test=seed_edges +seed=3",
      "+test=readback +seed=4",
      "+test=resets +seed=5 +verilator+rand+reset+2",
      "+test=sweep_seed +seed=6",
      "+test=sweep_copy +seed=7",
      "+test=sweep_readback +seed=8",
      "+test=scan_modes +seed=9",
      "+test=config +seed=11",
      "+test=crossings +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cpi_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cpi_func.sdc"
    ]
  },
  "goal": {
    "figure": "response_cycles_scaled",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
