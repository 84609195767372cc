# OUTLINE
# Fixed at RTL freeze (RTL of commit 29f1c7b): cells and macros of that
# synthesis fill 53% of the core. flow/floorplan.py reads these numbers too.
export DIE_AREA = 0 0 2163.840 1451.520
export CORE_AREA = 10.080 11.340 2153.760 1440.180
