Runs
====

Each run that decided something has a record beside this table. Slack is in
ps in functional mode, with 5% derates and the clock uncertainties: setup at
the slow corner (SS, 0.63 V, 100 C) and hold at the fast one (FF). A placed
run is timed under ideal clocks before the tree, and its overflow is that of
global placement. A routed run is timed by sign-off on extracted parasitics
with propagated clocks, its overflow is that of global routing, and its DRC
count is the router's markers plus the deck's (stock markers aside).

====  ===========  =================  ========  ========  ========  ========  =====  ===============
run   commit       stage reached      WNS (ps)  TNS (ps)  hold      overflow  DRC    cell area (um2)
====  ===========  =================  ========  ========  ========  ========  =====  ===============
01    f71ba61      detailed place     +39.1     0.0       +20.3     --        --     10,149.5
02    111b6c3      routed, sign-off   +33.3     0.0       +7.3      0         0      9,775.2
03    92d4261      routed, sign-off   +35.7     0.0       +3.9      0         0      9,653.8
04    4c72c38      routed, sign-off   +32.8     0.0       +14.0     1         0      9,698.9
====  ===========  =================  ========  ========  ========  ========  =====  ===============
