# The functional constraints plus one exception on a port that the design lacks.
# The layout gate must stop on it.
source constraints/smr_func.sdc
set_false_path -from [get_ports no_such_port]
