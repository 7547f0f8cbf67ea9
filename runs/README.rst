Runs
====

Each run that decided something about the layout flow has a record beside this
table. Slack is in ps at the slow corner with 5% derates and the clock
uncertainties, under ideal clocks before the tree. Overflow is that of global
placement. No run has been routed yet, so there is no DRC count.

====  ====================================  ==============  ========  ==========  ========  ========  =====  ===============
run   netlist                               stage reached   WNS (ps)  TNS (ps)    hold      overflow  DRC    cell area (um2)
====  ====================================  ==============  ========  ==========  ========  ========  =====  ===============
01    development stand-in, 17,700 cells    dplace          -85.4     -2,487.9    -20.4     0.099     --     2,843
02    top as integrated so far, 1,355       synthesis       --        --          --        --        --     205 (with
      cells, no macros yet                                                                                     no macros)
====  ====================================  ==============  ========  ==========  ========  ========  =====  ===============

Run 01 is on a stand-in top with the real ports and the ten macros under their
real instance names, not on the design. Its figures show that the flow works
end to end and nothing about the design's timing.
