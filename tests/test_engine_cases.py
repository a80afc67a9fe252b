# ----------------------------------------------------------------------------
# test_engine_cases.py : cases of conger_mpe3 against a fresh generation
# ----------------------------------------------------------------------------

import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
GENERATOR = os.path.join(ROOT, "scripts", "engine_cases.py")
MODEL = os.path.join(ROOT, "build", "eco1", "tree", "model")
CASES = os.path.join(ROOT, "tests", "cases", "conger_mpe3")


# The patched tree of ECO 1 holds a copy of this file but no scripts, and
# its cases are checked from the project root.
@pytest.mark.skipif(not os.path.isfile(GENERATOR), reason="copy of the sources without the case generator")
def test_three_engine_cases_are_current():
    assert os.path.isdir(MODEL), "no patched model in build/eco1/tree, run make eco1_tree"
    checked = subprocess.run([sys.executable, GENERATOR, "--engines", "3", "--model-root", MODEL, "--check", CASES],
                             cwd=ROOT, capture_output=True, text=True)
    assert checked.returncode == 0, checked.stdout + checked.stderr
