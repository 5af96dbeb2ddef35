# func holds scan_en by case analysis, which leaves its 5,700 scan flop loads without a buffer tree,
# so the hold is lifted for this repair_design alone
unset_case_analysis [get_ports scan_en]
