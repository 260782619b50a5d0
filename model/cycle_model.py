#!/usr/bin/env python3
# =============================================================================
# cycle_model.py : slice issue and history fill rate model
# =============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import taa_model as model  # noqa: E402

CASE_ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

FILL_WAIT_MAX = 8
BUFFER_WORDS = 2
LEAD_ROWS = 6
RELEASE_ROWS = 10
WORDS_PER_ROW = 128
BANKS = 8

# -----------------------------------------------------------------------------
# Bank usage
# -----------------------------------------------------------------------------


def bank_of(eye, slot, window_column):
    return eye << 2 | (slot & 1) << 1 | (window_column >> 1) & 1


def footprint_mask(eye, slot, x0):
    mask = 0
    for row_slot in (slot, slot + 1):
        for column in (x0, x0 + 1):
            mask |= 1 << bank_of(eye, row_slot, column)
    return mask


def read_mask(command):
    mask = 0
    if command["own_valid"]:
        mask |= footprint_mask(command["eye"], command["slot"], command["own_x0"])
    if command["cross_valid"]:
        mask |= footprint_mask(1 - command["eye"], command["slot"], command["cross_x0"])
    return mask


def fill_order(g):
    """Banks of the 128 fill words of stripe row g in the order of arrival."""
    banks = []
    for pair in range(8):
        for eye in (0, 1):
            for beat in (2 * pair, 2 * pair + 1):
                for word in range(4):
                    banks.append(bank_of(eye, g, 8 * beat + 2 * word))
    return banks


# -----------------------------------------------------------------------------
# Issue and fill simulation
# -----------------------------------------------------------------------------


class Run:
    def __init__(self, issued, cycles, stalls, issue_times, stall_times):
        self.issued = issued
        self.cycles = cycles
        self.stalls = stalls
        self.issue_times = issue_times
        self.stall_times = stall_times


def simulate(commands, rows, buffered, axi_latency, result_latency):
    """Issue (row, bank mask) commands in order against the fill stream of one slice."""
    per_row = [0] * rows
    for g, _ in commands:
        per_row[g] += 1

    release = [0 if g < RELEASE_ROWS else None for g in range(rows)]
    for g in range(RELEASE_ROWS, rows):
        if per_row[g - RELEASE_ROWS] == 0:
            release[g] = 0
    results_left = list(per_row)
    result_events = {}

    orders = [fill_order(0), fill_order(1)]
    words_left = [WORDS_PER_ROW] * rows
    filled_prefix = -1
    next_word = 0
    total_words = rows * WORDS_PER_ROW
    held = [[] for _ in range(BANKS)]
    held_count = 0

    next_command = 0
    issue_times = []
    stall_times = []
    stalls = 0
    t = 0

    while next_command < len(commands):

        # results reaching the top release rows to the fill engine
        for g in result_events.pop(t, ()):
            results_left[g] -= 1
            if results_left[g] == 0 and g + RELEASE_ROWS < rows:
                release[g + RELEASE_ROWS] = t + 1

        # one fill word a cycle once its row is released and read
        if next_word < total_words:
            g = next_word // WORDS_PER_ROW
            if release[g] is not None and release[g] + axi_latency <= t:
                bank = orders[g & 1][next_word % WORDS_PER_ROW]
                if buffered:
                    accept = len(held[bank]) < BUFFER_WORDS
                else:
                    accept = held_count == 0
                if accept:
                    held[bank].append((t, g))
                    held_count += 1
                    next_word += 1

        # a word held too long takes every bank for one cycle
        stall = any(words and t - words[0][0] >= FILL_WAIT_MAX for words in held)

        g, mask = commands[next_command]
        ready = filled_prefix >= min(g + LEAD_ROWS, rows - 1)
        reads = 0
        if ready and not stall:
            reads = mask
            issue_times.append(t)
            result_events.setdefault(t + result_latency, []).append(g)
            next_command += 1
        elif ready:
            stalls += 1
            stall_times.append(t)

        # idle banks write their oldest held word
        for bank in range(BANKS):
            if held[bank] and not reads >> bank & 1:
                _, row = held[bank].pop(0)
                held_count -= 1
                words_left[row] -= 1
                while filled_prefix + 1 < rows and words_left[filled_prefix + 1] == 0:
                    filled_prefix += 1

        t += 1

    return Run(len(commands), t, stalls, issue_times, stall_times)


