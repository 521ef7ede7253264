# ============================================================================
# timing_record_check.py  Commissioning eye of the fast-command link
# ============================================================================

from clockloss_check import RUN, FALLBACK, SWITCH, controller_states, state_at

TIMING_RECORD = 0x0001_0160
LABEL = "timing_record"

# Word 1 of the timing record: eye width, first tap of the eye, stored tap
FIELDS = 0x00FF_7F7F
MIN_EYE_TAPS = 52



# ============================================================================
# Host operations
# ============================================================================
def requests():
    """Words 0 and 1 of the timing record, at every place the script names
    the unit."""
    return [("read", LABEL, TIMING_RECORD, 2)]


# ============================================================================
# Log
# ============================================================================
def reads(lines, events):
    """Every answer to the unit's read: (decided, answered, status, words),
    decided at the engine's last decision on the answer's sequence, status
    None when unanswered, and the numbers of the lines that did not parse."""
    decisions = [(t, int(value)) for t, kind, value in events if kind == "decide" and value.isdigit()]
    found, unparsed = [], []
    for number, line in enumerate(lines, start=1):
        fields = line.split()
        if len(fields) < 4 or fields[0] != "H" or fields[2] != LABEL:
            continue
        try:
            answered = int(fields[1])
            if fields[3] == "none":
                found.append((None, answered, None, []))
                continue
            sequence = int(fields[4], 16)
            words = [int(word, 16) for word in fields[8:]]
            if len(words) != int(fields[7], 16):
                raise ValueError
            decided = max((t for t, value in decisions if value == sequence and t < answered), default=None)
            found.append((decided, answered, int(fields[6], 16), words))
        except (ValueError, IndexError):
            unparsed.append(number)
    return found, unparsed


def decode(word):
    return {"width": word >> 16 & 0xFF, "first": word >> 8 & 0x7F, "stored": word & 0x7F}


def describe(word):
    fields = decode(word)
    return f"{word & FIELDS:08x} (eye {fields['width']} taps from tap {fields['first']}, stored tap {fields['stored']})"


class Alignments:
    """Commissioning and every later alignment of the fast-command receiver
    that the run goes through, each with the span in which a read shows
    the record after it."""

    def __init__(self, events):
        self.states = controller_states(events)
        self.aligned = [t for t, kind, value in events if kind == "fc_aligned" and value == "1"]
        self.commissioned = self.aligned[0] if self.aligned else None
        start = self.commissioned if self.commissioned is not None else float("inf")
        later = []

        # FALLBACK, from the commissioning on
        for index, (t, value) in enumerate(self.states):
            if value == FALLBACK:
                leave = self.states[index + 1][0] if index + 1 < len(self.states) else float("inf")
                if leave > start:
                    later.append((max(t, start), "FALLBACK", leave))

        # RUN after SWITCH, the relock's core reset realigning at the stored tap
        for t, value in self.states:
            if value == RUN and t > start and self.follows_switch(t):
                later.append((t, "RUN after the switch back", None))

        # A core reset that starts in RUN or FALLBACK comes from the host;
        # the relock's own starts in PLL_RESET. Its span opens when the
        # receiver has aligned again.
        core = [(t, value) for t, kind, value in events if kind == "rst_core"]
        for t, value in core:
            if value == "1" and t > start and state_at(self.states, t) in (RUN, FALLBACK):
                end = next((u for u, level in core if u > t and level == "0"), None)
                again = next((u for u in self.aligned if end is not None and u > end), None)
                later.append((again if again is not None else float("inf"), "after a host core reset", None))
        later.sort()

        # Each span ends at the next later alignment
        self.spans = []
        for index, (t, name, leave) in enumerate(later):
            following = later[index + 1][0] if index + 1 < len(later) else float("inf")
            self.spans.append((t, min(following, leave if leave is not None else float("inf")), name))

    def follows_switch(self, time):
        """SWITCH came after the last RUN before time."""
        for value in reversed([v for u, v in self.states if u < time]):
            if value in (RUN, SWITCH):
                return value == SWITCH
        return False

    def span_of(self, time):
        inside = [(t, end, name) for t, end, name in self.spans if t < time < end]
        return inside[-1] if inside else None

    def name_of(self, time):
        if time is None:
            return "not decided"
        span = self.span_of(time)
        if span is not None:
            return span[2]
        if self.commissioned is not None and time > self.commissioned:
            return "after commissioning"
        return "before commissioning"


