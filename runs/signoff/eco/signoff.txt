SIGNOFF OPEN maritime_cmb-eco (not signed off): 29 passed; open: mutants; not applicable: lock, rebuilt, levels, faults

check          status   items that did not pass
antenna        pass     
bench          pass     
clocks         pass     
constrained    pass     
corners        pass     
coverage       pass     
crossings      pass     
design         pass     
drc            pass     
electrical     pass     
equiv          pass     
exceptions     pass     
faults         n/a      
frozen         pass     
gatesim        pass     
goals          pass     
grid           pass     
ir             pass     
levels         n/a      
lock           n/a      
lvs            pass     
macros         pass     
mutants        open     all
parasitics     pass     
placement      pass     
power          pass     
rebuilt        n/a      
record         pass     
routing        pass     
rtl            pass     
sdc            pass     
size           pass     
slack          pass     
structure      pass     

setup_slack_ns       0.989722
hold_slack_ns        0.054125
clock_latency_ns     2.689890148809524
clock_skew_ns        0.5566150000000003
utilisation_pct      52.653591552424345
placed_cells         48825
router_violations    0
