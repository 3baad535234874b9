# The first scan input in the netlist is tied low, which cuts its chain.
0,/\.SCD([^)]*)/s//.SCD(1'b0)/