# ============================================================================
# Checks
# ============================================================================
def check(case, run, expected_dir, lines, checks):
    found, unparsed = reads(lines, run.events)
    alignments = Alignments(run.events)
    answered = [(decided, words) for decided, _, status, words in found
                if status == 0 and len(words) == 2 and decided is not None]

    # One read after the commissioning, and one in the span of every later
    # alignment
    uncovered = [(t, name) for t, end, name in alignments.spans
                 if not any(t < decided < end for decided, _ in answered)]
    first_ok = bool(answered) and alignments.commissioned is not None \
        and answered[0][0] > alignments.commissioned and answered[0][1][0] >> 30 & 1
    checks.check(not unparsed and len(answered) == len(found) >= 2 and first_ok and not uncovered,
                 "timing record read after commissioning and after every later alignment of the run",
                 "; ".join(f"{t / 1e6:.3f} us {alignments.name_of(t)}" for t, _ in answered)
                 + "".join(f"; no read {name} from {t / 1e6:.3f} us" for t, name in uncovered)
                 + (f"; {len(found) - len(answered)} not answered OK" if len(answered) != len(found) else "")
                 + ("" if first_ok else "; first read not after commissioning")
                 + (f"; unparsed lines {unparsed[:5]}" if unparsed else ""))
    if not answered:
        for name in ("word 1 equal in every read", "eye of the commissioning sweep at least 52 taps",
                     "stored tap inside the eye and in use when aligned"):
            checks.check(False, f"timing record: {name}", "no read")
        return checks

    # Word 1 keeps the commissioning sweep until the next commissioning
    reference = answered[0][1][1] & FIELDS
    other = [(t, words[1]) for t, words in answered if words[1] & FIELDS != reference]
    checks.check(not other, "timing record: word 1 equal in every read (commissioning eye and stored tap)",
                 f"first read {describe(reference)}"
                 + "".join(f"; {t / 1e6:.3f} us {alignments.name_of(t)}: {describe(word)}" for t, word in other))

    narrow = [(t, decode(words[1])["width"]) for t, words in answered if decode(words[1])["width"] < MIN_EYE_TAPS]
    checks.check(not narrow, "timing record: eye of the commissioning sweep at least 52 taps in every read",
                 f"{len(answered)} reads" + "".join(f"; {t / 1e6:.3f} us {width} taps" for t, width in narrow))

    # The stored tap lies in the eye, and an aligned receiver uses it
    wrong = []
    for t, (word0, word1) in answered:
        fields = decode(word1)
        if not fields["first"] <= fields["stored"] < fields["first"] + fields["width"]:
            wrong.append(f"{t / 1e6:.3f} us stored tap {fields['stored']} outside the eye")
        elif word0 >> 31 & 1 and (word0 >> 8 & 0x7F) != fields["stored"]:
            wrong.append(f"{t / 1e6:.3f} us tap in use {word0 >> 8 & 0x7F}, stored {fields['stored']}")
    aligned = sum(words[0] >> 31 & 1 for _, words in answered)
    checks.check(not wrong, "timing record: stored tap inside the eye and in use when aligned",
                 f"{aligned} of {len(answered)} reads aligned" + "".join(f"; {text}" for text in wrong))
    return checks


# ============================================================================
# Corrupted host logs for the negative runs
# ============================================================================
def edit_reads(lines, change, last_only=False):
    """Apply change(word0, word1) -> (word0, word1) to the unit's answers."""
    indices = [i for i, line in enumerate(lines) if line.startswith("H ") and line.split()[2] == LABEL
               and line.split()[3] != "none"]
    for i in indices[-1:] if last_only else indices:
        fields = lines[i].split()
        word0, word1 = change(int(fields[8], 16), int(fields[9], 16))
        fields[8], fields[9] = f"{word0:08x}", f"{word1:08x}"
        lines[i] = " ".join(fields)


def other_width(lines):
    """The last read shows an eye 16 taps wider or narrower."""
    edit_reads(lines, lambda w0, w1: (w0, w1 ^ 16 << 16), last_only=True)


def narrow_eye(lines):
    """Every read shows an eye of 48 taps."""
    edit_reads(lines, lambda w0, w1: (w0, w1 & ~0x00FF_0000 | 48 << 16))


def tap_outside(lines):
    """Every read shows the stored tap one past the eye, and the receiver
    using it."""
    def change(word0, word1):
        fields = decode(word1)
        tap = fields["first"] + fields["width"] if fields["first"] + fields["width"] < 128 else fields["first"] - 1
        return word0 & ~0x7F00 | tap << 8, word1 & ~0x7F | tap
    edit_reads(lines, change)


def last_read_lost(lines):
    """The last read of the unit gets no answer."""
    indices = [i for i, line in enumerate(lines) if line.startswith("H ") and line.split()[2] == LABEL]
    if indices:
        fields = lines[indices[-1]].split()
        lines[indices[-1]] = " ".join(fields[:3] + ["none"])


def negatives(case):
    return [
        ("last timing record read with its eye width changed by 16 taps", "timing_other_width",
         {"host_edit": other_width}, "word 1 equal in every read"),
        ("every timing record read with an eye of 48 taps", "timing_narrow",
         {"host_edit": narrow_eye}, "at least 52 taps"),
        ("every timing record read with the stored tap one past the eye", "timing_tap_outside",
         {"host_edit": tap_outside}, "stored tap inside the eye"),
        ("last timing record read unanswered", "timing_lost",
         {"host_edit": last_read_lost}, "after every later alignment"),
    ]
