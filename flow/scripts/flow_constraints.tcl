# FLOW CONSTRAINTS
# Read after the SDC in the stages from the clock tree on. The flow leaves scan_en free, so that
# repair sees the shift paths and mends their hold; each sign-off mode holds it by case analysis.
unset_case_analysis [get_ports scan_en]
# With scan_en free the scan outputs look like functional outputs with the 470 ps budget of func
# mode, where they are held low by their AND gate; their shift budget is 5 ns. Setup repair leaves
# them out.
set_false_path -setup -to [get_ports scan_out*]
