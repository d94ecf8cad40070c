#!/usr/bin/env python3
import argparse
import random
import sys

WEIGHTS_PER_VECTOR = 8


def sustained_rate(lanes, window, cycles, warmup, seed, ring=None, timing="model"):
    """Weights per lane per cycle of the slowest lane on uniformly random indices.

    Each lane holds a reorder buffer of ring entries (window unless given),
    filled in order by its decoder at one index a cycle. A copy of the codebook
    serves lanes 2c and 2c+1 with one even and one odd macro, so each cycle it
    issues at most one read to each, taking the oldest waiting entry of either
    lane among the oldest window entries (lane order alternates on a tie). Read
    data is in the read register one cycle after issue. A beat leaves when every
    lane's oldest entry holds its data, at most one a cycle, and its entries are
    free for the decoders from the next cycle.

    With timing "rtl" an entry is first issued in the cycle after its decode, a
    beat leaves two cycles after the last read it needs, and the lanes of a copy
    take turns only when both ask for the same bank in the same slot, as in the
    slice RTL.
    """
    ring = window if ring is None else ring
    issue_delay, read_cycles = (1, 2) if timing == "rtl" else (0, 1)
    rng = random.Random(seed)
    parity = [[] for _ in range(lanes)]
    issued = [[] for _ in range(lanes)]
    decoded_at = []
    decoded = 0
    retired = 0
    sent = [0] * lanes
    preference = [[0, 0] for _ in range(lanes // 2)]
    sent_at_warmup = None

    for cycle in range(cycles + warmup):
        if cycle == warmup:
            sent_at_warmup = list(sent)

        # DECODE
        if decoded < retired + ring:
            for lane in range(lanes):
                parity[lane].append(rng.getrandbits(8) & 1)
                issued[lane].append(None)
            decoded_at.append(cycle)
            decoded += 1

        # ISSUE
        top = min(decoded, retired + window)
        while top > retired and decoded_at[top - 1] + issue_delay > cycle:
            top -= 1
        for copy in range(lanes // 2):
            pair = (2 * copy, 2 * copy + 1)
            for bank in (0, 1):
                first = preference[copy][bank]
                order = (pair[first], pair[1 - first])
                chosen = None
                for position in range(retired, top):
                    for lane in order:
                        if issued[lane][position] is None and parity[lane][position] == bank:
                            chosen = (lane, position)
                            break
                    if chosen:
                        break
                if chosen:
                    lane, position = chosen
                    issued[lane][position] = cycle
                    if timing == "rtl":
                        other = pair[0] if lane == pair[1] else pair[1]
                        if issued[other][position] is None and parity[other][position] == bank:
                            preference[copy][bank] = 1 - first
                    elif lane == order[0]:
                        preference[copy][bank] = 1 - first

        # RETIRE
        if retired < decoded and all(
                issued[lane][retired] is not None and issued[lane][retired] + read_cycles <= cycle
                for lane in range(lanes)):
            for lane in range(lanes):
                sent[lane] += 1
            retired += 1

    rates = [WEIGHTS_PER_VECTOR * (sent[lane] - sent_at_warmup[lane]) / cycles for lane in range(lanes)]
    return min(rates)


def main():
    parser = argparse.ArgumentParser(description="Sustained rate of the conflict scheduler against its window.")
    parser.add_argument("--lanes", type=int, nargs="+", default=[4, 6])
    parser.add_argument("--windows", type=int, nargs="+", default=[1, 2, 4, 6, 8, 10, 12])
    parser.add_argument("--cycles", type=int, default=100000)
    parser.add_argument("--warmup", type=int, default=1000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--ring", type=int, help="reorder entries a lane, if more than the window searched")
    parser.add_argument("--timing", choices=["model", "rtl"], default="model")
    arguments = parser.parse_args()

    if arguments.ring is not None and any(window > arguments.ring for window in arguments.windows):
        parser.error("a window cannot search more entries than the ring holds")

    print(f"{'W':>3}" + "".join(f"  {lanes} lanes" for lanes in arguments.lanes))
    for window in arguments.windows:
        rates = [sustained_rate(lanes, window, arguments.cycles, arguments.warmup, arguments.seed + lanes,
                                arguments.ring, arguments.timing)
                 for lanes in arguments.lanes]
        print(f"{window:>3}" + "".join(f"  {rate:7.3f}" for rate in rates))
    return 0


if __name__ == "__main__":
    sys.exit(main())
