Runs
====

Each run that decided something has a record beside this table. Slack is in
ps at the slow corner (SS, 0.63 V, 100 C) in functional mode, with 5% derates
and the clock uncertainties, under ideal clocks before the tree. Overflow is
that of global placement. No run has been routed yet, so there is no DRC
count.

====  ===========  =================  ========  ========  ========  ========  =====  ===============
run   commit       stage reached      WNS (ps)  TNS (ps)  hold      overflow  DRC    cell area (um2)
====  ===========  =================  ========  ========  ========  ========  =====  ===============
01    f71ba61      detailed place     +39.1     0.0       +20.3     --        --     10,149.5
====  ===========  =================  ========  ========  ========  ========  =====  ===============
