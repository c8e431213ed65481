# ===========================================================================
# check.py: pulse count and runt check of the OCC edge record
# ===========================================================================
# Usage: python3 tests/occ_sim/check.py EDGES
# Exits 1 on any failure, also on a record that is cut short or unexpected.

import bisect
import sys
from collections import Counter

SCAN_HIGH = 5_000_000
SCAN_LOW = 5_000_000
TOLERANCE = 2_000
SWITCHES = (("core", "clk_core", 1_111_000), ("mem", "clk_mem", 1_000_000),
            ("fab", "clk_fab", 2_500_000))
SCENARIOS = ("entry", "capture", "repeat", "exit")
NS = 1e6

failures = []


def fail(message):
    failures.append(message)


# ---------------------------------------------------------------------------
# Edge record
# ---------------------------------------------------------------------------

path = sys.argv[1]
signals = {}
trials = []
shifts = []
unknown = []
seed = None
expected_trials = None
ended = None
try:
    record = open(path)
except OSError as error:
    sys.exit(f"occ sim: cannot read {path}: {error}")
for number, line in enumerate(record, 1):
    words = line.split()
    try:
        time = int(words[0])
        if words[1] == "seed":
            seed, expected_trials = int(words[2]), int(words[4])
        elif words[1] == "trial":
            trials.append(time)
            shifts.append([int(word) for word in words[3:6]])
        elif words[1] == "end":
            ended = time
        elif words[2] in ("0", "1"):
            signals.setdefault(words[1], []).append((time, int(words[2])))
        elif words[2] in ("x", "z") and not trials:
            unknown.append(time)
        else:
            sys.exit(f"occ sim: {path}:{number}: value {words[2]} of {words[1]}")
    except (IndexError, ValueError):
        sys.exit(f"occ sim: {path}:{number}: cannot parse '{line.strip()}'")

if seed is None or ended is None:
    sys.exit(f"occ sim: {path} has no seed line or no end line, the run did not finish")
if len(trials) != expected_trials or expected_trials < 200:
    sys.exit(f"occ sim: {len(trials)} trials in {path}, {expected_trials} announced, "
             "at least 200 needed")
if unknown and unknown[-1] >= trials[0]:
    sys.exit(f"occ sim: unknown value at {unknown[-1] / NS:.3f} ns, after the first trial")
for name in ("clk_core", "clk_mem", "clk_fab", "clk_scan", "test_mode", "scan_en",
             "core_root", "core_leaf", "mem_root", "mem_leaf", "fab_root", "fab_leaf"):
    if name not in signals:
        sys.exit(f"occ sim: no edges of {name} in {path}")


def edge_times(name, value):
    return sorted(time for time, level in signals[name] if level == value)


def between(times, start, end):
    return times[bisect.bisect_left(times, start):bisect.bisect_left(times, end)]


def matches(times, time):
    """The edge of times within the tolerance of time, or None"""
    index = bisect.bisect_left(times, time - TOLERANCE)
    if index < len(times) and times[index] <= time + TOLERANCE:
        return times[index]
    return None


