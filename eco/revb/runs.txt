+test=workload +revision=B
+test=skewed +revision=B
+test=stalls +revision=B
+test=registers +revision=B
+test=drain +revision=B
+test=core_reset +revision=B
+test=port_reset +revision=B
+test=min_resets +verilator+rand+reset+2 +verilator+seed+2 +revision=B
+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+2 +revision=B
+test=random +seed=1 +revision=B
+test=random +seed=2 +revision=B
+test=drain +seed=2 +revision=B
