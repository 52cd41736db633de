# Core clock period of each speed grade, in ps
set core_periods [dict create 1350 740 1500 666]
