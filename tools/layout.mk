# ============================================================================
# layout.mk : place-and-route command line for the layout steps
# ============================================================================

PNR ?= laypnr -no_splash -exit

# laypnr's own options, which the layout scripts take through procs
LAYOUT_TOOL_TCL ?= tools/layout_options.tcl
