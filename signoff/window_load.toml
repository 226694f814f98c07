# Full load: from the first to the last result of the sustained workload.
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
