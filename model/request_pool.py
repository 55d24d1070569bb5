#!/usr/bin/env python3
# ============================================================================
# request_pool.py : cycle model sizing the request pools
# ============================================================================
#
# Every port offers one request a cycle while ready, each to a slice drawn
# at random and evenly, independently of the other ports. A slice looks up
# one request a cycle. Only the request side is modelled: the matching gives
# each port at most one grant a cycle, so hit responses never meet at a port.

import argparse
import itertools
import random

PORTS = 4
SLICES = 4
PERMUTATIONS = list(itertools.permutations(range(SLICES)))


def pooled(pool_entries, cycles, seed):
    """Shared pool per port, four order lists, maximum-size matching.

    A list whose head register was granted is refilled in the next cycle,
    so it cannot be granted twice in a row.
    """
    rng = random.Random(seed)
    waiting = [[0] * SLICES for _ in range(PORTS)]
    granted_last = [[False] * SLICES for _ in range(PORTS)]
    port_register = [None] * PORTS
    ready = [True] * PORTS
    first_choice = 0
    served = 0
    warm_up = cycles // 20

    for cycle in range(cycles):
        eligible = [[waiting[p][s] > 0 and not granted_last[p][s]
                     for s in range(SLICES)] for p in range(PORTS)]

        best = None
        best_size = -1
        for k in range(len(PERMUTATIONS)):
            candidate = PERMUTATIONS[(k + first_choice) % len(PERMUTATIONS)]
            size = sum(eligible[p][candidate[p]] for p in range(PORTS))
            if size > best_size:
                best, best_size = candidate, size
        first_choice = (first_choice + 1) % len(PERMUTATIONS)

        granted_last = [[False] * SLICES for _ in range(PORTS)]
        for p in range(PORTS):
            s = best[p]
            if eligible[p][s]:
                waiting[p][s] -= 1
                granted_last[p][s] = True
                if cycle >= warm_up:
                    served += 1

        for p in range(PORTS):
            if port_register[p] is not None and sum(waiting[p]) < pool_entries:
                waiting[p][port_register[p]] += 1
                port_register[p] = None

        for p in range(PORTS):
            if ready[p]:
                port_register[p] = rng.randrange(SLICES)

        for p in range(PORTS):
            held = sum(waiting[p]) + (port_register[p] is not None)
            ready[p] = held + 1 <= pool_entries

    return served / (cycles - warm_up)


def planned(queue_entries, cycles, seed):
    """The plan's request side: one queue per port and slice, separable
    round-robin allocation with one grant a port and a slice a cycle."""
    rng = random.Random(seed)
    waiting = [[0] * SLICES for _ in range(PORTS)]
    port_register = [None] * PORTS
    ready = [True] * PORTS
    slice_pointer = [0] * SLICES
    port_pointer = [0] * PORTS
    served = 0
    warm_up = cycles // 20

    for cycle in range(cycles):
        offers = {}
        for s in range(SLICES):
            for i in range(PORTS):
                p = (slice_pointer[s] + i) % PORTS
                if waiting[p][s] > 0:
                    offers.setdefault(p, []).append(s)
                    break
        for p, slices in offers.items():
            s = min(slices, key=lambda x: (x - port_pointer[p]) % SLICES)
            waiting[p][s] -= 1
            slice_pointer[s] = (p + 1) % PORTS
            port_pointer[p] = (s + 1) % SLICES
            if cycle >= warm_up:
                served += 1

        for p in range(PORTS):
            s = port_register[p]
            if s is not None and waiting[p][s] < queue_entries:
                waiting[p][s] += 1
                port_register[p] = None

        for p in range(PORTS):
            if ready[p]:
                port_register[p] = rng.randrange(SLICES)

        for p in range(PORTS):
            s = port_register[p]
            ready[p] = s is None or waiting[p][s] + 1 < queue_entries

    return served / (cycles - warm_up)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pool", type=int, default=56)
    parser.add_argument("--cycles", type=int, default=100000)
    parser.add_argument("--seeds", type=int, default=3)
    args = parser.parse_args()

    for seed in range(1, args.seeds + 1):
        chosen = pooled(args.pool, args.cycles, seed)
        plan = planned(4, args.cycles, seed)
        print(f"seed {seed}  pool of {args.pool} with matching {chosen:.4f}"
              f"  plan's four-entry queues {plan:.4f}  translations a cycle")


if __name__ == "__main__":
    main()
