# ============================================================================
# scan_mode.tcl : scan enable left free for the layout steps
# ============================================================================

# Sign-off holds scan_en low in functional mode. The layout steps time it as an
# ordinary input instead, so that shift paths get hold repair and scan_en gets
# its buffer tree.
unset_case_analysis [get_ports scan_en]
