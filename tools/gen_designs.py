#!/usr/bin/env python3
"""Design descriptions for signoff"""

import json
import pathlib

root = pathlib.Path(__file__).resolve().parent.parent


def sources(folder):
    names = sorted(str(path.relative_to(root)) for path in (root / folder).glob("*.sv"))

    # Read packages ahead of the modules that import them
    return [name for name in names if name.endswith("_pkg.sv")] + [name for name in names if not name.endswith("_pkg.sv")]


rtl_common = sources("rtl/pkg") + sources("rtl/common")
rtl_engine = sources("rtl/engine")
rtl_top = sources("rtl/top")
model = sources("model")
# Compile the bench in dependency order
bench_files = ["tb/rdoq_lost_cycles.sv", "tb/rdoq_random.sv", "tb/rdoq_stimulus.sv", "tb/rdoq_scoreboard.sv", "tb/tobol_rdoq_tb.sv"]

# Sign-off takes at most twelve runs, so short traffic tests share a run as a chain
runs = [
    "+test=workload",
    "+test=sizes,backpressure",
    "+test=zero_tus,long_levels",
    "+test=handoff",
    "+test=core_reset",
    "+test=apb_reset",
    "+test=apb_scale",
    "+test=empty_ctu,slice_qp",
    "+test=order_break,rice_suffix",
    "+test=ring_full,queue_overrun",
    "+test=reset_mid_tu",
    "+test=mixed_rows",
]

macros = ["fakeregfile_128x64", "fakeram_256x64", "fakeram_256x128"]

top = {
    "top": "tobol_rdoq",
    "files": rtl_common + rtl_engine + rtl_top,
    "inc": [],
    "clocks": [
        {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
        {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0},
    ],
    "reset": {"port": "rst_n", "active": "low", "sync": False},
    "more_resets": [{"port": "presetn", "active": "low", "sync": False}],
    "bench": {
        "top": "tobol_rdoq_tb",
        "files": model + bench_files,
        "inc": [],
        "data": [],
        "seconds": 40,
        "plusargs": runs,
    },
    "spec": "doc/plan.rst",
    "model": "model/rdoq_model_pkg.sv",
    "macros": macros + ["rdoq_engine"],
    "platform": "asap7",
    "flow": {
        "config": "flow/tobol_rdoq/config.mk",
        "sdc": ["flow/constraints/tobol_rdoq_flow.sdc"],
    },
    "goal": {"figure": "bench_coefs_per_cycle", "claimed": None},
    "lineage": {"kind": "own", "documents": []},
}

engine = {
    "top": "rdoq_engine",
    "files": rtl_common + rtl_engine,
    "inc": [],
    "clocks": [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111}],
    "reset": {"port": "rst_n", "active": "low", "sync": True},
    "bench": {
        "top": "tobol_rdoq_tb",
        "files": rtl_top + model + bench_files,
        "inc": [],
        "data": [],
        "seconds": 40,
        "plusargs": runs,
        "instance": "dut.u_engine0",
    },
    "spec": "doc/plan.rst",
    "model": "model/rdoq_model_pkg.sv",
    "macros": ["fakeram_256x64", "fakeram_256x128"],
    "platform": "asap7",
    "flow": {
        "config": "flow/rdoq_engine/config.mk",
        "sdc": ["flow/constraints/rdoq_engine_flow.sdc"],
    },
    "goal": {"figure": "bench_coefs_per_cycle", "claimed": None},
    "lineage": {"kind": "own", "documents": []},
}

# Write both descriptions
for name, description in (("tobol_rdoq", top), ("rdoq_engine", engine)):
    path = root / "designs" / f"{name}.json"
    path.write_text(json.dumps(description, indent=2) + "\n")
    print(f"wrote {path.relative_to(root)}: {len(description['files'])} RTL files")
