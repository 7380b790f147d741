{
  "top": "neston_iqc",
  "files": [
    "rtl/iqc_bin_input.v",
    "rtl/iqc_cdc_access.v",
    "rtl/iqc_cdc_config.v",
    "rtl/iqc_clock_gate.v",
    "rtl/iqc_coef_store.v",
    "rtl/iqc_correction.v",
    "rtl/iqc_csr.v",
    "rtl/iqc_est_lane.v",
    "rtl/iqc_estimator.v",
    "rtl/iqc_pair_buffer.v",
    "rtl/iqc_pair_correct.v",
    "rtl/iqc_reorder.v",
    "rtl/iqc_sram_32x46.v",
    "rtl/iqc_sram_64x64.v",
    "rtl/iqc_sync.v",
    "rtl/iqc_update.v",
    "rtl/iqc_update_slice.v",
    "rtl/neston_iqc.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "neston_iqc_tb",
    "files": [
      "tb/iqc_reference.sv",
      "tb/neston_iqc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/vectors"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=traffic +seed=2",
      "+test=readback +seed=3",
      "+test=framing +seed=4",
      "+test=csr +seed=5",
      "+test=config +seed=6",
      "+test=resets +seed=7",
      "+test=reset_reads +seed=8",
      "+test=late_reads +seed=10",
      "+test=accum_reads +seed=11",
      "+test=converge +seed=9",
      "+test=update_count,config_sets +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/iqc_model.py",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/neston_iqc.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
