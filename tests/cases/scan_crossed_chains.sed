# The inputs of chains 0 and 1 change places.
s/(scan_in\[0\])/(scan_in[first])/
s/(scan_in\[1\])/(scan_in[0])/
s/(scan_in\[first\])/(scan_in[1])/
