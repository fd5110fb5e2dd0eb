#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# final_designs.py : design descriptions of the final revision
# ---------------------------------------------------------------------------
"""Write designs/NAME_final.json from the patched copy's designs/NAME.json.

make final_src runs this after it has applied eco/*.patch to the copy, and
the files that it writes are committed with it. Every path that the copy
holds is taken from the copy, so that the final's sign-off reads the patched
RTL, bench and models. Flow settings and constraints are the frozen
design's and keep their paths.
"""

import json
import sys
from pathlib import Path

LEVELS = ("spur_chain", "spur_canceller")

# Runs of the final revision's bench. Sign-off allows twelve runs, so each
# run takes a base test and the tracking tests that share its set-up, and
# every test after the first starts from a reset of both domains. The list
# replaces the base's.
FINAL_PLUSARGS = [
    "+test=workload",
    "+test=model_vectors,track_basic",
    "+test=gain,track_gain",
    "+test=plan_swap,track_swap",
    "+test=lane_gating,track_lane_gating",
    "+test=host_writes,track_host_writes,track_host_reads",
    "+test=axi,track_registers",
    "+test=overrun,track_overrun,track_saturate",
    "+test=core_reset,track_reset",
    "+test=reg_reset,track_shift",
    "+test=both_resets,track_disabled",
    "+test=test_clock",
]


def moved(value, source):
    """The path in the copy, where the copy holds it."""
    if isinstance(value, str) and (source / value).exists():
        return f"{source}/{value}"
    return value


def rewrite(design, source):
    design["files"] = [moved(name, source) for name in design["files"]]
    design["inc"] = [moved(name, source) for name in design.get("inc", [])]
    if isinstance(design.get("spec"), list):
        design["spec"] = [moved(name, source) for name in design["spec"]]
    else:
        design["spec"] = moved(design.get("spec"), source)
    design["model"] = moved(design.get("model"), source)

    bench = design.get("bench")
    if bench:
        for key in ("files", "inc", "data"):
            bench[key] = [moved(name, source) for name in bench.get(key, [])]
        bench["plusargs"] = FINAL_PLUSARGS

    for macro in design.get("macros", []):
        if isinstance(macro, dict) and "model" in macro:
            macro["model"] = moved(macro["model"], source)
    return design


def main():
    source = Path(sys.argv[1] if len(sys.argv) > 1 else "build/final/src")
    for level in LEVELS:
        design = json.loads((source / "designs" / f"{level}.json").read_text())
        text = json.dumps(rewrite(design, source), indent=2) + "\n"
        (Path("designs") / f"{level}_final.json").write_text(text)


if __name__ == "__main__":
    main()
