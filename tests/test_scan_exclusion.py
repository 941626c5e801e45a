# Tests of the scan shift check's list of flops left out of the chains

import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import scan_shift  # noqa: E402

DIVIDER = "\\u_cfg_clock_div.clk_divided$_SDFF_PN0_ "


def test_divider_is_left_out():
    left_out, missing, unmatched = scan_shift.leave_out([DIVIDER], ["u_cfg_clock_div.clk_divided*"])
    assert left_out == {"u_cfg_clock_div.clk_divided*": [DIVIDER]}
    assert missing == []
    assert unmatched == []


def test_flop_outside_the_pattern_stays_missing():
    # A bad input: a flop outside every chain that no pattern names must still fail the coverage check
    left_out, missing, unmatched = scan_shift.leave_out([DIVIDER, "u_exq.stored[0]"], ["u_cfg_clock_div.*"])
    assert missing == ["u_exq.stored[0]"]
    assert unmatched == []


def test_pattern_that_matches_nothing_is_reported():
    # A bad input: a pattern that leaves nothing out is reported, so a stale exclusion fails the check
    left_out, missing, unmatched = scan_shift.leave_out([DIVIDER], ["u_cfg_clock_div.clk_divided*", "u_gone*"])
    assert missing == []
    assert unmatched == ["u_gone*"]
