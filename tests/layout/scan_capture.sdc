# Capture in the scan mode: the scan mode's clock, port delays and held pins, with the scan enable low.
set constraint_mode scan
source flow/constraints/orizaba_common.sdc
set_case_analysis 0 [get_ports scan_en]
