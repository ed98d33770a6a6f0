# Scan enable in sign-off

# Hold scan_en at 0 in sign-off's func mode, where the chains carry no data. The layout flow leaves it
# free so that the shift paths get hold repair.
set_case_analysis 0 [get_ports scan_en]
