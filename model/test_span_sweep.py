# ============================================================================
# test_span_sweep.py : checks of the span sweep and its verdict
# ============================================================================

import os
import subprocess
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import kohat_model as km  # noqa: E402
import span_sweep as sweep  # noqa: E402

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "span_sweep.py")


@pytest.fixture(scope="module")
def results():
    return sweep.run(sweep.QUICK_SETS, sweep.QUICK_HYPOTHESES, 4)


def test_refined_rule_passes(results):
    summary = sweep.summarise(results)
    assert sweep.report(summary, "refined", "quick") == 0
    assert sum(summary["counts"][("refined", name)]["lost"] for name in sweep.READINGS) == 0
    assert summary["counts"][("refined", "saturated")]["double"] > 0
    assert summary["others"] == 0 and summary["neighbour"] == 0


def test_grid_rule_loses_arrivals(results):
    summary = sweep.summarise(results)
    assert summary["counts"][("grid", "clean")]["lost"] > 0
    assert sweep.report(summary, "grid", "quick") == 1


def test_preferred_flags_miss_saturated_doubles(results, monkeypatch):
    monkeypatch.setattr(km, "UPPER_FLAG", "U64")
    monkeypatch.setattr(km, "LOWER_FLAG", "L64")
    summary = sweep.summarise(results)
    assert summary["coverage"]["U64"]["saturated"] > 0
    assert summary["coverage"]["L1"]["saturated"] > 0
    assert sweep.report(summary, "refined", "quick") == 1


def test_command_fails_on_grid_rule():
    done = subprocess.run([sys.executable, SCRIPT, "--quick", "--rule", "grid"],
                          capture_output=True, text=True, timeout=600)
    assert done.returncode == 1
    assert "span_sweep: FAIL grid rule" in done.stdout


def test_matching():
    arrival = sweep.bench.Arrival(sweep.BLOCK, 6, 208.6, 250.0, 0.0, scales=sweep.SETS["middle"])
    assert sweep.matches((6, 209, 900, False, -100), arrival, sweep.BLOCK)
    assert sweep.matches((5, 212, 900, False, 0), arrival, sweep.BLOCK)
    assert not sweep.matches((4, 209, 900, False, 0), arrival, sweep.BLOCK)
    assert not sweep.matches((6, 207, 900, False, 0), arrival, sweep.BLOCK)
    assert sweep.matches((6, 207, 65535, True, 0), arrival, sweep.BLOCK)
    assert sweep.matches((6, 1, 900, False, -100), arrival, sweep.BLOCK + 1)
