# ============================================================================
# scan_stuck_enable.sed : one slice flop's scan enable tied low
# ============================================================================

# The slice's reset register then captures its D pin in shift, so every bit
# behind it in its chain is lost while the SI to QN links stay intact.
/^ SDF[A-Za-z0-9_]* \\reset\$_DFF_P_ /,/;$/s/\.SE([^)]*)/.SE(1'b0)/
