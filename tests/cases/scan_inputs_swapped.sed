# Swap the scan inputs of chains 3 and 4
s/scan_in\[3\]/scan_in_swapped/g
s/scan_in\[4\]/scan_in[3]/g
s/scan_in_swapped/scan_in[4]/g
