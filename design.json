{
  "top": "queue_manager",
  "files": [
    "rtl/queue_manager_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/data_memory.sv",
    "rtl/link_memory.sv",
    "rtl/table_memory.sv",
    "rtl/ahb_slave.sv",
    "rtl/register_bridge_host.sv",
    "rtl/register_bridge_device.sv",
    "rtl/control_registers.sv",
    "rtl/table_initializer.sv",
    "rtl/table_arbiter.sv",
    "rtl/cell_allocator.sv",
    "rtl/queued_flows.sv",
    "rtl/bank_port.sv",
    "rtl/class_queues.sv",
    "rtl/enqueue.sv",
    "rtl/dequeue.sv",
    "rtl/reclaim.sv",
    "rtl/purge_walker.sv",
    "rtl/queue_manager.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "queue_manager_tb",
    "files": [
      "tb/queue_manager_ref.sv",
      "tb/queue_manager_ahb_monitor.sv",
      "tb/queue_manager_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=buffer,upper_heads",
      "+test=registers,crossing",
      "+test=reset_events,resets +seed=9 +verilator+rand+reset+2",
      "+test=reset_events,resets +seed=10 +verilator+rand+reset+2",
      "+test=review_a,review_b",
      "+test=cases",
      "+test=ingress_rate,one_cell_rate",
      "+test=priority_shared_macro,priority_burst,withdrawn_verdict"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/queue_manager_ref.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_256x32",
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/queue_manager.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
