{
  "top": "bpe",
  "files": [
    "build/bpe_eco1/rtl/bpe_clock_gate.sv",
    "build/bpe_eco1/rtl/bpe_reset_sync.sv",
    "build/bpe_eco1/rtl/bpe_sram_256x32.sv",
    "build/bpe_eco1/rtl/bpe_sram_128x64.sv",
    "build/bpe_eco1/rtl/bpe_sram_256x128.sv",
    "build/bpe_eco1/rtl/bpe_crc_funnel.sv",
    "build/bpe_eco1/rtl/bpe_table_layer.sv",
    "build/bpe_eco1/rtl/bpe_gf_constants.sv",
    "build/bpe_eco1/rtl/bpe_gf_mul.sv",
    "build/bpe_eco1/rtl/bpe_logic_a.sv",
    "build/bpe_eco1/rtl/bpe_logic_b.sv",
    "build/bpe_eco1/rtl/bpe_agu.sv",
    "build/bpe_eco1/rtl/bpe_rf.sv",
    "build/bpe_eco1/rtl/bpe_pbuf.sv",
    "build/bpe_eco1/rtl/bpe_seq.sv",
    "build/bpe_eco1/rtl/bpe_regs.sv",
    "build/bpe_eco1/rtl/bpe_axil.sv",
    "build/bpe_eco1/rtl/bpe.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "s_axil_aclk", "period_ns": 1.7778, "target_ns": 1.7778}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "s_axil_aresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "bpe_tb",
    "files": ["tb/bpe_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=crc_only",
      "+test=idle",
      "+test=aes",
      "+test=stream_ciphers",
      "+test=rs",
      "+test=crc",
      "+test=host",
      "+test=resets",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bpe_model/__init__.py",
  "macros": ["fakeram7_256x32", "fakeram7_128x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/bpe_func.sdc"]},
  "goal": {"figure": "bench_crc_bytes_per_lane_cycle", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": ["High-throughput bit processor for cryptography, error correction, and error detection"]
  }
}