def path_delay(edges, clock_edges, limit):
    """Most common lag of edges behind the last clock edge, below limit"""
    lags = Counter()
    for time in edges:
        index = bisect.bisect_right(clock_edges, time) - 1
        if index >= 0 and time - clock_edges[index] < limit:
            lags[(time - clock_edges[index]) // 1000] += 1
    if not lags:
        return 0
    return lags.most_common(1)[0][0] * 1000


scan_rises = edge_times("clk_scan", 1)
scan_falls = set(edge_times("clk_scan", 0))
test_rises = edge_times("test_mode", 1)
test_falls = edge_times("test_mode", 0)
enable_rises = edge_times("scan_en", 1)
enable_falls = edge_times("scan_en", 0)

# ---------------------------------------------------------------------------
# Trial windows
# ---------------------------------------------------------------------------

# entry    from the trial start to the first scan_en fall
# capture  from the first scan_en fall to the second
# repeat   from each later scan_en fall to the next, the last to its rise
# exit     from the last scan_en rise to the next trial
windows = []
bounds = trials + [ended]
for trial, (start, end) in enumerate(zip(bounds, bounds[1:])):
    entered = between(test_rises, start, end)
    left = between(test_falls, start, end)
    falls = between(enable_falls, start, end)
    rises = between(enable_rises, start, end)
    # test_mode and scan_en leave together, so the exit fall is not a capture
    falls = [time for time in falls if time not in left]
    rises = [time for time in rises if time not in entered]
    if len(entered) != 1 or len(left) != 1 or len(falls) < 2 or len(rises) != len(falls):
        sys.exit(f"occ sim: trial {trial} at {start / NS:.3f} ns does not follow the tester "
                 "sequence in the record")
    windows.append(("entry", trial, start, falls[0], {"test": entered[0]}))
    for index, fall in enumerate(falls):
        last = index == len(falls) - 1
        windows.append(("capture" if index == 0 else "repeat", trial, fall,
                        rises[index] if last else falls[index + 1], {"rise": rises[index]}))
    windows.append(("exit", trial, rises[-1], end, {"test": left[0]}))

# ---------------------------------------------------------------------------
# Pulses at a switch output
# ---------------------------------------------------------------------------


def pulses_of(name, clock, period):
    # Each clock reaches the output through its own path, whose delays are
    # learnt from the record (zero without timing)
    observed_rises = edge_times(name, 1)
    observed_falls = edge_times(name, 0)
    limit = min(period // 2, 500_000)
    clocks = {}
    for kind, rises, falls, high, low in (
            ("source", edge_times(clock, 1), edge_times(clock, 0), period // 2, period // 2),
            ("scan", scan_rises, sorted(scan_falls), SCAN_HIGH, SCAN_LOW)):
        clocks[kind] = {"rises": rises, "falls": falls, "high": high, "low": low,
                        "rise": path_delay(observed_rises, rises, limit),
                        "fall": path_delay(observed_falls, falls, limit)}
    source = clocks["source"]

    pulses = []
    value = None
    rise = None
    last_fall = None
    last_kind = None
    for time, level in signals[name]:
        if level == value:
            # A change undone in the same time step
            pulses.append({"rise": time, "fall": time, "kind": "glitch", "low": None,
                           "clock_rise": time, "clock_fall": time,
                           "faults": [f"zero-width {'low' if level else 'high'} phase"]})
            continue
        value = level
        if level == 1:
            rise = time
            continue
        if rise is None:
            continue
        faults = []
        kind = "stray"
        clock_rise = rise
        clock_fall = time
        candidates = []
        for option in ("source", "scan"):
            edge = matches(clocks[option]["rises"], rise - clocks[option]["rise"])
            if edge is not None:
                candidates.append((option, edge))
        for option, edge in candidates:
            wanted = edge + clocks[option]["high"]
            if kind == "stray" or matches([wanted], time - clocks[option]["fall"]) is not None:
                kind, clock_rise, clock_fall = option, edge, wanted
        if kind == "stray":
            faults.append("rises with no clock edge")
        else:
            ended = time - clocks[kind]["fall"]
            if ended < clock_fall - TOLERANCE:
                faults.append(f"runt high phase {(time - rise) / NS:.4f} ns")
            elif ended > clock_fall + TOLERANCE:
                faults.append(f"high phase {(time - rise) / NS:.4f} ns does not end with its clock")

        # A low phase within one mode is that of the clock, one between modes
        # at least half a source period, both as the paths skew them
        low = None if last_fall is None else rise - last_fall
        same_mode = kind == last_kind and kind in ("source", "scan")
        if low is not None:
            if same_mode:
                wanted = clocks[kind]["low"] + clocks[kind]["rise"] - clocks[kind]["fall"]
            else:
                rise_delay = clocks[kind]["rise"] if kind in clocks else 0
                fall_delay = clocks[last_kind]["fall"] if last_kind in clocks else 0
                wanted = source["low"] + rise_delay - fall_delay
            if low < wanted - TOLERANCE:
                faults.append(f"runt low phase {low / NS:.4f} ns before it")
        pulses.append({"rise": rise, "fall": time, "kind": kind, "faults": faults,
                       "clock_rise": clock_rise, "clock_fall": clock_fall,
                       "low": low if same_mode else None, "high": time - rise})
        last_fall = time
        last_kind = kind
        rise = None
    pulses.sort(key=lambda pulse: pulse["clock_rise"])
    delays = {kind: (clocks[kind]["rise"], clocks[kind]["fall"]) for kind in clocks}
    return pulses, delays


scan_rises_set = set(scan_rises)

# ---------------------------------------------------------------------------
# Verdict of each window
# ---------------------------------------------------------------------------

lines = []
failed = 0
for switch, clock, period in SWITCHES:
    occ = switch != "fab"
    pulses, paths = pulses_of(f"{switch}_root", clock, period)
    starts = [pulse["clock_rise"] for pulse in pulses]
    source_rises = edge_times(clock, 1)
    figures = {scenario: {"windows": 0, "failed": 0, "high": None, "low": None, "counts": [],
                          "delays": [], "ends": [], "checked": 0, "scan": 0}
               for scenario in SCENARIOS}

    for scenario, trial, start, end, marks in windows:
        inside = pulses[bisect.bisect_left(starts, start):bisect.bisect_left(starts, end)]
        source = [pulse for pulse in inside if pulse["kind"] == "source"]
        scan = [pulse for pulse in inside if pulse["kind"] == "scan"]
        faults = []
        for pulse in inside:
            for fault in pulse["faults"]:
                faults.append(f"pulse at {pulse['rise'] / NS:.4f} ns: {fault}")
        figure = figures[scenario]
        figure["windows"] += 1
        for pulse in inside:
            if pulse["kind"] in ("source", "scan"):
                if figure["high"] is None or pulse["high"] < figure["high"]:
                    figure["high"] = pulse["high"]
                if pulse["low"] is not None and (figure["low"] is None or pulse["low"] < figure["low"]):
                    figure["low"] = pulse["low"]

        def scan_pulses(first, last):
            seen = [pulse["clock_rise"] for pulse in scan if first <= pulse["clock_rise"] < last]
            wanted = between(scan_rises, first, last)
            if seen != wanted:
                faults.append(f"{len(seen)} clk_scan pulses from {first / NS:.3f} ns, "
                              f"{len(wanted)} given")
            figure["scan"] += len(seen)
            return len(seen)

        if scenario == "entry":
            test = marks["test"]
            wanted = between(source_rises, start, test)
            seen = {pulse["clock_rise"] for pulse in source}
            missing = [time for time in wanted if time not in seen]
            if missing:
                faults.append(f"{len(missing)} source cycles missing in func, first at "
                              f"{missing[0] / NS:.3f} ns")
            figure["checked"] += len(wanted)
            late = [pulse["clock_rise"] for pulse in source if pulse["clock_rise"] >= test]
            if late != between(source_rises, test, test + 3 * period)[:len(late)]:
                faults.append(f"{len(late)} source pulses after test_mode rose are not the "
                              "first cycles within three source periods")
            figure["counts"].append(len(late))
            scan_pulses(start, end)
        elif scenario in ("capture", "repeat"):
            rise = marks["rise"]
            trigger = between(scan_rises, start, end)
            tester = trigger[0] if trigger else rise
            if occ:
                figure["counts"].append(len(source))
                if len(source) != 2:
                    faults.append(f"{len(source)} source pulses after scan_en fell, 2 wanted")
                else:
                    apart = source[1]["clock_rise"] - source[0]["clock_rise"]
                    if apart != period:
                        faults.append(f"capture pulses {apart / NS:.3f} ns apart, one source "
                                      "period wanted")
                    if source[1]["clock_fall"] > tester:
                        faults.append("capture pulses end after the tester's clk_scan pulse")
                    figure["delays"].append(source[0]["clock_rise"] - start)
                    figure["ends"].append(source[1]["clock_fall"] - start)
                passed = [pulse for pulse in scan if pulse["clock_rise"] < rise]
                if passed:
                    faults.append(f"{len(passed)} clk_scan pulses passed in capture")
                scan_pulses(rise, end)
            else:
                if source:
                    faults.append(f"{len(source)} clk_fab pulses in capture")
                count = scan_pulses(start, rise)
                figure["counts"].append(count)
                if count != 1:
                    faults.append(f"{count} clk_scan pulses in capture, 1 wanted")
                scan_pulses(rise, end)
        else:
            test = marks["test"]
            if any(pulse["clock_rise"] < test for pulse in source):
                faults.append("source pulse in shift before leaving test mode")
            scan_pulses(start, end)
            after = [pulse["clock_rise"] for pulse in source if pulse["clock_rise"] >= test]
            if not after:
                faults.append("no source pulse after leaving test mode")
            else:
                delay = after[0] - test
                figure["delays"].append(delay)
                if delay > 5 * period:
                    faults.append(f"source returns {delay / NS:.3f} ns after test_mode fell, "
                                  "more than five source periods")
                # The last pulse of the record may not have ended
                wanted = between(source_rises, after[0], min(end, ended - period))
                after = [time for time in after if time < ended - period]
                if after != wanted:
                    faults.append(f"{len(wanted) - len(after)} source cycles missing after return")
                figure["checked"] += len(after)

        if faults:
            figure["failed"] += 1
            for fault in faults:
                fail(f"occ sim: {switch} {scenario} trial {trial} at {start / NS:.3f} ns: {fault}")

    # Summary lines
    for scenario in SCENARIOS:
        figure = figures[scenario]
        high = "-" if figure["high"] is None else f"{figure['high'] / NS:.4f}"
        low = "-" if figure["low"] is None else f"{figure['low'] / NS:.4f}"
        counts = figure["counts"]
        if scenario == "entry":
            detail = (f"func cycles {figure['checked']}, source pulses after test_mode "
                      f"{min(counts)} to {max(counts)}, clk_scan pulses {figure['scan']}")
        elif scenario in ("capture", "repeat") and occ and figure["delays"]:
            detail = (f"pulses {min(counts)} to {max(counts)}, first at "
                      f"{min(figure['delays']) / period:.2f} to {max(figure['delays']) / period:.2f} "
                      f"cycles, end by {max(figure['ends']) / period:.2f} cycles "
                      f"({max(figure['ends']) / NS:.3f} ns), clk_scan pulses {figure['scan']}")
        elif scenario in ("capture", "repeat"):
            detail = (f"pulses {min(counts)} to {max(counts)}, clk_scan pulses {figure['scan']}")
        else:
            delays = figure["delays"] or [0]
            detail = (f"return {min(delays) / period:.2f} to {max(delays) / period:.2f} cycles, "
                      f"cycles after return {figure['checked']}, clk_scan pulses {figure['scan']}")
        verdict = "FAIL" if figure["failed"] else "pass"
        lines.append(f"occ sim: {switch:4s} {scenario:7s} {figure['windows']:4d} windows  "
                     f"{figure['failed']:3d} failed  high >= {high} ns  low >= {low} ns  "
                     f"{detail}  {verdict}")
        failed += figure["failed"]

    # The flop clock pin behind the switch sees the same edges
    differ = 0
    tree = []
    count = 0
    for level in (1, 0):
        root = [time for time, value in signals[f"{switch}_root"] if value == level and time >= trials[0]]
        leaf = [time for time, value in signals[f"{switch}_leaf"] if value == level and time >= trials[0]]
        lag = path_delay(leaf, root, min(period // 2, 500_000))
        tree.append(lag)
        count += len(leaf)
        shifted = [time - lag for time in leaf]
        differ += sum(1 for time in shifted if matches(root, time) is None)
        differ += sum(1 for time in root if matches(shifted, time) is None
                      and time < trials[-1])
    verdict = "FAIL" if differ else "pass"
    lines.append(f"occ sim: {switch:4s} flop clock pin {count} edges, "
                 f"{differ} differ from the switch output (tree {tree[0] / 1000:.0f}/"
                 f"{tree[1] / 1000:.0f} ps)  {verdict}")
    lines.append(f"occ sim: {switch:4s} path to switch output rise/fall: source "
                 f"{paths['source'][0] / 1000:.0f}/{paths['source'][1] / 1000:.0f} ps, clk_scan "
                 f"{paths['scan'][0] / 1000:.0f}/{paths['scan'][1] / 1000:.0f} ps")
    if differ:
        failed += 1
        fail(f"occ sim: {switch}: {differ} edges at the flop clock pin differ from the switch output")

# Spread of the clock phases that the tester edges met
for index, (switch, clock, period) in enumerate(SWITCHES):
    rises = edge_times(clock, 1)
    phases = []
    for time in test_rises + enable_falls + test_falls:
        before = bisect.bisect_right(rises, time) - 1
        if before >= 0:
            phases.append(((time - rises[before]) % period) / period)
    drawn = [shift[index] for shift in shifts]
    lines.append(f"occ sim: {switch:4s} phase shifts drawn {min(drawn) / NS:.3f} to "
                 f"{max(drawn) / NS:.3f} ns, tester edges at {min(phases):.3f} to "
                 f"{max(phases):.3f} of the source period")

for message in failures[:20]:
    print(message)
if len(failures) > 20:
    print(f"occ sim: {len(failures) - 20} more failures")
for line in lines:
    print(line)
print(f"occ sim: seed {seed}, {len(trials)} trials, {failed} failed")
if failed or failures:
    print("OCC SIM FAIL")
    sys.exit(1)
print("OCC SIM PASS")
