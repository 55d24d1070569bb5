# ============================================================================
# wire_rc_fit_negative.tcl : fitted wire values with a negative capacitance
# ============================================================================

set wire_rc_fit_source(ptw_slice) {run 08 partition layout (6_final.spef), repository at commit 81853dd}
set wire_rc_fit_nets(ptw_slice)   {2000 longest routed signal nets, 16.3 to 155.5 um}

# Layers: kilohm and fF per um, share of the routed length
dict set wire_rc_fit ptw_slice layer M2  {2.97274E-02 2.75124E-01 0.076}
dict set wire_rc_fit ptw_slice layer M3  {3.12909E-02 1.19510E-01 0.151}
dict set wire_rc_fit ptw_slice layer M4  {1.80538E-02 1.61023E-01 0.234}
dict set wire_rc_fit ptw_slice layer M5  {1.89915E-02 -1.24468E-01 0.200}
dict set wire_rc_fit ptw_slice layer M6  {1.18774E-02 1.30733E-01 0.339}

# Vias: kilohm a cut
dict set wire_rc_fit ptw_slice via   V1  1.70908E-02
dict set wire_rc_fit ptw_slice via   V2  1.69927E-02
dict set wire_rc_fit ptw_slice via   V3  1.69773E-02
dict set wire_rc_fit ptw_slice via   V4  1.16213E-02
dict set wire_rc_fit ptw_slice via   V5  1.14117E-02
