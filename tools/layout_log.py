# ============================================================================
# layout_log.py : tree builder's clock figures in a laypnr log
# ============================================================================

import re

# laypnr follows the clock report of each net with a latency line of its own,
# and gives the timer's spread of every clock's registers after the trees.
CLOCK_NET = re.compile(r'CTS-0098\] Clock net "(\S+)"')
LATENCY = re.compile(r"CTS-0901\]\s+Latency (-?[\d.]+) - (-?[\d.]+) ps, skew (-?[\d.]+) ps")
SPREAD = re.compile(r"CTS-0928\] By the timer the registers of (\S+) lie (-?[\d.]+) ps apart")


def clock_tree_figures(lines):
    """Builder latency range and skew, and the timer's register spread, by clock."""
    figures = {}
    clock = None
    for line in lines:
        net = CLOCK_NET.search(line)
        if net:
            clock = net[1]
        latency = LATENCY.search(line)
        if latency and clock:
            figures.setdefault(clock, {}).update(latency_min_ps=float(latency[1]), latency_max_ps=float(latency[2]),
                                                 builder_skew_ps=float(latency[3]))
        spread = SPREAD.search(line)
        if spread:
            figures.setdefault(spread[1], {})["timer_spread_ps"] = float(spread[2])
    return figures
