# SHIFT MODE
set clock_period 40.0
# scan_en stays free, so that its paths to the scan flops' and clock gates' SCE pins are timed, with both data paths
source constraints/tdc_readout.sdc
