# SHIFT MODE
set clock_period 40.0
# scan_en stays free, so that its paths to the scan flops' and clock gates' SCE pins are timed, with both data paths
source constraints/macropixel_slice.sdc

# PORT BUDGETS
# The flow keeps the plan's budgets in the main file, and sign-off replaces them with the top's routed boundary
source constraints/macropixel_slice.budgets.sdc
