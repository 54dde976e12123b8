# Swap the drivers of egress data bits 0 and 1
s/(egress_data\[0\])/(egress_data_swapped)/g
s/(egress_data\[1\])/(egress_data[0])/g
s/(egress_data_swapped)/(egress_data[1])/g
