# Idle: the core clock runs with no bundle issued and both streams idle.
[power]
workload = "test=workload"
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"
