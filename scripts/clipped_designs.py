#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# clipped_designs.py : design descriptions of the STATUS.CLIPPED change
# ---------------------------------------------------------------------------
"""Write each revision's clipped descriptions from its patched copy.

make src_clipped runs this after it has applied eco/clipped/*.patch to a
copy of each revision's sources (clipped_designs.py base|final COPY), and
the files that it writes are committed with it. Paths are moved into the
copy as for the final revision. The bench runs are the revision's own,
with the change's tests added to its overrun and register reset runs.
"""

import json
import sys
from pathlib import Path

from final_designs import FINAL_PLUSARGS, LEVELS, rewrite

SOURCES = {"base": "build/clipped/base/src", "final": "build/clipped/final/src"}
SUFFIXES = {"base": "_clipped", "final": "_final_clipped"}

# Tests of STATUS.CLIPPED, comma-separated. The bench has its twelve runs
# already, so they join the run that starts with the overrun test.
CLIPPED_TESTS = "clipped"
CLIPPED_RUN = "+test=overrun"

# Tests of a chain access left outstanding by a register reset, which join
# the run that starts with the register reset test
BRIDGE_TESTS = "reg_reset_old_response,reg_reset_old_request,reg_reset_old_read"
BRIDGE_RUN = "+test=reg_reset"


def with_tests(plusargs, first_test, tests):
    runs = []
    for run in plusargs:
        if run == first_test or run.startswith(first_test + ","):
            run = f"{run},{tests}"
        runs.append(run)
    if runs == list(plusargs):
        sys.exit(f"clipped_designs.py: no bench run starts with {first_test}")
    return runs


def describe(revision, source):
    for level in LEVELS:
        design = json.loads((source / "designs" / f"{level}.json").read_text())
        plusargs = design.get("bench", {}).get("plusargs", [])
        design = rewrite(design, source)
        bench = design.get("bench")
        if bench:
            runs = FINAL_PLUSARGS if revision == "final" else plusargs
            runs = with_tests(runs, CLIPPED_RUN, CLIPPED_TESTS)
            bench["plusargs"] = with_tests(runs, BRIDGE_RUN, BRIDGE_TESTS)
        text = json.dumps(design, indent=2) + "\n"
        (Path("designs") / f"{level}{SUFFIXES[revision]}.json").write_text(text)


def main():
    revisions = sys.argv[1:2] or list(SOURCES)
    for revision in revisions:
        if revision not in SOURCES:
            sys.exit(f"clipped_designs.py: revision is base or final, not {revision}")
        source = Path(sys.argv[2] if len(sys.argv) > 2 else SOURCES[revision])
        describe(revision, source)


if __name__ == "__main__":
    main()
