{
  "top": "tbc_extract",
  "files": [
    "rtl/common/tbc_clock_gate.v",
    "rtl/common/tbc_ram_256x128.v",
    "rtl/common/tbc_ram_256x64.v",
    "rtl/common/tbc_regfile_128x64.v",
    "rtl/common/tbc_sync.v",
    "rtl/extract/tbc_extract.v",
    "rtl/extract/tbc_extract_address.v",
    "rtl/extract/tbc_extract_counter.v",
    "rtl/extract/tbc_extract_fifo.v",
    "rtl/extract/tbc_extract_issue.v",
    "rtl/extract/tbc_extract_lane.v",
    "rtl/extract/tbc_extract_return.v",
    "rtl/extract/tbc_extract_trigger_queue.v",
    "rtl/extract/tbc_extract_unpack.v",
    "rtl/extract/tbc_extract_walker.v",
    "rtl/extract/tbc_extract_window.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tbc_tb",
    "files": [
      "model/macros/fakeram_256x128.v",
      "model/macros/fakeregfile_128x64.v",
      "rtl/slice/tbc_slice.v",
      "rtl/slice/tbc_slice_beat_delay.v",
      "rtl/slice/tbc_slice_depth_table.v",
      "rtl/slice/tbc_slice_ingest.v",
      "rtl/slice/tbc_slice_packer.v",
      "rtl/slice/tbc_slice_power.v",
      "rtl/slice/tbc_slice_read_port.v",
      "rtl/slice/tbc_slice_requant.v",
      "rtl/slice/tbc_slice_scale_select.v",
      "rtl/slice/tbc_slice_scale_writer.v",
      "rtl/slice/tbc_slice_status.v",
      "rtl/top/tbc_axil_slave.v",
      "rtl/top/tbc_capture_control.v",
      "rtl/top/tbc_clock_divider.v",
      "rtl/top/tbc_core_registers.v",
      "rtl/top/tbc_register_file.v",
      "rtl/top/tbc_skid_buffer.v",
      "rtl/top/tbc_spectrum_length.v",
      "rtl/top/tbc_top.v",
      "model/tbc_model.sv",
      "tb/tbc_stimulus.sv",
      "tb/tbc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=depths +seed=1",
      "+test=depths +seed=2",
      "+test=scales",
      "+test=window",
      "+test=blocks",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=registers",
      "+test=resets +seed=1",
      "+test=resets +seed=2 +verilator+rand+reset+2",
      "+test=review,short_spectra,request_edges,cut_capture,length_hold,window_full,window_margin,window_ring,epoch_round"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_extract"
  },
  "spec": "doc/plan.rst",
  "model": "model/tbc_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tbc_extract/config.mk",
    "sdc": [
      "flow/constraints/tbc_extract.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
