# ============================================================================
# layout.mk : place-and-route command line for the layout steps
# ============================================================================

PNR ?= laypnr -no_splash -exit

# laypnr's own options, which the layout scripts take through procs
LAYOUT_TOOL_TCL ?= tools/layout_options.tcl

# Reader of the tree builder's clock figures in a clock-tree log
LAYOUT_LOG ?= tools/layout_log.py
