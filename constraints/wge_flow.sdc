# the flow's mode: the functional clocks with scan_en and test_mode left free, so that each gets its
# buffer tree (the repair skips an input held by case analysis) and shift paths get hold repair
# with the functional paths
set mode flow
source constraints/wge.sdc
