include = ["signoff/betanzos.limits.toml", "signoff/betanzos.design.toml"]

# Power virus window: from the first back-to-back event after the gates are
# forced open to the last record of that traffic (doc/plan.rst, Power virus)
[power]
from_ns = 8304.651
to_ns = 11568.791
