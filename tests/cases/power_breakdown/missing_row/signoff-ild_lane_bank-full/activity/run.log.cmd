cd . && activity/obj/bench +verilator+seed+1 +test=workload +seed=1 +period_ns=1.111
