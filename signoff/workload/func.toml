# Functional power: a conflict-free stream of full wavefronts with random data
[power]
workload = "test=workload"
mode = "func"
