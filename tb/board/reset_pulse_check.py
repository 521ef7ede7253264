# ============================================================================
# reset_pulse_check.py  Multiplier reset pulse at every entry into PLL_RESET
# ============================================================================

from clockloss_check import START, PLL_RESET, STATE_NAMES, controller_states

OSC_PS = 40_000
RESET_CYCLES = 26
PULSE_PS = RESET_CYCLES * OSC_PS

# The state and the pin move on the same oscillator edge
EDGE_PS = 1_000



# ============================================================================
# Pulses
# ============================================================================
def entries(events):
    """Every entry into PLL_RESET: (time, state before, time it left)."""
    states = controller_states(events)
    found = []
    for index, (t, value) in enumerate(states):
        if value != PLL_RESET:
            continue
        before = states[index - 1][1] if index else None
        left = states[index + 1][0] if index + 1 < len(states) else None
        found.append((t, before, left))
    return found


def pulse(events, entry):
    """Low pulse of ext_clk_reset_n around an entry: (fall, rise), fall 0
    when the pin is low from time zero, None when it never rises again."""
    levels = [(t, value) for t, kind, value in events if kind == "ext_clk_reset_n"]
    rise = next((t for t, value in levels if value == "1" and t > entry - EDGE_PS), None)
    if rise is None:
        return None
    highs = [t for t, value in levels if value == "1" and t < rise]
    lows = [t for t, value in levels if value != "1" and t < rise and (not highs or t > highs[-1])]
    return (lows[0] if lows else 0, rise)


# ============================================================================
# Checks
# ============================================================================
def check_pulses(run, checks):
    found = entries(run.events)
    widths, exact = [], []
    for t, before, left in found:
        origin = "configuration" if before in (None, START) else f"from {STATE_NAMES.get(before, before)}"
        edges = pulse(run.events, t)
        if edges is None or left is None:
            widths.append((False, f"{origin} at {t / 1e6:.3f} us: pin or state never left the reset"))
            exact.append((False, f"{origin}: no end"))
            continue
        fall, rise = edges
        width = rise - fall

        # At configuration the pin is low from time zero, before the
        # controller runs, so only the least width applies there
        if origin == "configuration":
            long_enough = width >= PULSE_PS - EDGE_PS
            in_state = fall <= t + EDGE_PS and abs(rise - left) <= EDGE_PS
        else:
            long_enough = abs(width - PULSE_PS) <= EDGE_PS
            in_state = abs(fall - t) <= EDGE_PS and abs(rise - left) <= EDGE_PS
        in_state = in_state and abs(left - t - PULSE_PS) <= EDGE_PS
        widths.append((long_enough, f"{origin} at {t / 1e6:.3f} us: low {fall / 1e6:.4f} to {rise / 1e6:.4f} us, "
                                    f"{width / OSC_PS:.2f} cycles"))
        exact.append((in_state, f"{origin}: PLL_RESET {t / 1e6:.4f} to {left / 1e6:.4f} us, "
                                f"{(left - t) / OSC_PS:.2f} cycles, pin low {fall / 1e6:.4f} to {rise / 1e6:.4f} us"))
    checks.check(found and all(ok for ok, _ in widths),
                 "ext_clk_reset_n low for 26 oscillator cycles (1.04 us) at every entry into PLL_RESET",
                 "; ".join(text for _, text in widths) or "no entry into PLL_RESET")
    checks.check(found and all(ok for ok, _ in exact),
                 "ext_clk_reset_n low exactly while the controller is in PLL_RESET, which lasts 26 cycles",
                 "; ".join(text for _, text in exact) or "no entry into PLL_RESET")
    return checks


# ============================================================================
# Corrupted logs for the negative runs
# ============================================================================
def short_last_pulse(lines):
    """The last rise of ext_clk_reset_n one oscillator cycle earlier."""
    rises = [i for i, line in enumerate(lines) if line.startswith("E ") and line.split()[2:4] == ["ext_clk_reset_n", "1"]]
    if rises:
        t = int(lines[rises[-1]].split()[1])
        lines[rises[-1]] = f"E {t - OSC_PS} ext_clk_reset_n 1"


def negatives():
    return [("last rise of ext_clk_reset_n one oscillator cycle earlier", short_last_pulse,
             "ext_clk_reset_n low for 26 oscillator cycles")]
