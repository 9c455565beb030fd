"""The block model's G lookup: bisection over the change times against a scan of the list."""

import pytest

from model import gain
from model import sfs_model
from model.gen_vectors import Run


# out_gain finds the last change at or before a time by bisection while the change times are in
# order. The check compares it with a scan of the whole list, the lookup as first written.

def scan_out_gain(changes, time):
    value = gain.RESET_GAIN
    for change_time, changed in changes:
        if change_time <= time:
            value = changed
    return value


def check_out_gain_matches_scan(block, times):
    for time in times:
        expected = scan_out_gain(block.gain_changes, time)
        found = block.out_gain(time)
        assert found == expected, f"out_gain({time}) gives {found:#05x}, the scan {expected:#05x}"
    return len(times)


def test_out_gain_bisection_matches_scan():
    writes = [(sfs_model.ADDR_TONE_COUNT, 16), (sfs_model.ADDR_GAIN_STEP, 0x040)]
    run = Run("lookup", 208, writes, coupling_level=0.5)
    run.symbols(12, 16)
    block = run.block
    assert block.changes_sorted
    assert len({changed for _, changed in block.gain_changes}) > 1, "G did not change in the run"
    edges = [change_time + offset for change_time, _ in block.gain_changes for offset in (-1, 0, 1)]
    count = check_out_gain_matches_scan(block, [0] + edges + [block.next_time() + 1000])
    print(f"out_gain: {count} times, {len(block.gain_changes)} changes, bisection equal to the scan")

    # Seen to fail: a change list whose times go back is searched by the scan, and a bisection
    # over it would give another G.
    block.gain_changes.append((block.gain_changes[0][0], 0x001))
    block.change_times.append(block.gain_changes[0][0])
    with pytest.raises(AssertionError):
        check_out_gain_matches_scan(block, edges)
    block.changes_sorted = False
    check_out_gain_matches_scan(block, edges)
