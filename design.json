{
    "top": "lfva",
    "files": [
        "rtl/lfva_sync.v",
        "rtl/lfva_reset_sync.v",
        "rtl/lfva_clock_gate.v",
        "rtl/lfva_sram.v",
        "rtl/lfva_phase.v",
        "rtl/lfva_weight.v",
        "rtl/lfva_select.v",
        "rtl/lfva_blend.v",
        "rtl/lfva_lane.v",
        "rtl/lfva_axi_regs.v",
        "rtl/lfva_settings.v",
        "rtl/lfva_strobes.v",
        "rtl/lfva_writer.v",
        "rtl/lfva.v"
    ],
    "inc": [],
    "clocks": [
        {
            "port": "clk",
            "period_ns": 8.51,
            "target_ns": 8.51
        },
        {
            "port": "s_axi_aclk",
            "period_ns": 17.02,
            "target_ns": 17.02
        }
    ],
    "reset": {
        "port": "rst_n",
        "active": "low",
        "sync": false
    },
    "more_resets": [
        {
            "port": "s_axi_aresetn",
            "active": "low",
            "sync": false
        }
    ],
    "bench": {
        "top": "lfva_tb",
        "files": [
            "tb/lfva_tb_pkg.sv",
            "tb/lfva_scoreboard.sv",
            "tb/lfva_tb.sv"
        ],
        "inc": [],
        "data": [
            "tests/cases"
        ],
        "plusargs": [
            "+test=workload",
            "+test=cases +cases=basic,defaults,frame,gaps,lines,saturation,strobes,strobes_long,underrun,underrun_empty,workload",
            "+test=registers",
            "+test=strobes",
            "+test=framing",
            "+test=underrun",
            "+test=gaps",
            "+test=lens",
            "+test=resets +seed=1",
            "+test=handshakes +seed=1",
            "+test=random +seed=1",
            "+test=random +seed=2"
        ]
    },
    "spec": "doc/specification.rst",
    "model": "model/lfva_model.c",
    "macros": [
        "RM_IHPSG13_1P_512x64_c2_bm_bist"
    ],
    "platform": "ihp-sg13g2",
    "flow": {
        "config": "flow/config.mk",
        "sdc": [
            "constraints/lfva_func.sdc"
        ]
    },
    "goal": null,
    "lineage": {
        "kind": "own",
        "documents": []
    }
}
