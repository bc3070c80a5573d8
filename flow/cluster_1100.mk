# 1.1 GHz GRADE OF THE CLUSTER
# The released cluster's settings, with the values below in their place. flow/settings.py writes
# the whole file into the grade's build folder. The die follows the grade's tile as in release 1.1.
BASE = flow/cluster.mk

# DESIGN
# The copy of the RTL with the grade's patches (make grade-sources)
DESIGN = designs/cluster_1100.json

# CONSTRAINTS
# The period of clk, in ps, that the constraints take as an environment variable
SDC_VARS = CLK_PERIOD=909
