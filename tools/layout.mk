# ============================================================================
# layout.mk : place-and-route command line for the layout steps
# ============================================================================

PNR ?= laypnr -no_splash -exit

# Reader of the tree builder's clock figures in a clock-tree log
LAYOUT_LOG ?= tools/layout_log.py