def window_figures(run, commands, first_row, last_row):
    """Rate and stalls between the first issue of first_row and the last of last_row."""
    indices = [i for i, (g, _) in enumerate(commands) if first_row <= g <= last_row]
    start = run.issue_times[indices[0]]
    end = run.issue_times[indices[-1]]
    stalls = sum(1 for time in run.stall_times if start <= time <= end)
    return len(indices) / (end - start + 1), stalls, len(indices)


# -----------------------------------------------------------------------------
# Workloads
# -----------------------------------------------------------------------------


def case_commands(name):
    """Gather commands of every band and frame of a case, by band."""
    config_words, lanes, memory, _ = model.load_case(os.path.join(CASE_ROOT, name))
    configs = [model.FrameConfig(config_words, frame) for frame in range(config_words[0])]
    frames_by_lane = [model.split_frames(stream, configs) for stream in lanes]
    by_band = [[] for _ in range(model.BANDS)]
    for frame, cfg in enumerate(configs):
        for index in range(model.BANDS):
            stripes = []
            span = cfg.height * model.LANE_COLS
            transfers = frames_by_lane[index][frame]
            for stripe in range(cfg.stripes):
                band = model.Band(transfers[stripe * span:(stripe + 1) * span],
                                  stripe, index, cfg.height)
                stripes.append(list(model.band_commands(band, cfg)))
            by_band[index].append(stripes)
    return configs[0].height, by_band


def stripe_sequence(stripes, height, count):
    """Stripes repeated in turn as one long frame of count stripes."""
    sequence = []
    for position in range(count):
        for command in stripes[position % len(stripes)]:
            g = position * height + command["y"]
            slot = (g + command["dy"]) % model.WINDOW_ROWS
            used = dict(command, slot=slot)
            sequence.append((g, read_mask(used)))
    return sequence


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Batiste-TAA slice issue and fill model")
    parser.add_argument("--latency", type=int, default=200, help="AXI read latency, cycles")
    parser.add_argument("--result-latency", type=int, default=12,
                        help="cycles from issue to the result at the top")
    parser.add_argument("--stripes", type=int, default=16,
                        help="stripes in the long run for the sustained rate")
    parser.add_argument("--cases", default="workload,distant")
    args = parser.parse_args()

    print("AXI read latency %d, result latency %d, FILL_WAIT_MAX %d, %d-word bank buffers"
          % (args.latency, args.result_latency, FILL_WAIT_MAX, BUFFER_WORDS))
    print("frame: first frame of the case from frame start, after fill: from its first issue")
    print("sustained: %d stripes in turn from the case, measured from stripe 2 to stripe %d"
          % (args.stripes, args.stripes - 3))
    print()
    header = ("case", "writer", "slice", "frame", "after fill", "frame stalls",
              "sustained", "stalls/1k cmd")
    print("%-9s %-9s %5s %7s %10s %12s %10s %13s" % header)

    for name in args.cases.split(","):
        height, by_band = case_commands(name)
        for buffered, writer in ((True, "buffered"), (False, "in-order")):
            totals = [0.0, 0.0, 0.0]
            for index, frames in enumerate(by_band):
                first = stripe_sequence(frames[0], height, len(frames[0]))
                frame_run = simulate(first, len(frames[0]) * height, buffered,
                                     args.latency, args.result_latency)
                frame_rate = frame_run.issued / frame_run.cycles
                span = frame_run.issue_times[-1] - frame_run.issue_times[0] + 1
                after_fill = frame_run.issued / span

                stripes = [stripe for frame in frames for stripe in frame]
                long_run = stripe_sequence(stripes, height, args.stripes)
                run = simulate(long_run, args.stripes * height, buffered,
                               args.latency, args.result_latency)
                rate, stalls, count = window_figures(run, long_run, 2 * height,
                                                     (args.stripes - 2) * height - 1)
                print("%-9s %-9s %5d %7.3f %10.3f %12d %10.3f %13.1f"
                      % (name, writer, index, frame_rate, after_fill, frame_run.stalls, rate,
                         1000.0 * stalls / count))
                totals[0] += frame_rate
                totals[1] += after_fill
                totals[2] += rate
            print("%-9s %-9s %5s %7.3f %10.3f %12s %10.3f"
                  % (name, writer, "mean", totals[0] / 4, totals[1] / 4, "", totals[2] / 4))
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
