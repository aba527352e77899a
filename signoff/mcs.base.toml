# the base grade's modes, and its reset budgets, which the specification leaves to the plan

[[mode]]
name = "func"
sdc = ["constraints/mcs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcs_shift.sdc"]

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "cfg_rst_n"
modes = ["func"]
input_ns = [0.0, 1.0]
