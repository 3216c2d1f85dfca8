# IR map under the sustained workload. Not a sign-off configuration: the
# specification's limits, and IR sign-off, use the power-virus workload of
# betanzos.toml. Run only as --only power,ir.
include = "signoff/betanzos.design.toml"
kind = "block"
kit = "asap7"

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
workload = "test=sustained"

# Full-rate window, the 800 core cycles over which the bench measures its rates
from_ns = 8648.751
to_ns = 9240.751
