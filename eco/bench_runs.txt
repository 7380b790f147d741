# Bench runs that the ECO's bench patch adds after the frozen ones, one
# plusargs line each (the bench may have 12 runs in all).
+test=update_count +seed=12
