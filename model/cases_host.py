from .cases import _short

# scenarios of the host model, run one after another from the given time after the trigger of a line; each prints
# its own PASS or FAIL line
CHANNEL_SCENARIOS = ["datagram_loss", "no_stored_response", "repeat_executes", "reordering", "small_sequence_space",
                     "open_in_force_reopens", "no_refusal", "host_restart"]


def _with_events(name, events, note):
    case = _short()
    case.name = name
    case.host_events = events
    case.note = note
    return case


def _dr18_host_restart():
    # the dwell of line 2 is committed 20 us after the trigger of line 0, before the scenarios begin
    return _with_events("dr18_host_restart", [(0, 40_000_000, name) for name in CHANNEL_SCENARIOS],
                        "case short with the host channel's datagram faults and a host restart on a new port, "
                        "from 40 us after the trigger of line 0")


def _dr18_board_restart():
    # the oscillator stops after the choice of line 2's dwell, so the reset of the host port meets no commit
    return _with_events("dr18_board_restart", [(1, 150_000_000, "board_restart")],
                        "case short with the oscillator stopped for 2 us 150 us after the trigger of line 1, which "
                        "resets the host port through the host PLL")


def host_cases():
    return [_dr18_host_restart(), _dr18_board_restart()]
