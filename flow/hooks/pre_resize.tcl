# ---------------------------------------------------------------------------
# pre_resize.tcl  Buffer tree for scan_en
# ---------------------------------------------------------------------------

# The functional constraints hold scan_en at 0, and repair_design leaves a
# constant net alone. Release it for one repair so that its 13,000 loads get
# a buffer tree for slew and capacitance, then hold it again so that the
# stage reports and later repairs time the functional mode.
unset_case_analysis [get_ports scan_en]
repair_design_helper
set_case_analysis 0 [get_ports scan_en]
