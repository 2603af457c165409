# the flow's mode: the functional clocks with scan_en left free, so that the scan enable gets its
# buffer tree and shift paths get hold repair with the functional paths; the SRAMs stay enabled
set_case_analysis 0 [get_ports test_mode]

set mode flow
source constraints/wge.sdc
