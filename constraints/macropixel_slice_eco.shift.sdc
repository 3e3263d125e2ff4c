# SHIFT MODE OF THE CHANGED SLICE
# As the frozen slice's, with the port budgets derived from the late change's own routed top
set clock_period 40.0
# scan_en stays free, so that its paths to the scan flops' and clock gates' SCE pins are timed, with both data paths
source constraints/macropixel_slice.sdc

# PORT BUDGETS
# The flow keeps the plan's budgets in the main file, and sign-off replaces them with the late change's routed
# boundary
source constraints/macropixel_slice_eco.budgets.sdc
