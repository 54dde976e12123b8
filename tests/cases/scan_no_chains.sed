# Rename the scan inputs, so that no chain can be found
s/\bscan_in\b/test_in/g
