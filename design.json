{
  "top": "egx",
  "files": [
    "rtl/egx_sync2.sv", "rtl/egx_rst_sync.sv", "rtl/egx_icg.sv", "rtl/egx_clkmux.sv", "rtl/egx_occ.sv",
    "rtl/egx_sram_256x256.sv", "rtl/egx_sram_256x128.sv", "rtl/egx_sram_256x64.sv", "rtl/egx_sram_rf64x64.sv",
    "rtl/egx_cdc_fifo.sv", "rtl/egx_link_tx.sv", "rtl/egx_link_rx.sv",
    "rtl/egx_csr.sv", "rtl/egx_split.sv", "rtl/egx_tracker.sv", "rtl/egx_credit.sv",
    "rtl/egx_packer.sv", "rtl/egx_reorder.sv", "rtl/egx_writeback.sv", "rtl/egx_rowmap.sv",
    "rtl/egx.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.677966, "target_ns": 0.677966},
    {"port": "link_clk", "period_ns": 0.714286, "target_ns": 0.714286},
    {"port": "reg_clk", "period_ns": 5.0, "target_ns": 5.0},
    {"port": "scan_clk", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_link_n", "active": "low", "sync": false},
    {"port": "rst_reg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "egx_tb",
    "files": ["tb/macros/fakeram7_256x256.sv", "tb/macros/fakeram_256x128.sv", "tb/macros/fakeram_256x64.sv",
              "tb/macros/fakeregfile_64x64.sv", "tb/egx_tb_pkg.sv", "tb/egx_tb_case.sv", "tb/egx_tb_link_partner.sv",
              "tb/egx_tb_fabric_source.sv", "tb/egx_tb_fabric_sink.sv", "tb/egx_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": ["+test=workload +seed=1", "+test=reset_core +seed=2", "+test=reset_link +seed=3",
                 "+test=reset_reg,csr_read_core_reset +seed=4", "+test=hold_fabric +seed=5",
                 "+test=grant_order,early_grant_empty_run +seed=6", "+test=pair_mismatch +seed=7",
                 "+test=late_enable +seed=8", "+test=back_to_back,chunk_over_slots +seed=9",
                 "+test=long_run +seed=10", "+test=random +seed=11", "+test=random +seed=12"]
  },
  "spec": "doc/plan.rst",
  "model": "model/egx_model.py",
  "macros": ["fakeram7_256x256", "fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/egx_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
