# rules of perf
