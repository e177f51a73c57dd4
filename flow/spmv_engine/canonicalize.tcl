# The slice is a black box here, and its default parameters would otherwise reach the netlist as an
# instance override that OpenROAD cannot read. The slice is always built with those defaults.
setparam -unset LANES -unset END_ID t:spmv_slice
