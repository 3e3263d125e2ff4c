# SHIFT MODE
set clock_period 40.0
set scan_enable 1
source constraints/macropixel_slice.sdc

# PORT BUDGETS
# The flow keeps the plan's budgets in the main file, and sign-off replaces them with the top's routed boundary
source constraints/macropixel_slice.budgets.sdc
